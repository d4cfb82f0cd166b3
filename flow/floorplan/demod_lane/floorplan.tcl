set die_area {0.000 0.000 117.504 136.080}
set core_area {1.080 1.080 116.424 135.000}
set macro_places {
    {u_dfe_taps_a 1.080 101.376 MY}
    {u_dfe_taps_b 29.430 101.376 R0}
    {u_mf_line 90.018 106.992 MY}
    {u_eq_line 1.080 1.104 MY}
    {u_ffe_taps 29.430 1.104 R0}
}
