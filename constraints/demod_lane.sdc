# mode, func unless SIGNOFF_MODE names another
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# core_clk
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have one typical view for every corner, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# test controls
if {$mode eq "shift"} {
    # every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # clock gates held transparent
    set_case_analysis 1 [get_ports test_mode]
} else {
    # scan muxes select the functional data
    set_case_analysis 0 [get_ports scan_en]
    # clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# hub ports, registered on both sides of the boundary
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hub_inputs [get_ports {rst_n smp_* cfg_fe_data* cfg_be_data* sts_req sts_chan* sts_field* bist_start scan_in*} -filter "direction == input"]
set hub_outputs [get_ports {smp_ready sym_* cfg_fe_req cfg_fe_chan* cfg_be_req cfg_be_chan* sts_data* lane_* bist_busy bist_done* bist_fail* scan_out*}]
set_input_delay {*}$core_outside -max 670 $hub_inputs
set_input_delay {*}$core_outside -min 0 $hub_inputs
set_output_delay {*}$core_outside -max 670 $hub_outputs
set_output_delay {*}$core_outside -min 0 $hub_outputs
