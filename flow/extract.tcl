# ------------------------------------------------------------------
# extract.tcl  Parasitic extraction of a routed database, per corner
# ------------------------------------------------------------------
#
# Sourced by finish.tcl for extract_corners, or run as a stage of its own
# with EXTRACT_STAGE naming the checkpoint (7_route for the hold and slew
# ECO). Writes STAGE.spef at nominal capacitance and STAGE.slow.spef and
# STAGE.fast.spef with the capacitance scaled by 1.12 and 0.88, the corners'
# max and min RC of the specification's timing sign-off.

source [file join [file dirname [info script]] common.tcl]

# The platform's setRC.tcl sets the cut layers to a tenth of the kit's
# resistance, and each checkpoint keeps that value in its technology. The
# extraction takes the kit's own per-cut resistances from its technology LEF.
proc kit_cut_resistances {} {
    global tech_lef
    set resistances {}
    set layer ""
    set type ""
    set lef [open $tech_lef]
    while {[gets $lef line] >= 0} {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name; set type "" }
        if {[regexp {^TYPE\s+(\S+)} $line -> kind]} { set type $kind }
        if {$type eq "CUT" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        }
    }
    close $lef
    foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        if {![dict exists $resistances $layer]} { error "no RESISTANCE for cut layer $layer in $tech_lef" }
    }
    return $resistances
}

proc extract_corners {stage} {
    global build_dir platform_dir
    set tech [ord::get_db_tech]
    dict for {layer ohms} [kit_cut_resistances] {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set nominal $build_dir/$stage.spef
    write_spef $nominal
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in  [open $nominal]
        set out [open $build_dir/$stage.$corner.spef w]
        set found 0
        while {[gets $in line] >= 0} {
            if {!$found && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                set line "*C_UNIT $scale PF"
                set found 1
                puts $out $line
                fcopy $in $out
                break
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$found} { error "no *C_UNIT 1 PF line in $nominal" }
    }
}

if {[info exists ::env(EXTRACT_STAGE)]} {
    read_checkpoint $::env(EXTRACT_STAGE)
    extract_corners $::env(EXTRACT_STAGE)
}
