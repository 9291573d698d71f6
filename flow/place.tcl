# ------------------------------------------------------------------
# place.tcl  Placement, scan stitching and repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set scan_procs_only 1
source [file join [file dirname [info script]] scan.tcl]

read_checkpoint 4_pdn
read_constraints
set_route_layers
set_dont_use $dont_use

# ------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]
global_connect
puts "spares: [hold_spares] cells held dont_touch"

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# ------------------------------------------------------------------
# Revision ties
# ------------------------------------------------------------------

# The placer leaves the unused tie of each revision bit wherever a cell with
# no net lands. It is put beside the used one, so that a metal change to the
# bit stays a short wire.
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {g_revision\\?\[(\d+)\\?\]\.u_bit\.u_(high|low)$} [$inst getName] -> bit value]} {
        dict set revision_ties $bit $value $inst
    }
}
if {[dict size $revision_ties] != 8} { error "found [dict size $revision_ties] revision bits, expected 8" }
dict for {bit pair} $revision_ties {
    set used   [dict get $pair high]
    set unused [dict get $pair low]
    set net "NULL"
    foreach iterm [$used getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        set used   [dict get $pair low]
        set unused [dict get $pair high]
    }
    lassign [$used getLocation] x y
    $unused setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

scan_stitch_chains
global_connect

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Sign-off's electrical group wants a buffer at every port that switches.
# buffer_ports leaves out the clock ports, whose trees start there, and
# inputs under case analysis (test_mode), which get theirs by insert_buffer.
set port_buffer sg13g2_buf_4
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set port_buffers_added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {clk pclk}} continue
    set others [$net getITerms]
    if {![llength $others]} continue
    set buffered [expr {[llength $others] == 1 &&
        [string match sg13g2_buf_* [[[[lindex $others 0] getInst] getMaster] getName]]}]
    if {$buffered} continue
    set tied 0
    foreach iterm $others {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    if {[$bterm getIoType] ne "INPUT"} {
        error "output port [$bterm getName] has no buffer after buffer_ports"
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$name]
    set load_net [odb::dbNet_create $block port_net_$name]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    set pin_box [$bterm getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    incr port_buffers_added
}
puts "port buffers: $port_buffers_added inserted after buffer_ports"
global_connect

# ------------------------------------------------------------------
# Repair and legalisation
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
report_stage 5_place_design

detailed_placement
estimate_parasitics -placement

# Both corners are loaded, so setup repair sees the slow corner and checks the
# fast one. Hold waits for the clock tree.
repair_timing -setup -skip_last_gasp -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers come without supply connections
global_connect

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

estimate_parasitics -placement
report_stage 5_place
write_checkpoint 5_place

# Congestion from a short global route that is not kept
global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $report_dir/5_place.congestion.rpt -verbose
