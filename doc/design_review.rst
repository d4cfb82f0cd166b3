Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a fault
that a case showed, the change made to the plan, and the test or run that
covers it. Rows DR-1 to DR-13 come from the first review of the plan, rows
R2-1 to R2-5 from a second one, and the rows of `Release 1.2 review`_ from
the review of the power recovery. The result column names the run that gave
it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 26 22 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-1
     - One-symbol bursts at a timing phase near 4b + 0.5: three carried
       samples cannot finish the symbol, so the lane stalls the input or
       uses wrong samples.
     - serious
     - The front end is driven by samples. Each T/2 output is computed when
       its last sample arrives, from three carried samples and the new one,
       so a burst end never leaves an output unfinished. A symbol takes three
       to five new samples and waits in a four-entry queue.
     - bench run ``bursts`` (one-symbol bursts at phases across [0, 4) and a
       rate offset, every symbol against the model); bench run
       ``saturation``
     - passed: ``bursts`` exact, ``saturation`` 62.5 Msymbol/s (sign-off bench)
   * - DR-2
     - Memories are undefined after reset, power-up and BIST; all-zero taps
       never adapt and an unwritten read makes every four-state symbol X.
     - serious
     - A 128-cycle initialization sweep writes start values out of lane
       reset and after BIST; a fresh channel uses start values in its first
       slot.
     - gate simulation from random and all-ones starts; four-state netlist
       simulation with lane 1 unknown; bench runs ``bist`` and ``lane1``
     - passed: gate simulation from three random starts and all ones on both netlists of both levels; lane 1 unknown check; ``bist`` and ``lane1``
   * - DR-3
     - The feedforward update used an error in the derotated frame, so a
       channel locked at 180 degrees diverged.
     - serious
     - The decision stage rotates the error back by its symbol's phase and
       keeps a sign pair for each frame.
     - bench run ``acquire`` (carrier at 0, 90, 180, 270 degrees and a
       50 kHz offset reach decision-directed lock); model tests
     - passed at 0, 90, 180 and 270 degrees and 50 kHz in ``acquire``; 256-QAM from any phase and at 0 and 50 kHz in ``make acquire-sweep`` and ``acquire256`` (see C-2)
   * - DR-4
     - Two symbols used one equalizer window in the same slot, and both
       memory rules still passed.
     - moderate
     - Only the equalizer stage writes the equalizer window, after its last
       read of the slot. No word may be overwritten before it is read.
     - the memory checkers of the back-end, lane and top-level unit benches
       (``demod_sram_rules``, ``demod_back_end_rules``); back-to-back bursts
       of one channel in ``saturation``
     - passed (unit benches; ``saturation``)
   * - DR-5
     - The kit's register-file models are single-port, unmasked and OR the
       data into the word.
     - moderate
     - The project's own behavioural 1R1W model with mask, under the kit's
       module names.
     - sign-off macros check; bench run ``bist`` (March C- writes and reads
       back both backgrounds)
     - passed (sign-off macros; ``bist``)
   * - DR-6
     - A lane's reset bit set in mid-traffic fills its buffer and stalls the
       shared input, so the packet that releases it never arrives.
     - serious
     - A lane that is not running has its beats accepted and dropped with a
       count.
     - bench run ``lane1`` (lane 0 reset by packet in mid-traffic, lane 1
       unaffected, drop count checked)
     - passed (``lane1``)
   * - DR-7
     - A reset asserted between edges let a beat be accepted and then lost.
     - moderate
     - Ready and valid outputs are gated by the registered synchronized
       reset; see R2-5 for the synchronous assertion.
     - bench run ``resets`` (``rst_n`` at several phases, every accepted beat
       accounted for)
     - passed (``resets``)
   * - DR-8
     - The ADC bus has no ready, so a beat right after reset release was
       lost.
     - moderate
     - The interface states the first usable ``adc_clk`` edge and the first
       usable ``tck`` edge.
     - bench run ``resets`` (first ADC beat and first TAP clock at the stated
       edge)
     - passed (``resets``)
   * - DR-9
     - The clamp enable was timed in no mode.
     - moderate
     - ``func`` leaves the clamp enable live; only ``func_l1off`` holds it.
       ``l1_iso`` resets to 1.
     - ``make report-clamp-paths``: paths from ``l1_iso`` and the lane 1
       reset term to the 80 clamp enables and on to the 161 always-on
       flops, in ``func`` and ``func_l1off``; bench run ``lane1``
       (``l1_iso`` switched while lane 1 delivers symbols)
     - passed: ``func`` setup +113.8 ps at SS, hold +69.1 ps at FF, every
       enable and flop timed; in ``func_l1off`` the enables are held at 0
       and the paths are untimed (runs/clean_signoff.rst); ``lane1`` passed
   * - DR-10
     - The top's 1.6% share of the IR drop could not be met by the mesh.
     - serious
     - Limit shared as 0.5% lane and 1.9% top; densest legal mesh; pads of
       about 25 um fed over their whole footprint; gated macro clocks; an
       early grid run at the real bumps.
     - sign-off ir at both levels; early grid run in runs/
     - passed: lane 0.31%, top 0.99% on VDD and 0.80% on VDD_L1 at the workload's power
   * - DR-11
     - M8 straps of several micrometres break the technology LEF.
     - moderate
     - M8 straps at 2.0 um, several per net, with 1.0 um spacing; wider M9.
     - sign-off routing and drc at the top
     - passed (top routing and drc)
   * - DR-12
     - The macros' Liberty power differs from the requirement's 4 mW and
       2 mW.
     - moderate
     - Port clocks gated by their enables; ``[power] macro_mw`` raises any
       macro analysed below the requirement's figure.
     - IR record lists each macro's analysed power
     - passed: each macro raised to 4 mW or 2 mW by ``macro_mw``
   * - DR-13
     - The cell budget compared a synthesis count with an as-placed
       requirement.
     - moderate
     - As-placed estimates with repair counted; past decisions moved into the
       spare words of T1 and T2.
     - first synthesis and placement counts by unit in runs/
     - recorded: plan, Size; tools/synthesis_runs.rst

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 26 22 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R2-1
     - Each lane draws about 35 mW in 81 x 97 um (4.45 W/mm2), not the
       3.5 W/mm2 of the mesh estimate, so the scaled drop is 2.1% to 2.7%
       against the top's 1.9% share.
     - serious
     - The grid is solved at the real bumps with the design's own power
       before the outline is frozen, and the bump rails, strap shares and
       lane power follow from that solve.
     - early grid run of the placed top in runs/; sign-off ir at both
       levels
     - passed: 1.30% on VDD and 1.11% on VDD_L1 at workload power, 1.63% and 1.39% at 1.25 times
   * - R2-2
     - The step from a Gardner update took effect at a time set by sample
       arrival, so the same samples could give different symbols.
     - serious
     - The step used by symbol k's outputs is the one computed from symbol
       k - 2, and the front end holds samples until it exists; the AGC gain
       of sample m is the one after sample m - 2. Results depend on sample
       order only.
     - model test of timing independence; bench runs ``bursts`` and
       ``workload`` with paced and bursty input against the same model
     - passed (model test; ``bursts``, ``workload``)
   * - R2-3
     - A restart in mid-burst let the old run's symbol in the decision stage
       write carrier state after the fresh start.
     - serious
     - Each channel has an epoch in its control register. Every sample,
       queue entry and symbol carries it, and an item whose epoch is stale
       is discarded without writing state.
     - bench run ``config`` (restart in mid-burst: output is a prefix of the
       old stream followed by the fresh stream)
     - passed after a fix: a restart in the cycle an old symbol left the timing loop let its step into the fresh channel; ``config`` now restarts with gaps of 5, 6 and 16 cycles
   * - R2-4
     - BIST on a running lane left it working with destroyed taps.
     - serious
     - A lane in BIST is not running, and after BIST its datapath resets and
       the initialization sweep runs, so every channel starts afresh.
     - bench run ``bist`` (traffic after BIST acquires afresh)
     - passed (``bist``)
   * - R2-5
     - An asynchronously asserted reset reaches ``s_axis_tready`` in
       mid-cycle, inside the source's input budget.
     - moderate
     - Reset assertion and release are both synchronized by two flops
       without asynchronous clear, and ready and valid are gated by the
       registered result, so they change only at clock edges.
     - bench run ``resets``; sign-off crossings (reset inputs as
       synchronizers)
     - passed (``resets``; sign-off crossings)

Changes after the first RTL
---------------------------

The first RTL, model runs and synthesis showed the faults below in the plan
itself. Each change was worked through the same way before it went into the
specification.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 26 22 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - C-1
     - The first synthesis holds 7,580 flops a lane against the plan's
       2,900, so six chains a lane would hold 1,264 flops each, past the
       500-flop limit.
     - moderate
     - 16 chains a lane, ten ``core_clk`` chains and one ``adc_clk`` chain
       in the hub, 43 scan ports at the top.
     - floorplan check of chain counts and lengths; scan shift simulation
       through every chain
     - passed: 16 chains of at most 474 flops in the lane, 11 in the hub (floorplan check, scan shift)
   * - C-2
     - Before carrier lock a 256-QAM corner at 480 rotated by 10 degrees
       has a component of 556, past the 10-bit soft range, so the corners
       clip and blind start pulls in only near multiples of 90 degrees.
     - serious
     - The level unit is halved where needed so that the largest magnitude
       stays near 75% of the range at any rotation. Release 1.1 mends the
       three causes of the misses that remained. (1) Without offset, the
       acquisition state's eye stays closed by the echoes that only the
       feedback filter cancels, which stays at zero until lock: a 0.05
       echo three symbols late leaves 11 to 13 LSB of error a rail
       against a decision half-width of 16, and 30 to 40% of decisions
       wrong. The 16-symbol average then dips below ``lock_thr`` by
       chance, and at that error rate the decision-directed detector has
       no restoring force, so the phase wanders by up to 8 degrees and
       the channel stays in a false lock for good. The fix counts symbols
       that fail the lock test in the decision-directed state and starts
       the channel again when they prevail. (2) At 50 kHz the carrier
       turns 2.6 degrees a symbol, and ``corner_thr`` 0x15E0 passes 3 of
       the 64 points of a quadrant, one hit in 21 symbols, so the phase
       moves about 55 degrees between hits, past the detector's 45, and
       ``fc`` walks at random (-265 to +89 after 6,000 symbols, against
       471). Once ``fc`` is near 471 the loop follows 2.6 degrees a symbol
       (every locked start holds 469 to 474). The fix measures the move of
       the corner between hits at most 8 symbols apart and adds it to
       ``fc``. (3) The threshold itself is not the cause. With the fix,
       0x12C0 (points up to 14 degrees off the diagonal join) also locks
       all 108 starts in similar times, and 0x1900 (half the hits) slows
       the 50 kHz starts to a median near 9,000 symbols and misses one,
       so the table keeps 0x15E0.
     - ``make acquire-sweep`` (36 phases at 0, +50 and -50 kHz); model
       tests of the frequency step and the lost-lock start; bench run
       ``acquire256``
     - passed: 108 of 108 starts lock within 24,000 symbols (1.0 model: 78
       of 108); ``acquire256`` matches the model on the 1.1 RTL and fails
       on the 1.0 RTL
   * - C-3
     - Updates that shift with a floor add half an LSB every symbol, so the
       taps and the timing term walk away.
     - serious
     - Every gain, timing, tap and carrier update rounds.
     - model tests; bench run ``acquire``
     - passed (model tests)
   * - C-4
     - With ``mu_dfe`` at 12 the rounded feedback step is always zero, so
       the feedback taps never adapt.
     - serious
     - ``mu_dfe`` at most log2(2U), the largest value that does not drift on
       the rounding half.
     - model test that the feedback taps move in ``acquire``
     - passed (model test that the feedback taps move)
   * - C-5
     - The ``LANE_CTRL`` reset value set ``l0_rst``, which contradicts lane
       0 running out of reset.
     - moderate
     - Reset value 0x009.
     - bench run ``config``; hub unit bench
     - passed (``config``; hub unit bench)
   * - C-6
     - The hub reloads a lane's configuration word every cycle from the
       channel in the lane's request register, so a request register that
       followed the next sample's channel changed an answer still in use.
     - moderate
     - The lane's request registers load only with a request.
     - bench runs ``acquire`` and ``bursts``
     - passed (``acquire``, ``bursts``)
   * - C-7
     - A restart written two cycles or less after a channel's last sample
       beat reaches the lane before that sample reads its configuration,
       so the sample takes the new epoch, and no rule said so.
     - moderate
     - A sample counts in the epoch of the configuration word that the
       lane reads for it (doc/interface.rst, Where requests meet). The RTL
       already behaved so and was not changed.
     - model cases ``restart_late1`` and ``restart_late2``; bench run
       ``config`` with restarts at gaps of 0, 1 and 2 cycles
     - passed (``config``, model test)

Release 1.2 review
------------------

Release 1.2 gates the clocks of rarely written banks at both levels. Rows
DR-14 to DR-17 were raised on the release plan before the change. Rows R3-1
to R3-11 come from a review of the changed sections of this plan (`Clock
gating`, the hub's `Gated banks`, `Power`, the scan chain order and the
clock tree's insertion and hold margin) against the requirements, by a
reviewer who had no part in the change. Results name the run that gave
them: the trial is the whole sign-off of the gated design before the
release (runs/power_12.rst), and the release run is the clean sign-off of
release 1.2 (runs/clean_signoff_12.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 26 22 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-14
     - The lane's power target rested on about 3,500 per-channel flops at
       a duty of 1/128 and on savings in the enable multiplexers. Gating
       the per-channel state alone leaves the lane at 33.0 to 33.3 mW.
     - serious
     - Measured first (runs/power_11.rst): 3,120 per-channel flops at
       3.56 mW, written 1/155 and 1/39 of cycles, and 585 store flops.
       Every bank written less often than every cycle is gated, 146 gates
       in the lane and 237 in the hub.
     - sign-off power at both levels against the goals (lane at most
       33.0 mW, top at most 75.0 mW)
     - passed: lane 30.19 mW, top 63.62 mW (release run)
   * - DR-15
     - A bank gated by its write enable alone never sees its synchronous
       reset, so it stays unknown after reset and after lane 1's power-up.
     - serious
     - Each gate's enable is the write condition or the bank's reset, and
       the reset stays in the D logic. Banks without reset values (stage
       registers, FIFO, token and pair entries, sums) open on a write
       only, as before.
     - four-state netlist runs after reset and after lane 1 power-up;
       bench runs ``resets`` and ``lane1``
     - passed: four-state runs, ``resets`` and ``lane1`` (release run)
   * - DR-16
     - An enable taken from a register cannot serve writes decided in
       their own cycle (``phase[3] && keep``).
     - moderate
     - The enable is combinational and timed to the gate's own clock
       arrival, which the tree builder puts up to 140 ps before the
       registers.
     - setup at SS in ``func`` and ``shift`` (the gate enables are timed
       like any register input)
     - passed: setup +39.5 ps (lane) and +94.0 ps (top) at SS in every mode (release run)
   * - DR-17
     - The 20 ps hold margin rested on a 4 to 6 ps flat-versus-lane gap
       that the runs do not show, and the one flat failure came from the
       lane's insertion moving by 20 ps.
     - moderate
     - The lane's insertion is an interface range checked on every lane
       layout, and hold is repaired at 11 ps.
     - ``make check-lane-clock`` (seen failing on the 1.1 lane and on a
       gated lane laid out before the test-input buffers); flat timing
       hold at FF in every mode; hold buffer count
     - passed: range check on the release lane, failing on both outside layouts; flat hold +8.7 ps at FF; 1,226 hold buffers (release run)
   * - R3-1
     - The top counted each lane at 37.8 mW, so the top's power could not
       fall under 75.0 mW whatever the hub drew.
     - serious
     - The top counts each lane at the lane's own sign-off figure
       rounded up (30.2 mW); ``check-lane-power`` stops the top's run if
       the lane draws more.
     - top sign-off power and goals; ``check-lane-power``
     - passed: top 63.62 mW; the lane draws 30.190 mW against 30.2 (release run)
   * - R3-2
     - The gated lane's tree reaches its registers 20 to 30 ps later than
       the 1.1 lane, outside the first insertion range, and the plan did
       not say how the gates sit in the tree.
     - serious
     - `Clock tree and routing` describes the gated tree, the sizing of
       the gates and the earlier arrival at each gate. The range is taken
       from the gated lane with 5 to 8 ps to spare.
     - ``make check-lane-clock`` on the release lane
     - passed: 228.0 to 262.1 ps at SS, 139.1 to 163.3 ps at FF (release run)
   * - R3-3
     - ``test_mode`` drives the test inputs of 156 gates in the lane and
       238 in the hub under case analysis, and sign-off read 0.40 ns of
       slew at 41 of them.
     - serious
     - The gates' test inputs are split into local groups of eight behind
       a buffer each after placement.
     - sign-off electrical at both levels
     - passed at both levels (release run); failed on the first gated lane
   * - R3-4
     - An insertion range wider than the top's hold margin lets a lane
       change by more than the boundary paths can take while the top keeps
       its tree.
     - moderate
     - The top's tree, repair and flat timing follow every change of the
       lane's views (a make dependency), and the range is the release
       lane's spread with 5 to 8 ps to spare.
     - flat timing hold at FF in every mode
     - passed: +8.7 ps in ``func``, ``func_l1off`` and ``shift`` (release run)
   * - R3-5
     - The bench does not reach every gate's enable. A mutant that drops
       the restart term of one channel's interpolator gate survived, and
       the equivalence proofs compare the 1.2 RTL only with its own
       netlist.
     - moderate
     - The locked bench cannot be extended in this release, so the
       survivors are listed (tb/README.rst). A register-by-register proof
       of the 1.2 netlist against the 1.1 netlist was tried and does not
       pair the decision stage's restructured registers.
     - mutants at both levels; equivalence of the 1.2 lane against the
       1.1 lane's netlist
     - open: survivors listed; the proof against 1.1 was not achieved (2,263 next states unpaired or different)
   * - R3-6
     - Some port registers now sit behind gates (the output beat, the
       lane's status word, the hub's sample registers), and a gate's
       delay could move them away from the mean arrival that the port
       budgets count from.
     - moderate
     - The tree balances them with the other registers; the port register
       skew is measured.
     - targets check of the clock at the port registers, func at SS and
       FF
     - passed after the output beat left its gate: port registers within 16.7 ps of the mean at SS; the gate was 78.5 ps early in the trial
   * - R3-7
     - The text spent the constraints' 10 ps of hold uncertainty on the
       flow's wire drift.
     - minor
     - The text separates the uncertainty from the 11 ps repair margin.
     - flat timing hold at FF
     - corrected in `Clock tree and routing`
   * - R3-8
     - The enable budget of about 730 ps ignored the launching register's
       clock-to-output and the gate's early arrival.
     - minor
     - About 680 ps is stated.
     - setup at SS
     - corrected
   * - R3-9
     - The first range text claimed 10 ps to spare on each side, while FF
       left 6.5 and 7.3 ps.
     - minor
     - The ranges and the text were taken again from the gated lane.
     - none
     - corrected
   * - R3-10
     - The lane's gate table did not say which banks open on reset.
     - minor
     - `Clock gating` lists the banks with reset values.
     - four-state runs after reset and after lane 1 power-up
     - corrected
   * - R3-11
     - The power budget gave no measured figures, and leakage is no longer
       under 2 % of a gated lane.
     - minor
     - `Power` gives the release's sign-off figures and the leakage share.
     - sign-off power at both levels
     - corrected

Release 1.3 review
------------------

Release 1.3 gives the slice the outline that 52 % flattened utilization
gives at release 1.2's placed areas. Rows DR-18 and DR-19 were raised on
the release plan before the change. Results name the run that gave them:
the placement record is runs/placement_13.rst, and the release run is the
clean sign-off of release 1.3 (runs/clean_signoff_13.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 26 22 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-18
     - The chosen outline (H = 136.08 um, each level near 53 %) did not
       follow from the plan's own Outline rule, which sized each level at
       52 % with every width rounded up and so lands on H = 138.24 um,
       40,647 um2 and 50.4 % flattened, missing the 39,500 um2 goal.
     - serious
     - The rule is the 2:1 rectangle whose flattened utilization is
       nearest 52 %, with no level above 54 % of its own core, tap cells
       counted (`Outline`). The floorplan script and the floorplan check
       follow it.
     - the floorplan check at the new outline, and on settings that put
       the lane at 56.3 % or allow a level at 56 %; the utilization check
       of the release run
     - passed: placed lane 51.9 %, flattened 51.3 % and hub 49.8 %
       (runs/placement_13.rst), both bad settings files failing;
       flattened utilization 52.1 % (release run)
   * - DR-19
     - The hold buffer goal had no way back on a new placement: the 1.2
       flow gave 1,226 on one placement and 1,571 on another against
       1,350, and 1.3 places the lane anew.
     - serious
     - The goal stays. The plan names its lever (skew between flops
       behind different gates and between a gate's bank and the free
       tree), and ``make report-hold-buffers`` counts the buffers by end
       point kind, by the gate that clocks the end point and by launching
       and capturing clock, so that a count over the goal is answered at
       its cause.
     - hold buffers of the release lane by end point kind and by gate,
       against 1,350
     - passed: 1,319 (scan links 584, register data 409, macro inputs
       324, gate enables 2; 699 behind 102 gates) in the release run

Release 1.4 review
------------------

Release 1.4 puts spare islands into both levels' base layers at release
1.3's outline and adds a metal-only ECO stage. Rows DR-20 to DR-24 were
raised on the release plan before the change. Results name the run that
gave them: the island record is runs/spares_14.rst, the ECO trials are
runs/eco_metal_trial.rst, and the release run is the clean sign-off of
release 1.4 (runs/clean_signoff_14.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 26 22 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-20
     - The hub had no room for its spares under the 54 % per-level rule:
       sized at 53.9 % of its 5,643.5 um2 strip, it had 6.4 um2 left for
       islands of about 19 um2.
     - serious
     - The floorplan check holds each level's logic to 54 % and its
       spares to at most 0.5 % of its core on top, because spares add no
       routing beyond tie stubs and scan links. Spares count in the
       flattened 52 +- 3 %. Reach is 20 um, with the hub's islands in two
       columns at a quarter and three quarters of its width.
     - the floorplan check at the release layout, and on a settings file
       whose spares exceed 0.5 %
     - passed: lane logic 51.8 % with spares 0.35 %, hub logic 50.2 %
       with spares 0.32 % (placed), flattened 52.4 % (release run); nine
       rows of lane islands (0.52 %) fail
   * - DR-21
     - Spare flops with a tied clock or scan enable break the scan
       stages: the stitching stage stops on a clock group outside the
       chains, and a tied scan enable loads the data input in shift.
     - serious
     - Spare flops are stitched like any other flop of their domain:
       clock on the root of the free tree, scan enable on ``scan_en``,
       data tied low. An ECO rewires only the data input.
     - the scan shift check through every chain with the spares in the
       flop totals
     - passed: all 43 chains of the slice shifted through with 20,923
       flops, 84 more than release 1.3's, the 36 spare flops of each
       lane copy and the hub's 12 (release run)
   * - DR-22
     - The lane trial could never reach SIGNOFF PASS, because the locked
       bench expects the old epoch word.
     - serious
     - The stage takes an RTL patch with its bench patch, both applied to
       copies in the build folder; the ECO configuration runs the patched
       bench and tb/ stays the locked bench.
     - SIGNOFF PASS of the lane trial's ECO configuration
     - passed: ``demod_lane_eco_status_format`` SIGNOFF PASS on the
       release lane with the patched bench, 15 of 15 bench runs and the
       restart bench in coverage; tb/ unchanged (lock passed)
   * - DR-23
     - A whole-cone netlist difference needs more spares than lie within
       reach: the cell-adding stage added 66 cells and removed 30 for the
       one-bit trial on the 1.2 lane.
     - serious
     - Base nets proved equal to a net of the patched netlist are kept,
       only the rest is synthesized to the island's functions and mapped,
       the island mix is checked against both trials, and the stage stops
       naming the spare kind it lacks.
     - both trial ECOs, with spares used and nets rerouted in their
       records
     - passed for two of three: the status format took 2 NAND2, 2 NOR2
       and 1 INV with 13 nets rerouted, the hub flag 4 NAND2, 2 NOR2, 3
       INV and a spare flop with 28; the lane flag mapped onto 11 spares
       but fails equiv (undecided multipliers), listed open; a 5 um reach
       stopped the stage naming kind and count
   * - DR-24
     - The ECO's routing layers and the frozen layer list were wrong: a
       lane ECO on M6 or M7 collides with the top's ADC bus, and
       ``layers`` names what must not change.
     - serious
     - Nets are rerouted on M2 to M5 in the lane and M2 to M7 in the hub;
       ``layers`` names M6 to M9 (with their vias) in the lane and M8 and
       M9 at the top.
     - the trial ECOs' sign-off with those tables, and the top's routing
       and design rule checks with the ECO lane's abstract
     - passed: frozen layers V5 to M9 (lane) and V7 to M9 (top) 0
       changes in both trials; the ECO lane's abstract equals the base
       lane's, so the release top's routing and DRC stand; flat timing
       with the ECO lane +39.4 and +1.9 ps

Release 1.5 review
------------------

Release 1.5 takes the lost-lock fix through an ECO on release 1.4's lane.
Rows DR-25 to DR-29 were raised on the release plan before the change.
The bench results come from the simulator's Verilator build of the patched
bench (eco/lost_lock/README.rst), the spare budget and the attempts from the
ECO stages on the release lane (runs/eco_lost_lock.rst), and the release
figures from the clean sign-off of release 1.5 (runs/clean_signoff_15.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 26 22 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-25
     - The symbol delivered at a lost lock took its value from the start
       that follows it: in mid-burst the next symbol's fresh start writes
       the start values in cycle 19 of ``n + 1``, before ``n + 1`` reads
       phase and ``d(n)`` in cycle 20.
     - serious
     - The interface states ``n + 1``'s value as the slicer input from the
       state that ``n`` left. The decision stage takes the carrier lookup
       and first feedback tap in cycle 19, before the start writes, and
       raises the valid of ``n + 1``, which still writes no state.
     - the ``lost_lock`` run (lost locks in mid-burst, at burst ends and
       split over two bursts on channels 0, 7, 8 and 15, every symbol
       compared), and the patch that only raises the valid
     - passed on the patched RTL; the valid-only patch fails every
       mid-burst and split lost lock (``channel 7 symbol 513: got 16c3f,
       expected 0cc62``) and passes at the read point and burst end
   * - DR-26
     - Eight flag flops did not fit the islands within the stage's reach,
       and the fallback changes the base layers.
     - serious
     - The spare budget was taken from the stage's residual and map steps
       before the patch was final, at 40 and 60 um, and the flag's set was
       moved a cycle behind one pending register when the commit cycle's
       mark proved too late. After three attempts with spares the fix went
       through the ECO stage on every layer, with ports, pins, pin order
       and outline held to release 1.4's.
     - the map logs at 40 and 60 um, the three routed attempts, and the
       release lane's sign-off with its frozen table
     - missed in metal: at 40 um the map stops short of flops, NAND2,
       NOR2 and inverters; at 60 um setup at SS misses by 621, 443 and 466
       ps; on every layer +33.6 ps setup and +10.6 ps hold at the stage,
       304 cells added and 16 removed, abstract equal to release 1.4's
   * - DR-27
     - Putting the fix in ``rtl/`` broke the ECO rule and the stage's
       inputs.
     - serious
     - ``rtl/``, ``tb/``, ``tests/`` and ``model/`` stay release 1.4's; the
       RTL, model, bench and cases are patches in ``eco/lost_lock`` that
       make applies to a copy, and ``make signoff`` builds the base from
       the unchanged sources and holds both DEF files to release 1.4's
       hashes before the change.
     - ``make eco-patch-check`` (the patches apply to release 1.4's files,
       which the tree still holds) and the hash step of the release run
     - passed: every patch applies to release 1.4; both DEF files equal
       release 1.4's in the release run
   * - DR-28
     - A flag cleared only by a restart hid every lost lock after the
       first.
     - serious
     - The flag is also cleared by the ``CH_STATE`` read that returns it
       set, decoded in the lane; a lost lock in the cycle of that read
       leaves it set, as "Where requests meet" states.
     - the ``lost_lock_flag`` run (two lost locks, reads before, between
       and after them) and the ``lost_lock_read`` run (a read in the cycle
       of a lost lock, with the flag clear and set)
     - passed: the reads give 0, 1, 0, 1, and two reads met a lost lock in
       its cycle
   * - DR-29
     - The 1.4 RTL could not fail only the new runs, because the 256-QAM
       acquisition case holds lost locks.
     - moderate
     - The expected failures are the new runs and every case whose model
       trace holds a lost lock, which the case generator lists; no case
       loses its stimulus.
     - the patched bench and cases on the 1.4 RTL, and on the patched RTL
     - passed: on the 1.4 RTL exactly ``acquire256`` and the four new
       runs fail (the generator lists ``acquire256 lost_lock``); every run
       passes on the patched RTL
