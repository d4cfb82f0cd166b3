foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_DESIGN)

# The sign-off writes its effective SDC in ns and fF, not in the library's ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Parasitics go in after the constraints, so the port loads of the SDC reach the reduced nets.
read_spef $::env(PATHS_SPEF)

report_worst_slack -$::env(PATHS_SIDE) -digits 4
report_checks -path_delay $::env(PATHS_SIDE) -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 4 \
    > $::env(PATHS_REPORT)
puts "worst_paths: report written"
