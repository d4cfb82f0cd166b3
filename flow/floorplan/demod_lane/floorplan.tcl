set die_area {0.000 0.000 119.232 140.400}
set core_area {1.080 1.080 118.152 139.320}
set macro_places {
    {u_dfe_taps_a 1.080 105.696 MY}
    {u_dfe_taps_b 29.430 105.696 R0}
    {u_mf_line 91.746 111.312 MY}
    {u_eq_line 1.080 1.104 MY}
    {u_ffe_taps 29.430 1.104 R0}
}
