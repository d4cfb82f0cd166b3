set DESIGN_NAME demod_lane
set PLATFORM asap7

# libraries
set CORNER_SLOW SS
set VT_LIST {R L SL}
set MACRO_CELLS {fakeregfile_128x64 fakeregfile_64x64}
set BLOCK_LEFS {}
set BLOCK_LIBS {}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASRHQN*}

# floorplan
set PLACE_SITE asap7sc7p5t
set CORE_UTILIZATION 52
set LEVEL_UTILIZATION_MAX 54
# cells and macros of each level as release 1.2 placed them, tap cells counted and fill left out (um2)
set LANE_PLACED_AREA 8254.8
set HUB_PLACED_AREA 3041.1
set CORE_MARGIN 1.08
set DIE_STEP_X 1.728
set DIE_STEP_Y 2.16
set TOP_CORE_MARGIN 2.16

# macros: role, instance, orientation and edge
set MACRO_ROLES {
    T1 u_dfe_taps_a MY north
    T2 u_dfe_taps_b R0 north
    L0 u_mf_line    MY north
    L1 u_eq_line    MY south
    T0 u_ffe_taps   R0 south
}
set MACRO_PAIR_GAP 20.0
set FRONT_END_STRIP 18.0
set MACRO_ROWS_HALO_X 1.0
set MACRO_ROWS_HALO_Y 1.0

# pins on the hub edge, from north to south
set PIN_LAYER M4
set PIN_GROUPS {
    smp_*
    cfg_fe_*
    core_clk rst_n
    cfg_be_*
    sts_*
    lane_run lane_init bist_*
    scan_en test_mode scan_in* scan_out*
    sym_*
}

# power grid
set SUPPLY_NETS {VDD VSS}
set PDN_CHECK_OPTIONS {}
set POWER_DOMAIN_REGIONS {}
set PDN_STRAP_LAYER M5
set PDN_STRAP_WIDTH 0.504
set PDN_STRAP_PITCH 5.4
# No strap may end part-way over a macro's M4 supply pin: the via there takes the pin's 0.096 um height on a
# short M4 piece, which breaks M4.W.3 because the register files' own layout is empty. With the straps centred
# 0.81 um past each 2.7 um step, every strap centre lies at least 0.63 um from each pin end of the five macros.
set PDN_STRAP_OFFSET 0.81
set PDN_PIN_LAYERS {M5}

# taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set TAP_RULE_UM 30

# spare islands
# Every point of the core lies within 20 um of an island (19.2 by 22.3 um pitch). The mix covers what the trial
# ECOs need once synthesized to it, and a metal-only change can add no tie cell, so each island has its own.
set SPARE_AREA core
set SPARE_COLUMNS {0.0833 0.25 0.4167 0.5833 0.75 0.9167}
set SPARE_ROWS 6
set SPARE_MIX {
    nand NAND2x1_ASAP7_75t_R 2
    nor  NOR2x1_ASAP7_75t_R  2
    aoi  AOI22x1_ASAP7_75t_R 1
    oai  OAI22x1_ASAP7_75t_R 1
    xor  XOR2x2_ASAP7_75t_R  1
    inv  INVx1_ASAP7_75t_R   2
    buf  BUFx2_ASAP7_75t_R   2
    flop SDFHx1_ASAP7_75t_R  1
}
set SPARE_TIE_HIGH TIEHIx1_ASAP7_75t_R
set SPARE_TIE_LOW TIELOx1_ASAP7_75t_R
set SPARE_CLOCK_PORT core_clk
set SPARE_REACH 20
set SPARE_SHARE_MAX 0.5

# scan
set SCAN_FLOP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_CHAINS {core_clk 16 0}
set SCAN_MAX_LENGTH 500
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_ENABLE_PORT scan_en
set TEST_GATE_GROUP 8
set TEST_GATE_BUFFER BUFx4_ASAP7_75t_R
set SCAN_STRIP 5.0
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 24

# placement
set PLACE_DENSITY 0.62
set CELL_PAD 0
set SLEW_MARGIN 10
set CAP_MARGIN 10
set SETUP_MARGIN 20
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5

# clock tree
set CORNER_FAST FF
set PORT_BUFFER BUFx2_ASAP7_75t_R
set HELD_PORTS {scan_en test_mode}
set CLOCK_WIRE_LAYER M5
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set CTS_MAX_SKEW 30
# Clusters of up to 60 um keep the tree at seven levels. With the default of 50 the 1.1 lane's tree
# took an eighth and reached its registers about 20 ps later.
set CTS_CLUSTER_DIAMETER 60
# clock gate cell by the most flops it drives
set CLOCK_GATE_SIZES {4 ICGx1_ASAP7_75t_R 16 ICGx2_ASAP7_75t_R 1000000 ICGx4_ASAP7_75t_R}
# Clock arrival at every register and macro clock pin, from the lane's clock pin (ps). The top's tree is
# balanced to the lane's timing views, and every lane layout must stay inside these ranges.
# The earliest write clock sets the low end, because each register file's write clock leads its launching
# registers by design (8 to 14 ps at FF). Release 1.6 restates the floor 7 ps under its lane's earliest write clocks.
set CLOCK_INSERTION_SS {215 285}
set CLOCK_INSERTION_FF {129 180}
set HOLD_MARGIN 11
# write clock less the mean clock of its launching registers (ps), so the register files' 50 ps hold takes few buffers
set WRITE_CLOCK_OFFSET_SS {-18 0}
set WRITE_CLOCK_OFFSET_FF {-14 -8}
# clock buffers kept a strap pitch away from the register files' rows ends, for their drop
set IR_STANDOFF_CELLS {BUFx12* BUFx16f*}
# buffers that the write gates may drive their macro's clock through; the tree's four left a gate between
# both windows, 1.3 ps short at SS on one size and 1.7 ps at FF on the next
set WRITE_CLOCK_BUFFERS {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# routing
set MACRO_PIN_COVER_LAYER M5
set MACRO_PIN_COVER_REACH 0.076

# Fill comes in every flavour, because a gap takes the implant of the cells beside it.
set FILL_CELLS {
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
