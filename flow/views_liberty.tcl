# ------------------------------------------------------------------
# views_liberty.tcl  Liberty timing model of one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_OUT)
set corner    $::env(VIEWS_CORNER)

# Typical corner
set corner_name(typ)  typ_1p20V_25C
set cell_lib(typ)     $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_corner(typ) typ_1p20V_25C

# With several corners loaded, the fast model takes the slow corner's clock
# to output and hides hold misses, so each session loads one corner only.
set corners [list $corner]
read_views
read_db $::env(VIEWS_DB)
read_spef -corner $corner $views_dir/${design_top}_$corner.spef

# ------------------------------------------------------------------
# Model constraints
# ------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc, and an
# output's set_load into its clock to output on top of the model's own load
# axis (40 to 80 ps and 12 ps at the fast corner here). The model therefore
# reads a copy of the mode's constraints without either command. Every SDC
# beside the mode's file is copied, since it sources its neighbours; an SDC
# that the copies source by an absolute path (Rev B's mode files source
# Rev A's and eco/revb.sdc) is copied with its own neighbours into a folder
# of its own, and the source line is pointed at the copy.
set environment_commands {set_driving_cell set_load}
set model_dir $build_dir/model_sdc_$corner
file delete -force $model_dir
set removed 0
set copies 0

proc copy_model_sdc {sdc dest} {
    global environment_commands removed copies
    file mkdir $dest
    foreach source_file [glob -directory [file dirname $sdc] *.sdc] {
        set in  [open $source_file]
        set out [open $dest/[file tail $source_file] w]
        set dropping 0
        while {[gets $in line] >= 0} {
            if {!$dropping && [lindex [regexp -inline {^\s*(\w+)} $line] 1] in $environment_commands} {
                set dropping 1
                incr removed
            }
            if {$dropping} {
                puts $out "# removed for the timing model: $line"
                set dropping [regexp {\\$} $line]
                continue
            }
            if {[regexp {^\s*source\s+(/\S+\.sdc)\s*$} $line -> path]} {
                incr copies
                puts $out "source [copy_model_sdc $path $dest/source$copies]"
                continue
            }
            puts $out $line
        }
        close $in
        close $out
    }
    return $dest/[file tail $sdc]
}
set model_sdc [copy_model_sdc $sdc_file $model_dir]
puts "views: $removed commands removed in $model_dir, $copies sourced files copied"

# Such a command set anywhere else stops the session
foreach command $environment_commands {
    rename $command sdc_$command
    proc $command {args} [format {
        error "%s $args reached the model constraints from outside the mode's folder"
    } $command]
}

set ::clock_tree_built 1
read_sdc $model_sdc

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

set library ${design_top}_$corner_name($corner)
set model_file $views_dir/$library.lib
write_timing_model -library_name $library -cell_name $design_top $model_file

# The model writes the supply ports as plain inputs. They become pg_pins at
# the corner's voltage, so that a top-level netlist leaves them unconnected.
set in [open $model_file]
set text [read $in]
close $in
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} {
    error "no nom_voltage in $model_file"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pin_group [format {    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}\n} $name]
    set pg_group [format "    pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }\n" $name $name $pg_type]
    if {[regsub $pin_group $text $pg_group text] != 1} {
        error "supply port $name is not a plain input pin in $model_file"
    }
    append voltage_maps [format "  voltage_map (%s, %s);\n" $name [expr {$type eq "POWER" ? $voltage : 0.0}]]
}
if {$voltage_maps eq ""} { error "no supply ports in the database" }
regsub {\n  nom_voltage\s*:\s*[0-9.]+;\n} $text "&$voltage_maps" text

# The model's area sums the leaf cells, fillers included. A hard block's
# area is its footprint, so the die's replaces it.
set die [[ord::get_db_block] getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
if {[regsub {\n(\s*)area\s*:\s*[0-9.]+\s*;?[ \t]*\n} $text [format "\n\\1area : %.3f;\n" $die_area] text] != 1} {
    error "no cell area in $model_file"
}
set out [open $model_file w]
puts -nonewline $out $text
close $out
