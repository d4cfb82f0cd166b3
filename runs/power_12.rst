Release 1.2 layouts: gated clocks, hold and insertion
=====================================================

The gated RTL (doc/plan.rst, Clock gating) went through several lane layouts before the trial sign-off.
Each row below is one layout of the lane from the clock tree on, on the same placement unless the row
says otherwise. Hold buffers are counted by their end point: a scan input (shift path), a macro input,
or any other pin.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers (scan, macro, other)
     - Setup SS, hold FF (flow)
     - Clock arrival at the registers, SS (flow)
   * - 1.1 lane, 20 ps margin
     - 2,801 (2,267, 70, 464)
     - +36.6, +14.5 ps
     - 218.5 to 235.1 ps
   * - gated, ICGx1, stitched by position, 11 ps
     - 3,173 (2,210, 0, 963)
     - +38.5, +10.0 ps
     - 242.4 to 265.3 ps
   * - gates sized by their banks
     - 2,711 (2,037, 76, 598)
     - +33.7, +8.8 ps
     - not measured
   * - sized, stitched by position, 1 ps
     - 1,921 (1,411, 36, 474)
     - +37.7, +4.4 ps
     - not measured
   * - sized, stitched by gate, 11 ps
     - 1,276 (534, 61, 681)
     - +37.5, +9.1 ps
     - not measured
   * - sized, stitched by gate, 1 ps
     - 1,131 (453, 34, 644)
     - +36.0, +0.5 ps
     - not measured
   * - as above at 11 ps, test-input buffers, new placement
     - 1,571 (605, 76, 890)
     - +34.3, +10.9 ps
     - 253.1 to 278.7 ps
   * - trial, the release's flow
     - 1,226 (489, 69, 668)
     - +33.2, +7.8 ps
     - 229.2 to 263.8 ps

Three causes moved the hold buffers. The gated banks' trees reach their flops at other times than the
free-running tree, and a chain stitched by position ran from a flop behind one gate to a neighbour behind
another thousands of times; those links took most of the shift-path buffers. Keeping the flops of one
gate together in each chain removed about three quarters of them. Sizing the gates by their banks
shortened the trees behind the large banks and saved about 460 buffers. The 11 ps margin against 20 ps
saves the rest. A margin of 1 ps saved only 145 more, so the count is set by skew, not by the margin.
Between layouts of the same flow on a new placement the count moves by about 300, so the 1,350 goal
holds with little to spare.

The first gated layouts failed sign-off's slew check on the gates' test inputs (0.40 ns at 41 pins,
limit 0.32 ns). ``test_mode`` reached the 156 gates through a few nets across the lane, and case analysis
hid their slew from repair. A fanout limit on the port and lifting the case analysis during repair
changed nothing, because the placement estimate read 0.23 ns at the driver. Splitting each such net's
gates into groups of eight behind a ``BUFx4`` of their own passed the check.

Sign-off's RTL check stopped on the gated RTL: arrays written one element per gate became memories
with several write clocks, which its reading could not map. The same arrays written as packed vectors
passed, and the mutant prover could then model the design. The same first gated lane's mutant check
read 83.3 % (25 of 30, bar 85 %); on the packed RTL the draw caught 28 of 30.

Trial sign-off
--------------

The lane and the top were laid out with the release's flow and signed off in the working build (commit
e658bce for the lane, 6603660 plus the top's lane figure for the top), before the output beat left
its gate. Both levels passed every check except ``record``, which compares with release 1.1's
figures, and ``levels`` at the top, which follows the lane's verdict::

   SIGNOFF FAIL demod_lane (not signed off): 29 passed; failed: record
   SIGNOFF FAIL demod (not signed off): 29 passed; failed: levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, 1.1
     - Lane, trial
     - Top, 1.1
     - Top, trial
   * - Power at the workload
     - 37.77 mW
     - 30.19 mW
     - 85.07 mW
     - 63.67 mW (lanes at 30.2)
   * - Flops
     - 10.27 mW
     - 5.00 mW
     - 6.04 mW
     - 1.30 mW
   * - Clock network
     - 4.31 mW
     - 2.40 mW
     - 2.63 mW
     - 1.24 mW
   * - Other logic
     - 5.52 mW
     - 5.20 mW
     - 0.80 mW
     - 0.73 mW
   * - Cell area
     - 7,455 um2
     - 6,868 um2
     - 3,657 um2
     - 2,975 um2
   * - Setup SS, hold FF
     - +42.4, +11.9 ps
     - +39.5, +10.2 ps
     - +61.3, +13.7 ps
     - +120.2, +8.5 ps

Flat timing read +40.2 ps of setup at SS and +6.2 ps of hold at FF. The project's checks found two more
faults, both mended before the release. The gate in front of the output beat was clocked 78.5 ps
before the mean of the port registers at SS (at most 50), because its enable follows
``m_axis_tready`` in the same cycle; the beat went back to the free clock. The worst-path report keyed
paths by the header's end point, which names only the lane instance for paths into a lane, and saw one
end point twice. The flattened utilization fell to 48.8 %, against 52 +- 3 %; the outline is frozen at
release 1.1's, which was sized at 52 %, and the gated design has 8 % less cell area, so that target is
not met in this release.

A register-by-register proof of the gated lane against release 1.1's lane netlist (sign-off's equiv
check with the 1.1 netlist as its synthesized netlist) did not pair the decision stage's restructured
registers (44 without a partner) and reported 2,263 differing next states, so function is held the
same by the locked bench, the equivalence of each level with its own RTL and a random comparison of the
two lane RTLs over 5.3 million cycles (no difference, run once outside the project's scripts), not by a proof against release 1.1.
