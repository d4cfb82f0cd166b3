Hand-off views for release 1.6: s_axis_tvalid setup
===================================================

``make handoff check-views`` was run on the signed-off layouts and sign-off
outputs of commit 4aeb600, in a clone of its own. The first run failed on one
port in every mode at SS::

   func       SS     setup  input        274    -17.8      3.4  s_axis_tvalid (256.8 flat, 239.0 model)
   FAIL func SS s_axis_tvalid setup: model 239.0 ps against flat 256.8 ps
   FAIL func_l1off SS s_axis_tvalid setup: model 239.0 ps against flat 256.8 ps
   FAIL shift SS s_axis_tvalid setup: model 9239.0 ps against flat 9256.8 ps
   view_timing: FAIL

Cause
-----

The worst setup path of ``s_axis_tvalid`` is the same in the flat run and in
the model session, and stage by stage the two timers agree on it (func, SS,
flat run)::

   1    0.70   15.14    1.49  824.56 v s_axis_tvalid (in)
   1    6.95   32.96   51.85  876.41 v port_buf2615/Y (BUFx4_ASAP7_75t_R)
   2    1.44   37.01   28.67  908.79 ^ u_input_hub._4201_/Y (NAND2x1_ASAP7_75t_R)
   2    1.62   22.80   44.73  953.64 ^ u_input_hub._4207_/Y (MAJx2_ASAP7_75t_R)
   1    0.57   14.04   31.83  985.57 ^ u_input_hub.ready$_SDFF_PP0_/D ...
                               256.81   slack (MET)

In the model the whole path is the setup arc::

   1    0.70   15.17    1.41  824.48 v s_axis_tvalid (in)
                         75.35 1063.46   library setup time
                                238.98   slack (MET)

Read at ideal edges, the raw model's arcs for ``s_axis_tvalid`` were
-88.48 ps (rise) and -71.48 ps (fall). The model session's own worst paths
give -108.28 and -90.35 ps. Every other input of the block matched its path
to 0.01 ps. The difference stayed when the endpoints ``ready``,
``spare_valid`` and ``head_valid`` were taken away in turn, and it vanished
once the A to Y arc of ``u_input_hub._4201_`` was disabled. Pin A of that
NAND2 is on the ``s_axis_tready`` output net, behind its port buffer
``port_buf2613``. The model writer times the input checks with each output
at its model pin's max_capacitance (184.32 fF for ``s_axis_tready``). The
slow edge on that net sets the NAND2's output slew, and the gates after it
run later. Timed with ``s_axis_tready`` at 160 fF, the path reads -89.92 and
-72.85 ps. The constraints load every output with 2 fF, as the flat check
and the SoC integration do.

The model was therefore pessimistic at the constraints' load. The flat
timing was right, and ``set_joint_inputs`` played no part: the arcs were the
same with either setting.

Fix
---

``flow/handoff_model.tcl`` now times the worst path from each edge of every
data input twice after the model is written. The first run uses the
constraints' output loads and the second puts every output at the
max_capacitance of its model pin. The slack lost goes into the paths table
(``loaded_rise``, ``loaded_fall``), and ``flow/input_arcs.py`` takes it off
the setup and hold tables. Only ``s_axis_tvalid`` moved: 20.6 and 19.6 ps
for setup at SS, 11.7 and 10.4 at TT, 6.5 and 5.1 at FF, and 0.2 ps or less
for hold.

Results
-------

.. list-table:: s_axis_tvalid setup, model minus flat slack (ps), every mode
   :header-rows: 1

   * - Corner
     - Before
     - After
   * - SS
     - -17.8
     - +1.8
   * - TT
     - -9.2
     - +1.2
   * - FF
     - -3.9
     - +1.3

After the fix the largest differences were +3.6 ps (``tck`` setup in shift
at FF) and -2.1 ps (``m_axis_tvalid`` setup at SS). Every other port, mode
and corner read the same as before, and the run ended
``check-views: all passed``.

Not checked
-----------

No sign-off ran again, and the layouts were not touched. The fix assumes
that the model writer uses each output's max_capacitance for every input
check. This was shown only for ``s_axis_tvalid`` at SS in func, where the
corrected arc matched the path within 0.8 ps. The netlist of release 1.5
was not examined, so it is not known why the NAND2 now reads the port net
behind its buffer. The SoC's own output loads were not tried either.
