Acceptance 1: static IR drop on VDD and VDD_L1
==============================================

From the clean run of commit 833afe9 (runs/clean_signoff.rst). The
sign-off command solves each net of each level at the power of the netlist
with its parasitics on the bench run ``workload``: all 16 channels of
256-QAM at 6.952 Mbaud, the peak workload of the specification, at the
signed-off 1.0 GHz. The top is fed at the points of its bump pads
(``power.sources``, 60 points on VDD, 50 on VDD_L1, 120 on VSS), and the
lane over its own top straps, where the top's grid joins it.

Power used
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Power
     - Source
   * - Each lane, in the top's analysis
     - 37.6 mW (``macro_mw.demod_lane``)
     - the lane's own run: 37.586 mW; ``make check-lane-power`` holds the
       figure at or above it
   * - ``fakeregfile_128x64``, each of three a lane
     - 3.48 to 3.59 mW from activity, analysed at 4.08 to 4.19 mW with
       the added 0.6 mW
     - lane ``power/instances.tsv``, ``macro_mw``
   * - ``fakeregfile_64x64``, each of two a lane
     - 1.39 and 2.41 mW from activity, analysed at 2.09 and 3.11 mW with
       the added 0.7 mW
     - the same
   * - ``demod`` in all
     - 84.7 mW
     - top ``power_mw``

The register-file power rests on the platform's typical-only macro views
with an added figure, so the drop is an estimate in that part.

Report lines
------------

Top, ``ir/VDD.log``, ``ir/VDD_L1.log`` and ``ir/VSS.log``::

   Net              : VDD
   Total power      : 4.71e-02 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 7.02e-03 V
   Percentage drop  : 1.00 %

   Net              : VDD_L1
   Total power      : 3.76e-02 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 5.66e-03 V
   Percentage drop  : 0.81 %

   Net              : VSS
   Total power      : 8.47e-02 W
   Supply voltage   : 0.00e+00 V
   Worstcase IR drop: 7.25e-03 V
   Percentage drop  : 1.04 %

Lane, ``ir/VDD.log`` and ``ir/VSS.log``::

   Net              : VDD
   Total power      : 3.76e-02 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 1.88e-03 V
   Percentage drop  : 0.27 %

   Net              : VSS
   Total power      : 3.76e-02 W
   Supply voltage   : 0.00e+00 V
   Worstcase IR drop: 1.60e-03 V
   Percentage drop  : 0.23 %

At 1.25 times
-------------

The specification's limit is 3% at 1.25 times the peak power. The drop of
a static solve scales with the current, so ``make check-targets`` adds the
top's and the lane's drop on each supply and multiplies by 1.25::

   IR drop at 1.25 times the workload's power
        VDD: 1.25 x (1.003% top + 0.268% lane) = 1.588% (at most 3%)
        VDD_L1: 1.25 x (0.808% top + 0.268% lane) = 1.346% (at most 3%)
        macros in build/signoff/demod_lane/power/instances.tsv: 5 (5)
        u_dfe_taps_a.g_macro.u_macro (fakeregfile_128x64) analysed at 4.18 mW (at least 4)
        u_dfe_taps_b.g_macro.u_macro (fakeregfile_128x64) analysed at 4.19 mW (at least 4)
        u_eq_line.g_macro.u_macro (fakeregfile_64x64) analysed at 3.11 mW (at least 2)
        u_ffe_taps.g_macro.u_macro (fakeregfile_128x64) analysed at 4.08 mW (at least 4)
        u_mf_line.g_macro.u_macro (fakeregfile_64x64) analysed at 2.09 mW (at least 2)
   targets: PASS

.. list-table::
   :header-rows: 1

   * - Supply
     - Top
     - Lane
     - 1x
     - 1.25x
     - Limit
   * - VDD
     - 1.00 %
     - 0.27 %
     - 1.27 %
     - 1.59 %
     - 3 %
   * - VDD_L1
     - 0.81 %
     - 0.27 %
     - 1.08 %
     - 1.35 %
     - 3 %

VSS, which the limit does not name, reads 1.04 % at the top and 0.23 %
in the lane. The analysis is static with ideal supplies at the feed points;
no dynamic drop was run.
