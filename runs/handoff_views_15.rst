Hand-off views for release 1.5: input setup and hold arcs
=========================================================

Commits named here that the repository's history does not hold (375dcf1, a07fe30) were
development states of the release 1.5 work. They were squashed into the
commits that add this file, so a run named after one of them cannot be
rebuilt from that commit; the text says what each run held.

``make handoff check-views`` was run with the hand-off flow of a07fe30 on
the sign-off outputs of release 1.4 (the run of runs/clean_signoff_14.rst,
commit f52e72a), copied into a build folder of its own::

   make -j2 handoff
   make check-views

``make handoff`` at 375dcf1 gave the same 31 files byte for byte.

The check now allows a model 10 ps more or 10 ps less slack than flat
timing at every port, where it allowed 30 ps less before. The release 1.4
views read up to 21.7 ps less, and the same check fails them in func at SS
on 23 port checks::

   func       SS     setup  input        274    -21.7      1.7  tdi (862.6 flat, 840.8 model)
   func       SS     hold   input        268    -15.3     -1.4  s_axis_tdata[21] (65.9 flat, 50.6 model)
   FAIL func SS adc_in_data[144] setup: model 1389.0 ps against flat 1404.2 ps
   FAIL func SS rst_n setup: model 914.4 ps against flat 934.9 ps
   FAIL func SS s_axis_tdata[20] hold: model 59.5 ps against flat 74.1 ps
   view_timing: FAIL

Three causes gave these figures, and each has its own fix below.

Lumped driver at the data inputs
--------------------------------

The model gives each input pin the capacitance of its whole port net and
times the arcs behind the pin through the net's wire. The SoC's timer puts
its driver on that capacitance as one lump, which is slower than the same
driver on the routed net, where the wire shields part of the load, and then
adds the wire a second time inside the arc. The hold fix of release 1.4
(runs/handoff_views_14.rst) took the whole wire from an ideal step out of
the hold arcs, which left the setup arcs pessimistic and overshot for hold,
up to 15.9 ps pessimistic at ``adc_in_data[144]`` at FF.

.. list-table:: adc_in_data[144], setup at SS (ps)
   :header-rows: 1

   * - Step
     - Flat
     - Model
   * - Driver (BUFx4_ASAP7_75t_R) to the pin
     - 60.01 (routed net, slew 112.9)
     - 46.76 (25.05 fF lumped, slew 97.7)
   * - Pin to ``load_slew3018/A``
     - 0.00 (slew 143.9)
     - inside the arc, 24.93 from a step
   * - Pin to ``load_slew3018/Y``
     - 57.94
     - inside the arc, 69.98 from a step
   * - Slack
     - 1404.18
     - 1388.99

OpenSTA gives the routed net's whole delay to the driver. The layout tool,
with the same driver on the routed net, gives 27.42 ps to the pin and 32.49
ps over the wire, 59.91 ps in all.

The model session now also times each data input's worst setup path and
worst hold path to the output of its first cell, once from an ideal step at
the pin and once behind the constraints' driving cell on the routed net. A
session of its own (``flow/handoff_drive.tcl``) puts the same cell on each
model pin's capacitance as one lump, as the SoC's timer does, and reads its
delay and slew. ``flow/input_arcs.py`` (formerly ``hold_arcs.py``) then
shifts each setup and hold table by the excess

   lumped driver delay + step delay + rise of the table from a data
   transition of 0 to the lumped driver's slew - routed delay

separately for every clock transition of the table, out of the setup arcs
and into the hold arcs. The rise of the table stands for the model's own
response to a slower pin. A first try took the step delay at the driver's
slew from a sweep of ramps instead, and ``adc_in_data[144]`` read 9.1 ps
optimistic for setup at SS. Taking the whole step wire out of the setup
arcs, as the hold fix did for hold, read 18.0 ps optimistic.

.. list-table:: Excess at the first clock transition of the tables (ps)
   :header-rows: 1

   * - Corner
     - Setup, largest
     - Hold, largest
     - AXI inputs
   * - SS
     - 17.78
     - 16.01
     - 0.23 or less
   * - TT
     - 13.60
     - 12.25
     - 0.19 or less
   * - FF
     - 9.70
     - 8.73
     - 0.16 or less

The largest excess is at ``adc_in_data[144]`` in every corner. The AXI
inputs, whose port buffers sit at the pin, barely move.

Bounds of the asynchronous inputs
---------------------------------

``rst_n``, ``trst_n``, ``tck``, ``tms``, ``tdi`` and ``adc_rst_n`` have
``set_max_delay -ignore_clock_latency`` bounds, which the constraints
shorten by the capture clock latency that the model folds into its setup
arcs. That latency was counted from the clock edge, so it held the clock
port's driver (26.49 ps early at SS on ``core_clk``). The SoC's timer
ignores that driver on these paths, and the model's arc counts its latency
from the pin (299.99 ps from a step to ``u_sync_tdi.meta$_DFF_P_/CLK``
at SS). The bound of ``tdi`` was 670.055 ps where it should have been
about 696.5, and the model read 21.7 ps pessimistic.

``flow/handoff_sdc.tcl`` now counts the latency from the first cell on the
capture clock path, the load of the clock port, which OpenSTA reports behind
the driver. The bound of ``tdi`` at SS becomes 696.541 ps. These six inputs
now read 5.0 to 6.1 ps optimistic in every mode and corner, because the
model's latency still holds the clock port's wire from an ideal step.

Inputs of one gate on one net
-----------------------------

``s_axis_tdata[21]`` read 15.3 ps pessimistic for hold at SS, with no wire
to speak of. Its hold path in the model session runs through
``u_input_hub._3343_`` (AO32x1), whose A2 and A3 share one net. The layout
tool times such inputs as switching together and gave the falling arc
21.49 ps at an input slew of 21.5 ps, where OpenSTA gives 36.00 ps at 23.2
ps into the same load. The early path was 14.5 ps shorter in the model
session than in flat timing. The model session now times the inputs of a
gate one by one (tools/README.rst). With that change ``s_axis_tdata[16]``,
``[17]``, ``[19]`` and ``[20]``, which read 10.1 to 14.6 ps pessimistic for
hold at SS before, read -2.1 ps like ``s_axis_tdata[21]``.

Results
-------

.. list-table:: Inputs, model minus flat, least and most over the three modes (ps)
   :header-rows: 1

   * - Corner
     - Setup, before
     - Setup, after
     - Hold, before
     - Hold, after
   * - SS
     - -21.74, +1.73
     - -2.59, +6.05
     - -15.33, -1.36
     - -3.26, -1.42
   * - TT
     - -13.85, +1.85
     - -0.60, +6.00
     - -12.73, -1.58
     - -3.24, -1.64
   * - FF
     - -9.88, +2.03
     - +0.21, +6.09
     - -15.86, -1.93
     - -3.16, -1.90

The figures before are those of the release run's own check, which the
new check repeats in func at SS. The outputs are unchanged: setup -3.03 to
-1.54 ps and hold +0.87 to +2.17 ps. The largest input setup figure after
the fix belongs to an asynchronous input in every corner (``rst_n``,
``trst_n``, ``tck``), and the ADC input with the longest wire reads +2.58
ps setup and -2.50 ps hold at SS.

``make handoff`` remade the nine models in 61 seconds (``-j2``). Each
constraint file takes about 55 seconds in OpenSTA. ``make check-views``
then took 16 minutes::

   shift      FF     setup  input        274      0.2      6.1  tck (9930.6 flat, 9936.7 model)
   largest difference: +6.1 ps, tck setup in shift at FF
   view_timing: PASS
   check-views: all passed

Each model is written in a session of its own for its mode and corner
(``flow/handoff.mk``, one rule each), and each session's log lists 16
Liberty files read, every one of them at that corner: the 15 cell libraries
and the lane's view.

Not covered
-----------

The shift is exact only for a driver of the strength that the constraints
name (``BUFx4_ASAP7_75t_R``). With another driver on a long input wire the
excess differs, and no run checked by how much. The asynchronous inputs
keep about 6 ps of optimism from the clock port's wire. The views were made
and checked on release 1.4's layouts. Release 1.5's hand-off has to be made
again from its own sign-off outputs once the ECO is signed off.
