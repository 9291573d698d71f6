# ------------------------------------------------------------------
# finish.tcl  Metal fill, extraction and final views
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]

# Wire estimates fitted to the extraction (flow/wire_rc.tcl)
set ::fitted_rc 1
read_checkpoint 7_eco

# Metal fill by the kit's rules, from a run-time copy without TopMetal2, which
# belongs to the chip
set fill_rules $build_dir/fill_no_topmetal2.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
if "TopMetal2" not in rules["layers"]:
    sys.exit("no TopMetal2 entry in " + sys.argv[1])
del rules["layers"]["TopMetal2"]
json.dump(rules, open(sys.argv[2], "w"), indent=4)
} $platform_dir/fill.json $fill_rules
density_fill -rules $fill_rules

# The database is written ahead of extraction, which drops the router's
# patches from it.
write_verilog $build_dir/8_final.v
write_db  $build_dir/8_final.odb
write_def $build_dir/8_final.def

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit's cut resistances and both corners' capacitance (extract.tcl),
# ahead of the constraints, whose platform RC script would set the cuts to
# the platform's values.
extract_corners 8_final
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
    read_spef -corner $corner $build_dir/8_final.$corner.spef
}

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

report_stage 8_final
report_clock_skew > $report_dir/8_final.skew.txt
set out [open $report_dir/8_final.clock_groups.txt w]
report_clock_groups clk "8_final, extracted, latest of both corners" $out
close $out

# Design review R8: hold slack at the macro inputs. The flow's constraints
# hold the macro clock pins to 0.08 ns of hold uncertainty where sign-off's
# SDC has 0.04, so the margin over sign-off is this slack plus 0.04 ns.
set macro_hold {}
foreach macro [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend macro_hold [list [get_full_name $pin] $slack]
        }
    }
}
if {![llength $macro_hold]} { error "no timed macro input found for the R8 report" }
set out [open $report_dir/8_final.macro_hold.txt w]
puts $out "worst hold slack at macro inputs, flow constraints (0.08 ns hold uncertainty at A_CLK), both corners"
puts $out [format "%-70s %9s %16s" pin "slack ns" "over sign-off ns"]
foreach pair [lrange [lsort -real -index 1 $macro_hold] 0 19] {
    lassign $pair pin slack
    puts $out [format "%-70s %9.3f %16.3f" $pin $slack [expr {$slack + 0.04}]]
}
puts $out "[llength $macro_hold] timed macro inputs"
close $out
