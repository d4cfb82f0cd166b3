set DESIGN_NAME demod
set PLATFORM asap7

# libraries
set CORNER_SLOW SS
set VT_LIST {R L SL}
set MACRO_CELLS {}
set LANE_DIR [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "build/pnr/demod_lane"}]
set BLOCK_LEFS {$::LANE_DIR/demod_lane.lef}
set BLOCK_LIBS {$::LANE_DIR/demod_lane_CORNER.lib}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASRHQN*}

# floorplan
set PLACE_SITE asap7sc7p5t
set CORE_UTILIZATION 52
set LEVEL_UTILIZATION_MAX 54
set CORE_MARGIN 2.16
set DIE_STEP_Y 2.16
set LANE_STEP_X 0.432
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 1.08

# cells held beside the hub's edges: instance, edge, distance from it and width
set EDGE_GROUPS {
    u_adc_west     west 0.0 5.0
    u_lane1_clamp  east 0.0 2.0
    u_adc_east     east 2.0 5.0
}

# pins over the hub (north, south) and across the lanes (west, east)
set PIN_LAYER_VERTICAL M5
set PIN_LAYER_HORIZONTAL M6
set PIN_HUB_INSET 1.0
set PIN_GROUPS_NORTH {
    s_axis_*
    core_clk rst_n adc_clk adc_rst_n
    tck tms tdi trst_n
    scan_en test_mode scan_in*
}
set PIN_GROUPS_SOUTH {
    m_axis_*
    tdo
    scan_out*
}
set PIN_GROUPS_WEST {
    adc_in_*
}
set PIN_GROUPS_EAST {
    adc_out_*
}

# power grid
set SUPPLY_NETS {VDD VDD_L1 VSS}
set PDN_CHECK_OPTIONS {-dont_require_terminals}
set POWER_DOMAIN_REGIONS {PD_L1}
set PDN_HUB_M5_WIDTH 0.504
set PDN_HUB_M5_PITCH 10.8
set PDN_MESH {
    M6 0.544 5.4
    M7 0.544 5.4
    M8 2.0 6.0
    M9 4.0 10.0
}
set EXTRA_LAYER_RC {M8 8.4e-3 M9 8.9e-3}

# bumps, rows from south to north
set BUMP_PITCH 50
set BUMP_PAD 25
set BUMP_COLUMNS 4
set BUMP_OFFSET_X auto
set BUMP_OFFSET_Y 0
set BUMP_NETS {
    VSS VDD VSS VDD_L1
    VDD VSS VDD_L1 VSS
}
set BUMP_POINT_STEP 2.5

# grid runs of the flow
set SUPPLY_VOLTS 0.7
set LANE_POWER_W 0.035
set GRID_ACTIVITY 0.2
set GRID_CLOCK_DRIVER_W 2e-6
set GRID_TREE_PIN_FF 100
set GRID_CORNER TT

# taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set TAP_RULE_UM 30

# spare islands
# Two columns at a quarter and three quarters of the hub strip, clear of the ADC fences, keep every point of the
# hub within 20 um of an island. The mix is the lane's.
set SPARE_AREA hub
set SPARE_COLUMNS {0.25 0.75}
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

# scan, as clock, chain count and first port index
set SCAN_FLOP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_CHAINS {core_clk 10 32 adc_clk 1 42}
set SCAN_MAX_LENGTH 500
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_ENABLE_PORT scan_en
set TEST_GATE_GROUP 8
set TEST_GATE_BUFFER BUFx4_ASAP7_75t_R
set SCAN_STRIP 5.0
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 24

# A buffer between a lane 1 output and its clamp would be an always-on cell fed from the switched domain,
# so repair must leave these nets alone.
set DONT_TOUCH_PINS {u_lane1_clamp.g_bit*.u_and/A}

# placement
set PLACE_DENSITY 0.62
set CELL_PAD 0
set SLEW_MARGIN 20
set CAP_MARGIN 10
set SETUP_MARGIN 20
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# clock tree, repair at the slow and fast corners
set CLOCK_PORTS {core_clk adc_clk}
set PORT_BUFFER BUFx4_ASAP7_75t_R
set CORNERS {SS FF}
# SLVT clock buffers lose about as large a share of their delay from SS to FF as the lane's own tree does,
# where RVT ones lose half of it.
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CTS_CLUSTER_SIZE 24
set CTS_CLUSTER_DIAMETER 30
# clock gate cell by the most flops it drives
set CLOCK_GATE_SIZES {4 ICGx1_ASAP7_75t_R 16 ICGx2_ASAP7_75t_R 1000000 ICGx4_ASAP7_75t_R}
set CTS_CLOCK_LAYER M5
# lanes' clock pins, the pins where their branch leaves the clock net, and the cells that balance it
set LANE_CLOCK_PINS {u_lane0/core_clk u_lane1/core_clk}
set LANE_BRANCH_PINS {u_lane0/core_clk u_lane1_clock_gate.u_icg/CLK}
set LANE_CLOCK_BUFFER BUFx12f_ASAP7_75t_SL
set CLOCK_DELAY_BUFFERS {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set HOLD_MARGIN 11

# routing
set MIN_CLOCK_ROUTING_LAYER M4
set ROUTING_ADJUSTMENT 0.25
set ROUTER_ITERATIONS 64

# Fill: rows take the implant of their neighbours, so each threshold voltage brings its own fillers. Decap cells are
# left out because they are placed after routing and their metal could meet the wires.
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
