# ------------------------------------------------------------------
# wire_rc.tcl  Wire estimates that agree with the flow's extraction
# ------------------------------------------------------------------

# The platform's layer values (setRC.tcl) give Metal5 0.086 fF/um, where the
# flow's extraction of release 1.1's routed database gave 0.194 fF/um, and
# every via 2 ohm against the kit's 20. The long broadcast nets run mostly on
# Metal5, so the global-route estimate of that database read +0.046 ns of
# setup at slow where its extraction read -1.025 ns (scripts/compare_parasitics.tcl,
# runs/2026-12-27-estimate-and-extraction.rst). From the clock tree on, the
# stages estimate wires with the layer values fitted to that extraction
# (layer_rc.tcl, written by scripts/fit_layer_rc.py), with each corner's
# capacitance scaled as extract.tcl scales its SPEF. Placement keeps the
# platform's values, so that its database stays that of release 1.1.
source [file join [file dirname [info script]] layer_rc.tcl]
set rc_cap_scale(slow) 1.12
set rc_cap_scale(fast) 0.88
set rc_cap_scale(typ)  1.00
# Share of each layer in the routed wire of release 1.1's nets of 50 um or
# more (signal) and of its long clock nets (clock, over 600 um), which give
# the placement estimates of set_wire_rc
set rc_layer_mix(signal) {Metal2 0.234 Metal3 0.464 Metal4 0.097 Metal5 0.205}
set rc_layer_mix(clock)  {Metal2 0.173 Metal3 0.378 Metal4 0.173 Metal5 0.276}

# On release 1.1's final database the clock nets' wire capacitance is
# 48.9 pF extracted and 48.0 pF on these placement estimates
# (scripts/clock_wire_ratio.tcl). The estimate still puts the registers'
# clock 0.15 to 0.17 ns late, all of it on the trunk's long lines, where the
# estimate drives each line as one load and the extraction's resistance
# shields part of it; the regions and leaves add nothing to that. The
# stage's latency is read with that in mind (specification, section 4.5).

# Fitted values for one corner; an empty corner name sets the values of a
# session with one unnamed corner, scaled by scale
proc apply_fitted_rc {corner scale} {
    global layer_rc_fit rc_layer_mix
    set flag [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        lassign $layer_rc_fit($layer) res cap
        set_layer_rc {*}$flag -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc {*}$flag -via $via -resistance $layer_rc_fit(via)
    }
    foreach kind {signal clock} {
        set res 0.0
        set cap 0.0
        foreach {layer share} $rc_layer_mix($kind) {
            lassign $layer_rc_fit($layer) r c
            set res [expr {$res + $share * $r}]
            set cap [expr {$cap + $share * $c}]
        }
        set_wire_rc {*}$flag -$kind -resistance $res -capacitance [expr {$cap * $scale}]
    }
}

proc set_fitted_rc {} {
    global rc_cap_scale corners
    foreach corner $corners { apply_fitted_rc $corner $rc_cap_scale($corner) }
}
