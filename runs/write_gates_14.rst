Write clocks of the lane's register files
=========================================

Each register file is written on the clock of its wrapper's write gate
(``u_write_gate.u_icg``), whose ``CLK`` pin is a sink of the lane's tree and
whose output reaches ``wclk`` through one tree buffer. The tree builder
balances that branch against the registers, so the write clock arrived
wherever the tree happened to put it, and the 50 ps hold of every write
input was left to the hold repair. Release 1.3's lane held 324 hold buffers
at macro inputs, where the first 1.3 lane, with the write clocks 2.7 to
11.2 ps ahead of the flops' mean at FF, held 171 (runs/clean_signoff_13.rst).
The tree stage now sets each write clock ahead of the registers that launch
its write inputs and fails when one misses (doc/plan.rst, `Clock tree and
routing`).

Cause
-----

The release lane's tree stage was run again on its own placement, which it
reproduces exactly, and timed after the tree and after setup repair, before
hold repair (placement parasitics, late arrivals with the SDC's derates).
The launching registers are the register clock pins in the fan-in of
``wen_in``, ``waddr_in``, ``wdata_in`` and ``wmask_in``:

.. list-table::
   :header-rows: 1

   * - Write gate
     - Gate CLK, GCLK, wclk at SS (ps)
     - Launch mean SS
     - Gate CLK, GCLK, wclk at FF (ps)
     - Launch mean FF
     - wclk less mean, SS and FF
     - Hold before repair at FF, least and median
     - Inputs under 11 ps
   * - ``u_dfe_taps_a``
     - 212.0, 252.0, 292.5
     - 285.7
     - 136.9, 155.9, 178.6
     - 178.7
     - +6.7, -0.1
     - -11.6, 37.2
     - 33 of 136
   * - ``u_dfe_taps_b``
     - 197.6, 236.6, 276.7
     - 285.2
     - 128.4, 147.9, 170.3
     - 178.1
     - -8.6, -7.7
     - 3.3, 38.5
     - 10 of 136
   * - ``u_eq_line``
     - 220.2, 259.3, 300.1
     - 293.4
     - 145.3, 164.6, 187.4
     - 186.2
     - +6.6, +1.3
     - 2.1, 17.3
     - 16 of 71
   * - ``u_ffe_taps``
     - 220.8, 260.1, 300.9
     - 285.2
     - 145.9, 165.4, 188.2
     - 183.6
     - +15.7, +4.6
     - 0.1, 18.1
     - 7 of 72
   * - ``u_mf_line``
     - 201.1, 239.6, 280.1
     - 278.3
     - 132.3, 151.3, 174.0
     - 176.1
     - +1.8, -2.1
     - 17.6, 28.9
     - 0 of 71

The 64-word register files have their 64 mask inputs tied, so 71 of their
135 write inputs are timed. Hold at SS is no concern: the least write input
there had 29.2 ps before repair. Only 67 write inputs were under the 11 ps
margin, but the tree stage put 290 buffers at macro inputs, because the
repair also pads inputs that meet the margin by less than about 20 ps. By
hold slack before repair, inputs under 5 ps took 2 buffers, 10 to 20 ps
one, 20 to 25 ps one in two, 25 to 30 ps one in four, and none above
30 ps. The write data inputs carry 303 of the routed lane's 324 buffers,
the read ports 8.

With those figures, the buffers at the tree stage follow the write clock's
lead over its launching registers at FF: shifting every input's slack by
the lead gives about 305 at no lead, 157 at 8 ps, 128 at 10 ps and 82 at
14 ps. Between the two 1.3 lanes the write clocks moved by about 7 ps on
average against the flops at FF, which these figures put at about 170
against 300, close to the 171 and 324 counted.

Target and fix
--------------

Each write clock must lead the mean clock of its launching registers by 8
to 14 ps at FF and by 0 to 18 ps at SS, as the tree stage times them
(``WRITE_CLOCK_OFFSET_FF``, ``WRITE_CLOCK_OFFSET_SS``). The plan derives the
window from the median write input of ``u_eq_line`` and from the insertion
range's low end. After the tree is built, each write gate is tried on its
leaf net and on the net above it, in ``ICGx1``, ``ICGx2`` and ``ICGx4``,
with each tree buffer size behind it, and keeps the combination nearest
11 ps at FF. The gates and their buffers are then kept from the repairs,
and after repair the stage prints each write clock and stops if one is
outside its window. Driving ``wclk`` (25 fF) from the gate alone, without
a buffer, gained at most 4 ps with ``ICGx4`` and lost about 41 ps with
``ICGx1``, so the tree buffer stays and the gate moves up instead.

The stage chose:

.. list-table::
   :header-rows: 1

   * - Write gate
     - Net
     - Gate
     - Buffer
     - wclk less mean at the tree stage, SS and FF (ps)
   * - ``u_dfe_taps_a``
     - above its leaf
     - ``ICGx4``
     - ``BUFx4``
     - -16.1, -11.2
   * - ``u_dfe_taps_b``
     - leaf
     - ``ICGx2``
     - ``BUFx16f``
     - -16.4, -10.5
   * - ``u_eq_line``
     - above its leaf
     - ``ICGx4``
     - ``BUFx4``
     - -12.4, -11.7
   * - ``u_ffe_taps``
     - above its leaf
     - ``ICGx2``
     - ``BUFx4``
     - -6.0, -9.7
   * - ``u_mf_line``
     - above its leaf
     - ``ICGx2``
     - ``BUFx4``
     - -14.1, -12.2

Result
------

``make gds-lane views-lane`` relaid the lane from the floorplan in 3 min
18 s. The placement equals release 1.3's, so every difference comes from
the tree stage on. Hold buffers are counted by ``make report-hold-buffers
HOLD_BUFFERS_DEF=build/pnr/demod_lane/13_final.def``, slack and area come
from the flow's final report, and the write clocks from the flow's
extracted parasitics (late, derated) and from sign-off's (check-lane-clock,
no port driver):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 lane
     - Relaid lane
   * - Hold buffers
     - 1,319
     - 1,201
   * - Scan links, register data, macro inputs, gate enables
     - 584, 409, 324, 2
     - 596, 497, 108, 0
   * - Macro inputs: ``u_dfe_taps_a``, ``u_dfe_taps_b``, ``u_eq_line``,
       ``u_ffe_taps``, ``u_mf_line``
     - 103, 63, 68, 59, 31
     - 39, 44, 9, 14, 2
   * - Macro inputs at the tree stage
     - 290
     - 96
   * - wclk less launch mean at FF, final
     - -2.9, -8.1, +1.4, +4.1, -3.0 ps
     - -13.9, -10.4, -10.7, -9.8, -14.2 ps
   * - wclk less launch mean at SS, final
     - +2.1, -9.9, +7.4, +15.5, +1.1 ps
     - -20.1, -17.2, -10.6, -5.9, -16.1 ps
   * - wclk at FF, sign-off parasitics
     - 158.7, 153.2, 169.6, 170.3, 155.4 ps
     - 147.5, 151.2, 158.7, 158.3, 145.8 ps
   * - wclk at SS, sign-off parasitics
     - 260.1, 248.3, 272.7, 273.6, 250.6 ps
     - 237.7, 241.1, 256.8, 255.3, 235.3 ps
   * - Setup at SS, hold at SS (flow)
     - +39.7, +22.6 ps
     - +28.0, +28.7 ps
   * - Setup at FF, hold at FF (flow)
     - +170.6, +8.6 ps
     - +176.0, +4.4 ps
   * - Setup at SS, hold at FF (sign-off, func and shift)
     - +39.5, +8.5 ps
     - +32.4, +1.7 ps
   * - Least hold at a macro input at FF (sign-off)
     - 
     - +18.9 ps (``u_dfe_taps_b`` ``wdata_in[16]``)
   * - Design area, macros included
     - 8,233 um2
     - 8,253 um2
   * - Register and macro clock pins, sign-off parasitics
     - 239.2 to 277.1 ps at SS, 150.0 to 173.1 ps at FF
     - 235.3 to 281.9 ps at SS, 145.8 to 185.8 ps at FF

The macro inputs fell by 216 buffers and the lane by 118, which leaves 149
under the 1,350 goal. Register data took 88 more and scan links 12 more,
and by clock pair the rise is from ports to the free tree (386 against
317). The extra buffers came at the global-route repair, which
resized 12,534 cells (10,189 in release 1.3) and put 395 hold buffers at
133 end points (320 at 36). The worst setup and hold paths of the flow's
final report and of sign-off are a feed-forward product and a scan link
(``u_back_end.u_feedforward.delay_2[37]`` to ``[36]``) far from the
register files. The scan link's hold fell to +1.7 ps at FF because its
capturing register is one of the late sinks below.

``make check-lane-clock`` on the relaid lane fails::

   corner  sinks  min (ps)  mean (ps)  max (ps)   range (ps)
   SS       7752     235.3      257.6     281.9   232 to 285
   FF       7752     145.8      162.5     185.8   143 to 180
   FAIL FF: u_back_end.u_feedforward.delay_2[23]$_DFF_P_/CLK is clocked at 185.8 ps, after 180

The write clocks are inside the range, the earliest 3.3 ps (SS) and 2.8 ps
(FF) above its low end (``u_mf_line``). The late sinks are five feed-forward
registers on ``clknet_leaf_97_core_clk``, whose route took 97 um with 58 um
on M5, where release 1.3 routed it in 37 um on M2 to M4: the wire from the
leaf buffer to the registers is 17.7 ps instead of 3.3 ps at FF. About
3 ps of the rest comes from ``u_eq_line`` and ``u_ffe_taps`` hanging on
``clkbuf_5_1__f_core_clk``'s net, which feeds that branch and went from 6.4
to 14.0 fF. The same wire puts the registers' clock slew at 62.1 ps at
TT, over sign-off's 60 ps. Why the router took M5 there was not traced,
and the lane is not fit to hand off until it is mended.

Check of the stage
------------------

The tree stage was run on the release placement from a copy of the flow
whose fast window was -4 to 0 ps. It chose the combinations nearest -2 ps,
two gates could not reach the window, and the stage stopped without saving
its database::

   u_dfe_taps_b   FF       172.25        178.1     -5.9     -4 to   0  MISSED
   u_ffe_taps     FF       176.74        184.7     -7.9     -4 to   0  MISSED
   Error: 10_cts.tcl, 239 flow: write clocks outside their window: u_dfe_taps_b at FF, u_ffe_taps at FF

A first version of the stage, whose launch set also took in start points
with no clock arrival, read no mean for the three 64-word register files,
printed ``nan`` and failed the same way. The hold
buffer report failed with that window (every gate ``MISSED``), on the
release DEF with the relaid lane's tree report (the cells differ), and with
no tree report.

Not run
-------

No whole sign-off was run. Sign-off's parasitics, corners, slack and
electrical checks passed on the relaid lane (``build/signoff/wgate_lane``)::

   PASS  electrical   13 of 13 items passed, 526 s
   PASS  parasitics   3 of 3 items passed, 528 s
   PASS  slack        36 of 36 items passed, 532 s
   PASS  corners      11 of 11 items passed, 532 s

Its clocks check failed on the same five registers as ``check-lane-clock``::

   FAIL  clocks       8 of 10 items passed, 1121 s
         fail slew/func/TT: 62.101 ps (at most 60), u_back_end.u_feedforward.delay_2[23]$_DFF_P_/CLK; 5 of 7742 pins over

The write clock pins, driven by ``BUFx4`` where the stage chose it, are
within the slew limit. The top, flat timing, the hand-off views against the top, power
and IR drop were not redone. The spare-cell islands, which add 36 scan
flops, were not in this layout. The flow at the final commit was run again
from the same placement in a scratch folder and gave the same final DEF.
