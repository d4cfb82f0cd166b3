upf_version 2.1

# supplies
create_supply_port VDD
create_supply_port VDD_L1
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_L1
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_L1 -ports VDD_L1
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_L1 -function {power VDD_L1} -function {ground VSS}

# domains
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_L1 -elements {u_lane1} -supply {primary SS_L1}

# VDD_L1 is switched off the chip, VDD never
add_port_state VDD -state {ON 0.7}
add_port_state VDD_L1 -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst demod_pst -supplies {VDD VDD_L1 VSS}
add_pst_state all_on -pst demod_pst -state {ON ON GND}
add_pst_state lane1_off -pst demod_pst -state {ON OFF GND}

# lane 1 outputs into the clamp, most significant bit first
set clamped_outputs {
    smp_ready 1
    sym_valid 1
    sym_data 20
    sym_chan 3
    cfg_fe_req 1
    cfg_fe_chan 3
    cfg_be_chan 3
    sts_data 20
    lane_run 1
    lane_init 1
    bist_busy 1
    bist_done 5
    bist_fail 5
    scan_out 16
}
set clamps {}
set bit 81
foreach {port width} $clamped_outputs {
    for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
        incr bit -1
        set name [expr {$width == 1 ? $port : "$port\[$index\]"}]
        lappend clamps [list "u_lane1_clamp/g_bit\[$bit\]/u_and" "u_lane1/$name"]
    }
}

# The clamps are AND2 cells of the netlist, placed on the always-on side of the lane 1 edge. Each passes its
# output while lane1_clamp_en ((!l1_iso & lane 1 reset done) | test_mode) is high and holds 0 while it is low. cfg_be_req
# drives nothing and needs none.
set_isolation iso_lane1 -domain PD_L1 -applies_to outputs -isolation_supply SS_AON -clamp_value 0 \
    -isolation_signal lane1_clamp_en -isolation_sense low -location parent -instance $clamps
