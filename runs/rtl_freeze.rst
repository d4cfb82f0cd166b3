RTL freeze
==========

The RTL is frozen at commit 11e605b, the first commit at which the whole
sign-off of ``demod_lane`` passed on a layout rebuilt from it. Later RTL
changes need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells (um2)
     - Macros (um2)
     - Die (um)
   * - ``demod_lane``
     - 7,261 (49,789 cells placed, taps and fill aside)
     - 1,311 (three 128x64 and two 64x64 register files)
     - 119.232 x 140.400
   * - ``demod`` own logic
     - 3,657 (23,621 cells placed)
     - two lanes as blocks
     - 289.440 x 144.720

The top's outline is twice as wide as high. Every standard cell of both
levels, taps included and fill left out, with the ten macros takes 52.4% of
its core (checks/targets), against the 52% starting utilization. The lane's
outline was sized at 52% and places at 53.4% with its repair buffers.

The figures come from the sign-off runs recorded in ``runs/signoff.csv``
(lane) and the top's run of the same commit.

Release 1.1 changed the decision stage and the back end to mend the 256-QAM
blind start (runs/acquire_256.rst), with the failing acquisition sweep as its
reason.

Release 1.2 lifts the freeze for its power recovery. The measured release
1.1 (runs/power_11.rst) showed the lane's per-channel state, FIFO stores and
phase-loaded stage registers, and the hub's configuration words and FIFO
stores, clocked every cycle and written on a few percent of them. The RTL
now clocks each such bank through a gate opened by its write condition or
its reset (the banks are listed in doc/plan.rst, Clock gating for the lane and
Gated banks for the hub). Function does not change: the locked testbench, the model's
cases and the equivalence proofs of both levels pass on the gated RTL, and
no port changed.
