# ------------------------------------------------------------------
# settings.tcl  Kit views and flow settings by stage
# ------------------------------------------------------------------

set design_top barite_psr
set threads    8

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set line_macro sram_256x64
set cand_macro sram_64x64
set macro_master(sram_256x64) RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_master(sram_64x64)  RM_IHPSG13_1P_64x64_c2_bm_bist

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lef  $platform_dir/lef/sg13g2_stdcell.lef
set macro_lef [list $sram_dir/lef/$macro_master(sram_256x64).lef \
                    $sram_dir/lef/$macro_master(sram_64x64).lef]

# Corner names follow the standard-cell Liberty files. The SRAM views come from the
# PDK tree because the platform copy gives A_DOUT a max_capacitance of 6.4e-14 pF.
set corners          {slow fast}
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C
set cell_lib(slow)    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set tie_high {sg13g2_tiehi L_HI}
set tie_low  {sg13g2_tielo L_LO}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

set synth_period_ps 7234
set abc_driver      sg13g2_buf_4
set abc_load_ff     6.0

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The die was sized from the synthesised cell area, grown for scan flops and for
# the tree and repair, at the target utilisation of cells and macros over the core.
# Since release 1.1 the outline, pins, grid and macros are frozen (specification:
# the final DEF equal to release 1.1's), so the sizing is reported only and the
# die keeps 1.1's 450 row heights, 2,721.60 x 1,701.00 um. The RTL mends after
# release 1.2 grew the netlist; sized from it, the die came out 2,751.84 x
# 1,719.90 um, over the die-area limit of 4,732,000 um2.
set target_util      0.52
set frozen_rows      450
set die_aspect       1.6
set margin_x         16.32
set margin_y         11.34
set scan_growth_um2  14.5
set repair_growth    1.15

# Rows (3.78 um) and sites (0.48 um) count from the die origin, so the margins
# of 16 and 10 um round up to 34 sites and 3 rows. With the die height a multiple
# of five rows, 1.6 times it less both margins is a whole number of sites.
set row_height 3.78
set site_width 0.48
set row_step   5

set channel_um   170.0
set back_gap_um  10.0
set halo_side_um 20.0
set halo_pin_um  3.78

set pin_layer_north Metal4
set pin_layer_west  Metal3
set pin_pitch_north 8.64
set pin_pitch_west  1.68
set pin_width       0.20
set pin_length      1.00

# Port-list order. North pins run west to east and west pins north to south,
# least significant bit first.
set pins_north {
    hist_valid hist_ready hist_data[63:0] hist_sof hist_eof
    cand_valid cand_ready cand_data[63:0] cand_sof
    res_valid res_ready res_data[63:0] res_sof res_eof
}
set pins_west {
    apb_psel apb_penable apb_pwrite apb_paddr[11:0] apb_pwdata[31:0] apb_pstrb[3:0]
    apb_pprot[2:0] apb_prdata[31:0] apb_pready apb_pslverr
    clk rst_n pclk presetn
    scan_en test_mode scan_in[7:0] scan_out[7:0]
}

proc expand_pins {names} {
    set bits {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$base\[$bit\]" }
        } else {
            lappend bits $name
        }
    }
    return $bits
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# Metal5 straps run midway between Metal1 rails, twelve rows apart. At 1.6 um
# they came too close to the rails' via stacks and left those rails unconnected
# (PDN-0179), at 1.2 um they clear them.
set rail_width        0.44
set strap_m5_width    1.2
set strap_m5_pitch    45.36
set strap_m5_spacing  21.48
set strap_m5_offset   1.29
set strap_tm1_width   2.2
set strap_tm1_pitch   75.6
set strap_tm1_offset  13.6

# Over a macro, Metal5 pairs stand 24 um apart from 6 um up, which puts VDD straps
# over both the VDD and the VDDARRAY pins in either orientation.
set macro_strap_pitch  24.0
set macro_strap_offset 6.0

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density   0.60
set channel_mouth_um 60.0
set mouth_density   20.0

# Spare islands (specification, section 7.6). The grid pitch keeps every logic
# cell within about 150 um of an island.
set spare_pitch_um         220.0
set spare_channel_pitch_um 250.0
set spare_channel_min_um   100.0
set spare_tie_fanout       8
set spare_island_rows {
    {flop sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1
     nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 inv sg13g2_inv_1
     a21oi sg13g2_a21oi_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
     tielo sg13g2_tielo tielo sg13g2_tielo tielo sg13g2_tielo tielo sg13g2_tielo}
    {flop sg13g2_sdfrbpq_1 mux2 sg13g2_mux2_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1
     xor2 sg13g2_xor2_1 buf2 sg13g2_buf_2 buf8 sg13g2_buf_8 tiehi sg13g2_tiehi
     diode sg13g2_antennanp diode sg13g2_antennanp}
}
# The APB block lies in the north band's western part, beside the pclk pin.
# The flops of the islands in the two columns nearest the pin are pclk's
# spares: with all eight islands of the part on pclk, its sinks' mean wire
# grew from 518 to 613 um and its mean arrival by 0.044 ns on the clock tree
# stage's estimates.
set spare_pclk_region  north_west
set spare_pclk_columns 2
# The channels' islands are one row of gates without flops or buffers. With
# full islands there, the first release run of 1.3 overflowed by 22 at slot
# 0's western channel mouth; with these, a trial of the same flow's first
# global route had none.
set spare_channel_rows {
    {nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1
     inv sg13g2_inv_1 inv sg13g2_inv_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1
     xor2 sg13g2_xor2_1 tielo sg13g2_tielo tielo sg13g2_tielo tiehi sg13g2_tiehi diode sg13g2_antennanp}
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set cts_tap_buffer    sg13g2_buf_8
set cts_root_buffer   sg13g2_buf_8
set cts_buffer        sg13g2_buf_4
set cts_sink_buffer   sg13g2_buf_4
set cts_cluster_size  8
set cts_buf_distance  300
set clock_branch_um   400
set clock_branch_slew 0.35
set pin_buffer_cell   sg13g2_buf_2

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set min_route_layer Metal2
set max_route_layer Metal5
