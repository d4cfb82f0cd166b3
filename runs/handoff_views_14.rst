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
timing at ``scan_out[16]``. Nothing in the flow was changed, and
``make check-views`` still fails on the release outputs.

The layout must change. Either ``adc_in_data[177]`` is routed on its own
M6 track at y = 13.072 um, as its neighbours are, or the ADC inputs get
their first buffer at the pin, which would also take the 2.5 ps off every
other ADC input. Without the coupling, flat hold at FF falls from 36.0 to
8.2 ps at 177 and from 33.2 to 4.2 ps at 181, so hold at those two
registers must be checked again after the change.

Not covered
-----------

``make check-views`` compares SS and FF only, because ``flow/handoff.mk``
passes no corners and the check defaults to those two. TT was compared by
hand with the same models and passed at every port, with 9.0 ps at 177.
The runs on scratch SPEF copies are diagnostics and no sign-off.
