Hand-off views of release 1.3: hold at two ADC inputs
=====================================================

``make handoff check-views`` was run with the hand-off flow of d382140 on
the release outputs of commit 1f42562::

   make handoff check-views HANDOFF_PNR=/var/cache/lymington/clean13b/build/pnr \
       HANDOFF_SIGNOFF=/var/cache/lymington/clean13b/build/signoff

The hand-off took 3.4 minutes (``make -j4``) and the check 11.7. The models
are byte for byte those of the earlier run of 04d1137. Manifest, pins and
GDS passed, and the timing check failed on the same two ports in every
mode at SS::

   func       SS     hold   input        268    -11.7     11.1  s_axis_tdata[18] (63.1 flat, 51.4 model)
   func       FF     hold   input        268     -6.7      7.0  adc_in_data[177] (36.0 flat, 43.0 model)
   FAIL func SS adc_in_data[177] hold: model 86.7 ps against flat 75.6 ps
   FAIL func SS adc_in_data[181] hold: model 75.0 ps against flat 64.5 ps
   FAIL func_l1off SS adc_in_data[177] hold: model 86.7 ps against flat 75.6 ps
   FAIL func_l1off SS adc_in_data[181] hold: model 75.0 ps against flat 64.5 ps
   FAIL shift SS adc_in_data[177] hold: model 86.7 ps against flat 75.6 ps
   FAIL shift SS adc_in_data[181] hold: model 75.0 ps against flat 64.5 ps
   view_timing: FAIL
   check-views failed: timing

The other ADC inputs read about 2.6 ps more hold slack in the model at SS
and 2.4 ps at FF.

The two ports
-------------

The 192 ADC inputs enter the west edge on M6 and reach their first cell
through 1.2 to 1.5 kOhm of wire. For the ports below that wire is about
120 um long and ends at a BUFx2 at x = 125.8 um. ``adc_in_data[177]``
drops on M7 from its pin at y = 13.072 um to y = 10.192 um and then runs
for 119.7 um on the M6 track beside ``adc_in_data[181]`` (y = 10.256 um).
The top's SPEF gives the pair 14.26 fF of coupling, which the extraction
places at the far end of each wire. The neighbouring ports 178 and 182 have no
coupling and about 6 fF of ground capacitance at each end of the wire.

.. list-table:: Port nets in the top's SPEF
   :header-rows: 1

   * - Port
     - Total (fF)
     - At the pin (fF)
     - Wire (kOhm)
     - Behind the wire (fF)
     - First cell
   * - ``adc_in_data[177]``
     - 22.6
     - 4.0
     - 1.42
     - 18.6
     - ``rebuffer343``, then ``hold3972``
   * - ``adc_in_data[178]``
     - 12.4
     - 5.9
     - 1.42
     - 6.5
     - ``rebuffer344``
   * - ``adc_in_data[181]``
     - 22.2
     - 4.0
     - 1.49
     - 18.2
     - ``rebuffer348``

Each path ends at ``u_adc_west.out_data[N]`` (SDFHx1) and the model's
hold arcs are indexed by the clock port's and the data pin's transitions
(0 to 319 ps and 0 to 257 ps for 177).

Cause
-----

The model writer times each input arc from an ideal ramp at the pin
through the pin's routed net, and writes the net's whole capacitance as
the pin capacitance. In the model, the port's driver (BUFx4 in the
standalone constraints) therefore charges the full 23 fF as one lumped
load, and the arc then adds the delay of that same capacitance behind the
1.42 kOhm wire. Flat timing drives the routed net, in which the wire
shields the driver from the far capacitance, so the far end of the net is
counted once. For 177 at SS:

.. list-table:: adc_in_data[177], hold at SS (ps)
   :header-rows: 1

   * - Step
     - Flat
     - Model
   * - Driver into the port net
     - 44.74 (slew 81.5)
     - 33.66 (slew 69.0)
   * - Wire to ``rebuffer343/A``
     - 0.00 (slew 110.0)
     - 18.69 (slew 131.4)
   * - Pin to the register's D
     - 77.03
     - 99.69
   * - Driver output to D
     - 121.77
     - 133.35
   * - Slack
     - 75.56
     - 86.69

The model column below the driver is the top timed from a 69.0 ps ramp at
the pin, which is what the table holds (74.03 ps against the table's
74.11 at a clock transition of 0). The data path reads 11.6 ps longer in
the model and the clock side 0.5 ps shorter, which leaves the 11.1 ps.
181 differs by 10.5 ps in the same way.

Over all 192 ADC inputs the model's excess hold slack follows the wire's
resistance times the capacitance behind it (correlation 0.87 at SS, 0.79
at FF), at about 0.38 ps for each ps of that product at SS and 0.20 at FF.
The pair has the two largest products, 26.5 and 27.3 ps, because of its
coupling. The next port, ``adc_in_data[84]`` with 5.3 fF of coupling, has
15.3 ps and reads 6.2 ps optimistic, and the median port has about 9 ps
and reads 2.6 ps optimistic.

Moving the coupling in a scratch copy of the SPEF shows that it is the
far-end capacitance alone. Both the flat run and the model were made again
from each copy, and ``checks/view_timing.py --model`` compared them:

.. list-table:: Hold, model minus flat (ps)
   :header-rows: 1

   * - SPEF
     - Corner
     - 177 flat
     - 177
     - 181 flat
     - 181
     - 178
   * - as signed off
     - SS
     - 75.56
     - +11.13
     - 64.55
     - +10.47
     - +2.69
   * - coupling at the pin end
     - SS
     - 63.94
     - +0.53
     - 51.67
     - -0.10
     - +2.69
   * - coupling removed
     - SS
     - 34.52
     - +1.85
     - 22.59
     - +1.50
     - +2.69
   * - as signed off
     - TT
     - 50.26
     - +9.03
     - 45.63
     - +8.50
     -
   * - as signed off
     - FF
     - 36.02
     - +6.96
     - 33.16
     - +6.71
     - +2.46
   * - coupling at the pin end
     - FF
     - 22.11
     - +0.92
     - 18.01
     - +0.27
     - +2.46
   * - coupling removed
     - FF
     - 8.24
     - +1.77
     - 4.20
     - +1.53
     - +2.46

Model-writing flow
------------------

No setting of the model-writing session moves these arcs. With a BUFx4
driving cell on the ADC inputs, an 81.46 ps input transition on them, a
5 fF load on them, or on-chip variation set in the session, the SS model
came out byte for byte the same. Reading the SPEF for early timing without
its couplings made the two ports 40.7 and 46.3 ps pessimistic and
``adc_out_data[84]`` 57.2 ps, outside the 30 ps limit. The other model
writer, in the open timer, read up to 133.6 ps more hold slack than flat
timing at ``scan_out[16]``. The layout could take the coupling away
(``adc_in_data[177]`` on its own M6 track, or the first buffer at the
pin), but the double count would stay at every port with a long input wire.

Fix
---

The model session now also times, for each data input and each clock, the
wire from the pin to the first cell of the input's worst hold path, with the
same ideal ramps at the pin as the model. ``flow/hold_arcs.py`` adds that
delay to the input's hold constraint tables on the way into the hand-off
folder and leaves the setup arcs and every other line as the timer wrote
them. The setup arcs keep the longer data path, which is pessimistic for
setup.

The delay on the path that sets an arc is the one counted twice. Each of the
276 data inputs has exactly one load on its port net, so every path of an
arc runs through the same wire, and a net with several loads would take the
wire of its worst hold path rather than the nearest load. The wire delay
is taken per entry of the data transition axis, although the timer gives
the same value for every ramp (18.69 ps at ``adc_in_data[177]`` at SS, from
0 to 640 ps). It is 18.3 to 18.8 ps at the two coupled ports, at most
11.1 ps at the other inputs and about 0.1 ps at the AXI inputs, whose port
buffers sit at the pin. The step fails when an arc has no measured wire,
when a measured wire has no arc, or when a table runs past the timed ramps.

For 177 at SS the model's data path is now 7.1 ps shorter than flat
timing's and the model reads 7.6 ps pessimistic. Most of that is the
driver, which takes 33.66 ps into the lumped load and 44.74 ps into the
routed net.

.. list-table:: Hold of the inputs, model minus flat, worst over the three modes (ps)
   :header-rows: 1

   * - Corner
     - Most optimistic, before
     - Most optimistic, after
     - Most pessimistic, before
     - Most pessimistic, after
     - ``adc_in_data[177]``, before and after
     - ``adc_in_data[181]``, before and after
   * - SS
     - +11.13
     - -0.36
     - -11.68
     - -11.72
     - +11.13, -7.56
     - +10.47, -7.86
   * - TT
     - +9.03
     - -0.19
     - -8.68
     - -9.86
     - +9.03, -9.69
     - +8.50, -9.86
   * - FF
     - +6.96
     - -0.21
     - -6.67
     - -11.82
     - +6.96, -11.82
     - +6.71, -11.70

The TT figures before are those of the comparison by hand. Setup at the
inputs (-17.71 to +2.34 ps) and both checks at the outputs (-4.01 to
+2.48 ps) are unchanged. ``make handoff`` remade the nine models, the
README and the manifest in 58 seconds, and ``make check-views`` then took
16.4 minutes for three corners::

   func       FF     hold   input        268    -11.8     -0.2  adc_in_data[177] (36.0 flat, 24.2 model)
   largest difference: -17.7 ps, s_axis_tvalid setup in func at SS
   view_timing: PASS
   check-views: all passed

The two targets were run as two make calls. In one call with ``-j 4`` the
check, which has no prerequisites, would start beside the hand-off and time
the previous models.

A copy of the SS model with both hold tables of ``adc_in_data[178]``
lowered by 15 ps failed the check (``view_timing.py --model``)::

   FAIL func SS adc_in_data[178] hold: model 38.7 ps against flat 27.5 ps
   view_timing: FAIL

Not covered
-----------

The setup arcs were not changed, so the ADC inputs stay up to 12.8 ps
pessimistic for setup at SS. Flat timing reads the input wire as 0.00 ps
and counts it in the driver's delay, so the remaining hold pessimism of
the ADC inputs follows the difference between the lumped and the routed
driver delay, which this step does not model.
