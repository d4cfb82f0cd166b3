ECO stage on the routed lane
============================

The ECO stage (``make eco-lane``) now starts from the lane that ``rtl/`` builds, rather than from the
frozen 1.0 lane. It was run on the main line of release 1.1 (commit ff5c3bf plus the reworked ECO
scripts of the following commit) with ``eco/trial/rtl.patch``, which puts a format number in bits 7:4 of
the lane's epoch status word. The start was the routed lane of the working build, whose DEF is the 1.1
lane's (sha256 c19a93e0...).

The comparison found one changed register and nothing new or removed::

   eco_patch: 1 changed ends, 0 new and 0 removed registers
   eco_patch: cells added 70, removed 31, of 51851 (0.19%), nets touched 133

The patch was placed with the unchanged cells locked, routed and extracted::

   eco: the patch with its repair takes 0.19% of the lane's 51851 cells
   eco: detailed route round 1 leaves 0 violations on 0 nets
   eco: cells added 70, removed 31, resized 0, nets rerouted 102, route violations 0
   eco: worst slack extracted (corner, max or min, ps): {SS max} 36.6 {SS min} 39.1 {FF max} 180.1 {FF min} 14.5
   eco_check_lef: 243 pins, outline 119.232 BY 140.4, as before; the files are equal

The patched netlist was proved equal to the patched RTL, the views of the three corners and the GDS were
written, and the whole stage took 2 minutes. The worst slacks are those of the routed lane, because the
changed register sits on a path with room to spare. The patched lane was not taken through sign-off, as
the trial is not part of the design.

The repair steps inside the stage now use ``repair_timing`` with OpenROAD's own options. Before, they
passed two options that only the layout tool's build knows, which keep the resizer from moving cells.
The unchanged cells are locked during the ECO in either case, and the trial's patch moved none of them.

On the release 1.2 lane
-----------------------

The same trial ran on the routed lane of the release 1.2 sign-off (the clean build of 6fcc68d), whose
status word sits behind a clock gate. The stage took 75 seconds::

   eco_patch: 1 changed ends, 0 new and 0 removed registers
   eco_patch: cells added 66, removed 30, of 44507 (0.22%), nets touched 128
   eco: detailed route round 1 leaves 0 violations on 0 nets
   eco: worst slack extracted (corner, max or min, ps): {SS max} 33.2 {SS min} 29.4 {FF max} 177.8 {FF min} 7.8
   eco_check_lef: 243 pins, outline 119.232 BY 140.4, as before; the files are equal

As before, the worst slacks are the routed lane's own, and the patched lane was not signed off.
