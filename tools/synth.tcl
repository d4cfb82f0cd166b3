# settings, as key and value words
foreach {key value} [dict merge {blackbox {} threads 3 like {}} $argv] {
    set $key $value
}

# The first library sets the units, so the caller lists the macros' (ns, pF) last.
foreach lib $libs {
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}

# cell choice
# The platform bars the weakest sizes and scan cells, and layout uses the same list.
# Flops must have a scan twin (SDFH), so only DFFHQN x1 to x3 remain.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

set_thread_count $threads

# registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay visible in the flat netlist's names
set_keep_hierarchy -all -across

foreach module $blackbox {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$files

read_sdc -read_dir /opt/signoff $sdc

# An ECO builds its operators as the base run did, so that the new netlist differs from the base only
# where the RTL does and stays provable against the base layout.
if {$like ne ""} {
    synthesize -stages $out/stages -like $like
} else {
    synthesize -stages $out/stages
}

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_check_types > $out/checks.txt
write_register_record -flat $out/registers.tsv
report_choices > $out/choices.txt
