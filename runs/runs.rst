Runs
====

Each row is one run of the layout flow on a level. Figures are at the SS
corner with 5 % OCV and ideal clocks before the clock tree, and the SRAM
figures rest on the platform's typical-only macro views, so they are
estimates. Rows of routed levels give the sign-off's figures, with the tree
and extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - lane first placement
     - ``demod_lane``
     - detailed placement, chains over length
     - +37.6
     - 0
     - not run
     - none estimated
     - not run
     - 8,398
   * - top early grid
     - ``demod``
     - detailed placement, chains over length
     - +215.7
     - 0
     - not run
     - none estimated
     - not run
     - 36,964
   * - top route
     - ``demod``
     - GDS, sign-off open on levels
     - +122.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 37,167
   * - lane route, first sign-off
     - ``demod_lane``
     - GDS and views; port buffers missing
     - +33.5
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 8,484
   * - lane route, grid as planned
     - ``demod_lane``
     - GDS and views; IR drop 1.4 %
     - +40.6
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 8,478
   * - lane route
     - ``demod_lane``
     - GDS and views; sign-off passes all that ran
     - +39.8
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 8,603
   * - lane whole sign-off
     - ``demod_lane``
     - SIGNOFF PASS, RTL of 3a53d23
     - +39.8
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 8,603
   * - lane after the restart fix
     - ``demod_lane``
     - SIGNOFF PASS, RTL of 11e605b
     - +42.6
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 8,572
   * - top whole sign-off
     - ``demod``
     - SIGNOFF PASS, RTL of 11e605b
     - +61.3
     - 0
     - +13.7 (FF)
     - 0
     - 0
     - 41,888 (die)
   * - clean sign-off
     - ``demod_lane``
     - SIGNOFF PASS from one clean ``make signoff`` of 833afe9
     - +42.6
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 16,740 (die)
   * - clean sign-off
     - ``demod``
     - SIGNOFF PASS from one clean ``make signoff`` of 833afe9
     - +61.3
     - 0
     - +13.7 (FF)
     - 0
     - 0
     - 41,888 (die)
   * - 1.1 lane ECO
     - ``demod_lane``
     - stopped at the patch: 11.9% of the lane's cells (runs/lane_11.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 16,740 (die)
   * - 1.1 lane laid out again
     - ``demod_lane``
     - sign-off in the working build, every check passed but the record of the new configuration
     - +12.8
     - 0
     - +15.6 (FF)
     - 0
     - 0
     - 16,740 (die)
   * - 1.1 clean sign-off
     - ``demod_lane``
     - SIGNOFF PASS from one clean ``make signoff`` of 0cb95da; project checks failed (flat timing)
     - +12.8
     - 0
     - +15.6 (FF)
     - 0
     - 0
     - 16,740 (die)
   * - 1.1 clean sign-off
     - ``demod``
     - SIGNOFF PASS from one clean ``make signoff`` of 0cb95da; flat hold -9.0 ps at FF
     - +61.3
     - 0
     - +13.7 (FF)
     - 0
     - 0
     - 41,888 (die)
   * - 1.1 lane, tree of seven levels
     - ``demod_lane``
     - partial sign-off (``parasitics``, ``slack``) in the working build; flat timing with the 0cb95da top passes
     - +42.4
     - 0
     - +11.9 (FF)
     - 0
     - not run
     - 16,740 (die)
   * - 1.1 clean sign-off
     - ``demod_lane``
     - SIGNOFF PASS from one clean ``make signoff`` of 628e212; the lane power check then stopped the top
     - +42.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 16,740 (die)
   * - 1.1 release sign-off
     - ``demod_lane``
     - SIGNOFF PASS from one clean ``make signoff`` of a97a3f1, every project check passed
     - +42.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 16,740 (die)
   * - 1.1 release sign-off
     - ``demod``
     - SIGNOFF PASS from one clean ``make signoff`` of a97a3f1, flat timing +41.8 and +11.0 ps
     - +61.3
     - 0
     - +13.7 (FF)
     - 0
     - 0
     - 41,888 (die)
   * - main line rebuild (runs/main_11.rst)
     - ``demod_lane``
     - SIGNOFF PASS from one clean ``make signoff`` of 0d7f289, DEF equal to 1.1's
     - +42.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 16,740 (die)
   * - main line rebuild (runs/main_11.rst)
     - ``demod``
     - SIGNOFF PASS, top laid out anew on the 1.1 lane's views
     - +92.5
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 41,888 (die)
   * - first gated lane (runs/power_12.rst)
     - ``demod_lane``
     - routed, whole sign-off: 30.09 mW; electrical failed on the gates' test inputs, rtl on arrays read as memories, mutants at 83.3 %
     - +43.9
     - 0
     - +9.3 (FF)
     - 0
     - not run
     - 6,867 (cells)
   * - 1.2 trial (runs/power_12.rst)
     - ``demod_lane``
     - whole sign-off in the working build, only record failed
     - +39.5
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 6,868 (cells)
   * - 1.2 trial (runs/power_12.rst)
     - ``demod``
     - whole sign-off, levels and record failed; port register check failed on the output beat's gate
     - +120.2
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 2,975 (cells)
   * - 1.2 release sign-off
     - ``demod_lane``
     - SIGNOFF PASS from one clean ``make signoff`` of 6fcc68d, goals and frozen table passed
     - +39.5
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 16,740 (die)
   * - 1.2 release sign-off
     - ``demod``
     - SIGNOFF PASS, flat timing +40.2 and +8.7 ps; targets check failed on utilization (48.8 %)
     - +94.0
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 41,888 (die)
   * - 1.3 placement (runs/placement_13.rst)
     - ``demod_lane``
     - placed and globally routed at the 52 % outline, no overflow
     - +19.3 (global route)
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 8,021 (cells and macros placed)
   * - 1.3 working sign-off
     - ``demod``
     - drc failed on M4.W.3 at the lane's strap ends over a register file's pins
     - +76.2
     - 0
     - +9.4 (FF)
     - 0
     - 6 markers
     - 39,424 (die)
   * - 1.3 clean sign-off of 925d12a
     - both levels
     - SIGNOFF PASS at both levels; flat hold -6.9 ps at FF and lane clock range failed
     - +39.5, +76.2
     - 0
     - -6.9 (flat, FF)
     - 0
     - 0
     - 39,424 (die)
   * - 1.3 release sign-off
     - ``demod_lane``
     - SIGNOFF PASS from one clean ``make signoff`` of 04d1137, goals and frozen table passed
     - +39.5
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 15,990 (die)
   * - 1.3 release sign-off
     - ``demod``
     - SIGNOFF PASS, flat timing +47.6 and +6.0 ps, targets passed (52.1 %); worst paths report failed
     - +111.8
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 39,424 (die)
   * - top clock tree at both corners (runs/top_clock_14.rst)
     - ``demod``
     - GDS on the 1.3 lane; sign-off parasitics, slack, power and clocks only; clock balance -5.9 and -5.7 ps, flat timing +46.8 and +7.6 ps
     - +68.6
     - 0
     - +11.7 (FF)
     - 0
     - not run
     - 39,424 (die)
   * - 1.4 metal-only ECO, status format, on the first spared lane (runs/eco_metal_trial.rst)
     - ``demod_lane``
     - whole sign-off, every check passed but electrical (slew on a base buffer tree of that lane); 5 spares, 13 nets rerouted, no cell changed
     - +31.9
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 6,926 (cells)
   * - 1.4 metal-only ECO, lane run flag (runs/eco_metal_trial.rst)
     - ``demod_lane``
     - stage to configuration; equiv failed (120 registers undecided behind rebuilt multipliers), structure, bench and frozen passed
     - +22.9 (stage)
     - 0
     - +10.0 (FF, stage)
     - 0
     - 0
     - not run
   * - 1.4 metal-only ECO, LANE_CTRL flag (runs/eco_metal_trial.rst)
     - ``demod``
     - stage to configuration; lock, design, structure, frozen, equiv, slack and bench passed, no whole run
     - +76.7 (stage)
     - 0
     - +11.2 (FF, stage)
     - 0
     - 0
     - not run
   * - 1.4 release sign-off (runs/clean_signoff_14.rst)
     - ``demod_lane``
     - SIGNOFF PASS with spares, 1,175 hold buffers, frozen against 1.3
     - +45.1
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 6,924 (cells)
   * - 1.4 release sign-off
     - ``demod``
     - SIGNOFF PASS, flat timing +39.4 and +1.9 ps, clock balance -10.5 ps, every check passed, check-views passed
     - +119.7
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 39,424 (die)
   * - 1.4 metal-only ECO, status format, on the release lane
     - ``demod_lane``
     - SIGNOFF PASS, base_layers and V5 to M9 unchanged, 5 spares, 13 nets rerouted; top flat timing with it +39.4 and +1.9 ps
     - +45.1
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 6,924 (cells)
   * - 1.4 metal-only ECO, LANE_CTRL flag, on the release top
     - ``demod``
     - SIGNOFF PASS, base_layers and V7 to M9 unchanged, a spare flop and 9 spare gates, 28 nets rerouted
     - +117.5
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 39,424 (die)
   * - 1.4 metal-only ECO, status request flag with hold repair, on the release lane (runs/eco_metal_trial.rst)
     - ``demod_lane``
     - stage to configuration; hold -48.5 ps (SS) and -36.5 ps (FF) after the patch, mended in two rounds with 3 spare buffers; frozen (pin_order too), slack and bench passed, no whole run
     - +45.1
     - 0
     - +10.3 (FF)
     - 0
     - not run
     - 6,924 (cells, none changed)
   * - 1.4 metal-only ECO, eight status request flags, on the release lane (runs/eco_metal_trial.rst)
     - ``demod_lane``
     - stage to configuration with ECO_FLOP_REACH=60 (stops one flop short at 40); 8 spare flops 16.5 to 40.5 um from their points, 2 hold misses mended with 3 spare buffers; frozen, slack and bench passed, no whole run
     - +31.5
     - 0
     - +7.8 (FF)
     - 0
     - not run
     - 6,924 (cells, none changed)
   * - 1.5 lost-lock fix, metal-only, first patch form at 60 um (runs/eco_lost_lock.rst)
     - ``demod_lane``
     - routed on spares (8 flops, 84 gates, 169 nets); stopped on setup
     - -621.1 (stage)
     - not read
     - +10.6 (FF, stage)
     - 0
     - 0 (router)
     - 6,924 (cells, none changed)
   * - 1.5 lost-lock fix, metal-only, final patch form at 60 um
     - ``demod_lane``
     - routed on spares (9 flops, 101 gates, 186 nets); stopped on setup
     - -443.3 (stage)
     - not read
     - +10.6 (FF, stage)
     - 0
     - 0 (router)
     - 6,924 (cells, none changed)
   * - 1.5 lost-lock fix, metal-only, residual timed from the layout
     - ``demod_lane``
     - routed on spares (9 flops, 97 gates, 179 nets); stopped on setup
     - -466.1 (stage)
     - not read
     - +10.6 (FF, stage)
     - 0
     - 0 (router)
     - 6,924 (cells, none changed)
   * - 1.5 lost-lock fix, ECO on every layer (clean sign-off, runs/clean_signoff_15.rst)
     - ``demod_lane``
     - SIGNOFF PASS; 304 cells added, 16 removed, 647 nets rerouted; ports, pins, pin order, outline unchanged
     - +40.7
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 6,956 (cells)
   * - 1.5 release top with both patched lanes (clean sign-off)
     - ``demod``
     - SIGNOFF PASS; layout equal to release 1.4's
     - +119.9
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 39,424 (die)
   * - 1.6 first lane of the mended RTL, flow of release 1.5 (runs/clean_signoff_16.rst)
     - ``demod_lane``
     - stopped at the tree stage: two write clocks outside their windows
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - 1.6 lane with eight write-clock buffers, trial sign-off
     - ``demod_lane``
     - routed; sign-off failed ``ir`` (0.509 %) and ``electrical`` (8 slews 1.6 ps over)
     - +52.0
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 6,931 (cells)
   * - 1.6 release lane (clean sign-off, runs/clean_signoff_16.rst)
     - ``demod_lane``
     - SIGNOFF PASS; laid out anew, ports, pins, pin order, outline as release 1.5
     - +45.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 6,932 (cells)
   * - 1.6 release top (clean sign-off)
     - ``demod``
     - SIGNOFF PASS; laid out anew, ports, pins, pin order, outline as release 1.5
     - +89.6
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 39,424 (die)
   * - 1.7 first top of the mended hub, trial sign-off (runs/clean_signoff_17.rst)
     - ``demod``
     - routed; every layout check passed, ``levels`` failed (lane report older than the hub RTL) and ``record`` (setup +55.9 against 1.6's +89.6)
     - +55.9
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 39,424 (die)
   * - 1.4 metal-only ECO, lane run flag, whole sign-off with the ECO netlist (runs/eco_metal_trial.rst)
     - ``demod_lane``
     - SIGNOFF PASS (29 passed), 1 spare flop and 10 spare gates, 24 nets rerouted
     - +45.1
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 6,924 (cells, none changed)
