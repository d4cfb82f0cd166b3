Hand-off views
==============

``make handoff check-views`` ran after the clean sign-off of commit 833afe9
(runs/clean_signoff.rst) on its outputs, in 13.2 minutes. It wrote 31 files
and their manifest to ``build/handoff/demod``; the folder's README.txt
(``flow/handoff_notes.txt``) describes each view. The three SPEF files of
each level are equal, because sign-off extracts every corner with one set
of RC rules.

Timing models against the top's own timing
------------------------------------------

``checks/view_timing.py`` times a wrapper that holds ``demod`` as its
Liberty model, with the standalone constraints of each mode, and the top's
netlist with the lane's views and the top's parasitics under the same
constraints, and compares each port's worst slack. The flat run gives the
sign-off's worst slack exactly (+61.3 ps setup at SS, +13.7 ps hold at FF
in func). A model may read at most 10 ps more slack than the flat run and
30 ps less::

   mode       corner check  direction  ports    least     most  largest
   func       SS     setup  input        274    -18.1      1.5  s_axis_tvalid (262.6 flat, 244.5 model)
   func       SS     setup  output       265     -3.6     -1.9  adc_out_data[138] (1430.8 flat, 1427.2 model)
   func       SS     hold   input        268    -17.4      6.2  s_axis_tdata[18] (77.3 flat, 59.9 model)
   func       SS     hold   output       265      1.0      2.6  scan_out[42] (143.6 flat, 146.2 model)
   func       FF     setup  input        274     -7.6      1.3  trst_n (934.8 flat, 927.1 model)
   func       FF     setup  output       265     -3.2     -1.7  adc_out_data[95] (1523.2 flat, 1520.0 model)
   func       FF     hold   input        268     -9.3      3.6  s_axis_tdata[16] (27.0 flat, 17.7 model)
   func       FF     hold   output       265      0.7      2.4  adc_out_data[85] (101.4 flat, 103.8 model)
   largest difference: -18.1 ps, s_axis_tvalid setup in func at SS
   view_timing: PASS

``func_l1off`` and ``shift`` give the same extremes. The largest
difference, 18.1 ps on ``s_axis_tvalid``, is on the safe side. About 15 ps
of it lies in the setup arc that the model writer characterised for that
input (87.6 ps required after the clock at the pin, where the path allows
103.1 ps), and 2.7 ps in the clock port's driver, which arrives earlier
into the model's lumped pin capacitance than into the routed clock net.
Hold on the stream inputs reads up to 17.4 ps less in the model for the
same reason. The timer that writes the model was chosen because the
alternative read up to 123 ps more hold slack than the top at a scan
output.

The constraints are written one file a mode and corner, because each port
budget counts from the mean clock arrival at the port registers, which the
model hides and which differs by corner (352, 247 and 187 ps at SS, TT and
FF). The six asynchronous inputs' ``set_max_delay -ignore_clock_latency``
bounds are shortened by the capture latency, because the model folds it
into its setup arcs; against the netlist they read 150 to 324 ps tighter
than sign-off's.

Pins against the GDS
--------------------

``checks/pin_check.py`` compares the LEF's pins with the GDS's pin shapes
and labels, and both with the pin-order table and the bump feed points::

       pins  shapes  GDS pin shapes  GDS labels  pins.csv rows
        546     566             566         551            543
     east: 193 pins in order
     north: 85 pins in order
     south: 72 pins in order
     west: 193 pins in order
   pin_check: PASS

On a copy of the LEF with ``adc_in_data[0]`` moved up by 0.064 um it
failed::

   FAIL adc_in_data[0]: M6 (0.0, 142.272, 0.07, 142.304) has no pin shape in the GDS
   FAIL adc_in_data[0]: no label 'adc_in_data[0]' on its port at (0.0, 142.272, 0.07, 142.304)
   FAIL GDS M6 pin shape (0.0, 142.208, 0.07, 142.24) is in no LEF pin
   FAIL GDS label adc_in_data[0] on M6 at (0.035, 142.224) lies on no LEF pin adc_in_data[0]
   FAIL adc_in_data[0]: pins.csv puts it on M6 at (0.0, 142.224), the LEF does not
   pin_check: FAIL

GDS against the signed-off GDS
------------------------------

``checks/view_gds.py`` found every drawn layer of every cell equal to the
signed-off GDS; the hand-off GDS adds only the 23 M9 supply pin shapes and
8 labels over the bump pads. Run once on a copy with one M3 shape removed,
it failed.

Manifest against a changed file
-------------------------------

The manifest check is the first line of ``check-views``: ``cd $(HANDOFF)
&& sha256sum --check --quiet MANIFEST.sha256``. The release build folder
holds no ``build/handoff/demod``, so two copies were taken of
``build/handoff_helper/final/handoff/demod`` (``cp -a``), whose ``demod.v``,
``demod.upf`` and ``README.txt`` have the same SHA-256 as
``build/signoff/demod/layout/final.v``, ``power/demod.upf`` and
``flow/handoff_notes.txt``, and which its own manifest check passes. In
``build/review/handoff_copy/demod/demod_func_ss.sdc`` byte 561 was changed
from ``9`` to ``8`` (line 11, the ``-max`` input delay of
``adc_in_data[0]``, 1376.109 to 1376.108); ``build/review/handoff_same``
was left unchanged. The check's own command in each copy::

   (cd build/review/handoff_copy/demod && sha256sum --check --quiet MANIFEST.sha256)
   demod_func_ss.sdc: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   (exit 1)

   (cd build/review/handoff_same/demod && sha256sum --check --quiet MANIFEST.sha256)
   (no output, exit 0)

The whole target was then run on each copy, with its paths pointed there
and the manifest named old, so that make does not write it again::

   R=build/review/handoff_copy
   make check-views HANDOFF=$R/demod HANDOFF_WORK=$R/work BUILD=$R/build \
       HANDOFF_PNR=build/pnr HANDOFF_SIGNOFF=build/signoff -o $R/demod/MANIFEST.sha256

On the changed copy it failed on the manifest alone, in 8.1 minutes::

   == manifest
   demod_func_ss.sdc: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   ...
   pin_check: PASS
   view_gds: PASS
   view_timing: PASS
   check-views failed: manifest

On the unchanged copy it ended ``check-views: all passed``, in 8.2
minutes. The timing check passes the changed constraints, since 1 fs of
input delay moves no slack that it reports.

Without ``-o``, make would not have shown the change. ``check-views``
depended on ``MANIFEST.sha256``, which depends on every view, so a view
newer than the manifest made make hash the folder again before checking
it. ``make -n`` on the changed copy, with the work stamp,
``demod_pins.def`` and the hand-off scripts named old, listed the
manifest's ``sha256sum`` before the check; on the unchanged copy it listed
the check alone. ``check-views`` no longer depends on the hand-off: it stops
when the manifest is missing and otherwise checks the folder as it stands
(``flow/handoff.mk``). Run so, without ``-o``, on the changed copy it
ended ``check-views failed: manifest`` (``demod_func_ss.sdc: FAILED``),
with pins, GDS and timing passing.

Not covered
-----------

The lane has no standalone constraints in the folder. In ``func_l1off``
the flat reference leaves lane 1's scan ports untimed too, so that mode's
comparison covers only what both runs time.
