Integration
===========

``demod`` is delivered as one hard macro in ASAP7. It holds two copies of
the hardened lane ``demod_lane`` and the hub between them. ``u_lane0``
serves channels 0 to 7 on ``VDD``, and ``u_lane1`` serves channels 8 to 15
on ``VDD_L1``, which the SoC switches. The hub stays on ``VDD`` and holds
the stream interfaces, the registers, the clamps and clock gate of lane 1,
the test access port and the 192-bit ADC pass-through. Ports, registers
and packets are specified in doc/interface.rst.

A channel that loses lock still delivers one soft symbol for every symbol
it is given, so the FEC decoder's count of the channel's symbols holds. The
symbol after the one that loses lock carries the slicer input computed from
the state that its predecessor left, and the channel then starts again.
``CH_STATE`` bit 16 is a sticky lost-lock flag per channel. It is set at
each lost lock and cleared by the ``CH_STATE`` read that returns it set, by
the channel's restart and by a reset of the lane, and a lost lock in the
cycle of that read leaves it set. Firmware that polls ``CH_STATE``
therefore sees every lost lock, also one that falls between two reads.
``CH_SYMBOLS`` does not count the symbol delivered after a lost lock.

Figures
-------

Unless a table says otherwise, figures come from the clean sign-off of
release 1.7 at commit 1098fdd (runs/clean_signoff_17.rst): one ``make
signoff SIGNOFF_FLAGS=--record`` on a fresh clone, recorded in the rows of
runs/runs.rst and in runs/signoff.csv. That run laid out both levels from
the sources with the outline, pins, pin order and bumps given below, and
the hand-off views were made from its outputs.

The slice draws 64.17 mW at the peak workload, which Supplies and bumps
splits by net. Flat timing of both netlists with the parasitics of both
levels reads +42.8 ps of setup at SS and +8.9 ps of hold at FF.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 280.800 x 140.400 um (39,424 um2), origin at the lower left
   * - Core
     - 2.160 um inside the die on every side
   * - ``u_lane0``
     - at 2.160, 2.160, R0, 117.504 x 136.080 um
   * - ``u_lane1``
     - at 161.136, 2.160, MY, 117.504 x 136.080 um
   * - Hub
     - x from 119.664 to 161.136 um (41.472 um)
   * - ``PD_L1`` region
     - 161.136, 2.160 to 278.640, 138.240 (the outline of ``u_lane1``)
   * - Signal routing
     - M7 and below
   * - Supply
     - M8 and M9 carry ``VDD``, ``VDD_L1`` and ``VSS`` only

Pins sit on the die edge. The north and south pins lie over the hub, at
least 1 um in from its edges. The ADC bus enters on the west edge and
leaves on the east edge, so it crosses both lanes on M6. Each edge's pins
are spread evenly in the order below, from the west end of the north and
south edges and from the south end of the west and east edges. The hand-off's
``pins.csv`` gives every pin's location.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Pins, span (um)
   * - north
     - M5
     - ``s_axis_*``, ``core_clk``, ``rst_n``, ``adc_clk``, ``adc_rst_n``,
       ``tck``, ``tms``, ``tdi``, ``trst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``
     - 85, x 120.876 to 159.900
   * - south
     - M5
     - ``m_axis_*``, ``tdo``, ``scan_out``
     - 72, x 120.924 to 159.852
   * - west
     - M6
     - ``adc_in_*``
     - 193, y 2.512 to 137.872
   * - east
     - M6
     - ``adc_out_*``
     - 193, y 2.512 to 137.872

Hand-off views
--------------

``make handoff`` writes one folder with the views below. The file names,
the corners and modes that were written, and the commit they come from are
in the notes of that folder.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - The routed top with each lane's own layout merged in. The ten
       register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``)
       are empty cells, because the platform gives them no layout.
   * - LEF abstract
     - Outline, signal pins as above, and ``VDD``, ``VDD_L1`` and ``VSS``
       as M9 pins over the eight bump pads.
   * - Liberty
     - Timing models at SS, TT and FF in ``func``, and in ``func_l1off``
       and ``shift`` where the notes list them.
   * - Netlists and SPEF
     - Final netlists of ``demod`` and ``demod_lane``, and the extracted
       parasitics of both levels.
   * - SDC
     - The constraints of each mode at each corner as standalone files,
       which name ports only and need no script of the project. The port
       budgets count from the mean clock arrival at the port registers,
       which differs by corner, so each corner has its own file.
   * - UPF
     - ``power/demod.upf``.
   * - Pin order
     - ``pins.csv``, the table that the top's pin placement read: name,
       edge, layer, order on the edge and location of every signal pin.
   * - Manifest
     - SHA-256 of every file in the folder.

Each Liberty model is written in a timing session that loads one corner
only, because a session with several corners gives every model the slow
clock-to-output. The session reads the top's final netlist, the lane's own
Liberty views at that corner and the top's SPEF, with the mode's
constraints less ``set_driving_cell``. The SoC's timer therefore adds the
real driver of every input once. Paths inside a lane are timed through its
view.

Each input pin carries the capacitance of its whole port net, and the arcs
behind it are timed through the net's wire. The SoC's timer puts its driver
on that capacitance as one lump, which is slower than the same driver on
the routed net, and then counts the wire again inside the arc. The setup
and hold arcs of every data input are therefore shifted by that excess,
which is taken for the constraints' driving cell (``BUFx4_ASAP7_75t_R``).
It comes out of the setup arcs and goes into the hold arcs. It is largest
at the ADC inputs, whose wires cross lane 0 from the west edge, and small
at the AXI inputs, whose port buffers sit at the pin. With a driver of
another strength the excess differs, by an amount that no run has
measured. The bounds of the asynchronous inputs are shortened by the
capture clock latency behind the clock port's driver, which the model folds
into its setup arcs.

The model writer times every input check with each output at the
max_capacitance of its model pin. The arcs are therefore also given back
the slack that each input's worst path loses at those loads against the
constraints' 2 fF. Only the setup arcs of ``s_axis_tvalid`` change, by
21.2 and 20.0 ps at SS, because its worst path passes a gate on the
``s_axis_tready`` output net (runs/handoff_views_16.rst gives the cause).

``make check-views`` times each model in a wrapper with its constraints and
compares every port's worst slack with the top's own timing at SS, TT and
FF. A model may read at most 10 ps more and 10 ps less slack than the top.
The delivered models read between 2.8 ps less (``scan_out[17]`` setup in
``func`` at SS) and 5.4 ps more (``adc_rst_n`` setup at FF) in every mode
and corner (runs/clean_signoff_17.rst). The most optimistic ports are the
asynchronous inputs, whose model latency holds the clock port's wire.

Supplies and bumps
------------------

Both supplies are 0.7 V. ``VDD`` feeds the hub and ``u_lane0``,
``VDD_L1`` feeds ``u_lane1`` alone, and ``VSS`` is common. The block needs
no level shifter and holds no power switch. ``VDD_L1`` is switched off the
block, and ``VDD`` must stay on whenever the block is used.

Eight bumps with 25 um square pads stand in two rows of four at a 50 um
pitch. The array is centred on the die in y and moved 8.236 um east of
the die centre, so that both ``VDD_L1`` pads lie wholly over lane 1.
Locations are pad centres in the die's frame, from the floorplan of the
signed-off layout.

.. list-table::
   :header-rows: 1

   * - Row
     - Column
     - Net
     - Centre x, y (um)
     - Pad x range (um)
     - Over
   * - south
     - 1
     - ``VSS``
     - 73.636, 45.200
     - 61.136 to 86.136
     - lane 0
   * - south
     - 2
     - ``VDD``
     - 123.636, 45.200
     - 111.136 to 136.136
     - lane 0 and hub
   * - south
     - 3
     - ``VSS``
     - 173.636, 45.200
     - 161.136 to 186.136
     - lane 1
   * - south
     - 4
     - ``VDD_L1``
     - 223.636, 45.200
     - 211.136 to 236.136
     - lane 1
   * - north
     - 1
     - ``VDD``
     - 73.636, 95.200
     - 61.136 to 86.136
     - lane 0
   * - north
     - 2
     - ``VSS``
     - 123.636, 95.200
     - 111.136 to 136.136
     - lane 0 and hub
   * - north
     - 3
     - ``VDD_L1``
     - 173.636, 95.200
     - 161.136 to 186.136
     - lane 1
   * - north
     - 4
     - ``VSS``
     - 223.636, 95.200
     - 211.136 to 236.136
     - lane 1

The south pads span y 32.700 to 57.700 um and the north pads y 82.700 to
107.700 um. Sign-off feeds each net at points 2.5 um apart on its own M9
straps over its pads (60 points on ``VDD``, 50 on ``VDD_L1``, 120 on
``VSS``), so the drop figures below assume that every pad is fed over
its whole footprint.

The currents below are the sign-off power of each net at the peak
workload (16 channels of 256-QAM at 6.952 Mbaud), at TT, divided by
0.7 V. The top's sign-off counts each lane at 30.45 mW (``macro_mw`` in
signoff/demod.toml), which covers the 30.41 mW of the lane's own
sign-off. The hub draws the other 3.27 mW, the power that the top's report
gives for its own cells beside the lanes' 60.90 mW.

.. list-table:: Supply current
   :header-rows: 1

   * - Net
     - Loads
     - Power (mW)
     - Current (mA)
   * - ``VDD``
     - hub and lane 0
     - 33.72
     - 48.2
   * - ``VDD_L1``
     - lane 1
     - 30.45
     - 43.5
   * - ``VSS``
     - all
     - 64.17
     - 91.7

The limit on static IR drop is 3 % at 1.25 times this power, counting the
top's drop and the lane's drop on its own grid together. The lane drops
0.249 % on its own grid at the workload.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Net
     - Top at the workload
     - Top and lane at 1.25 times
     - Limit
   * - ``VDD``
     - 0.78 %
     - 1.29 %
     - 3 %
   * - ``VDD_L1``
     - 0.69 %
     - 1.17 %
     - 3 %

These are static drops with ideal supplies at the feed points. The package,
the bumps themselves and dynamic drop were not analysed.

Lane 1 power
------------

Lane 1 is controlled through ``LANE_CTRL`` (0x001) and watched through
``LANE_STATUS`` (0x002), both written and read by control packets on
``s_axis``. A write of ``LANE_CTRL`` is the two beats 0x100001 and then
the value with ``s_axis_tlast``, both with ``s_axis_tuser`` high. It takes
effect at the end of the cycle in which its second beat is taken.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bit
     - Name
     - Effect when set
   * - 0
     - ``l1_iso``
     - Lane 1 clamps hold its 81 outputs at 0.
   * - 1
     - ``l1_clk_en``
     - Lane 1 clock runs (``u_lane1_clock_gate``).
   * - 2
     - ``l0_rst``
     - Lane 0 held in reset.
   * - 3
     - ``l1_rst``
     - Lane 1 held in reset.

``LANE_CTRL`` resets to 0x009, so the block leaves core reset with lane 1
clamped, in reset and without a clock, and with lane 0 running once it
has initialized. The sequences below start from both lanes running
(0x002) and from lane 1 off (0x009).

.. list-table:: Power-down
   :header-rows: 1
   :widths: 6 16 30 48

   * - Step
     - Action
     - Least gap to the next step
     - In the block
   * - 1
     - write 0x003
     - none beyond the packet
     - The clamps close in the next cycle. Lane 1 stops running at once, so
       its beats are dropped and counted in ``DROP1`` and its status reads
       answer with code 1. A symbol in the lane's output register is lost
       whole.
   * - 2
     - write 0x00B
     - 4 cycles
     - The lane's reset port falls one cycle later. The lane then needs
       three clock edges to register it and reset its control and its
       datapath.
   * - 3
     - write 0x009
     - 2 cycles
     - The clock gate closes before the next edge, and lane 1's symbols
       are no longer taken two cycles later. The hub clears its reset hold
       (below).
   * - 4
     - ``VDD_L1`` off
     -
     - Lane 1's outputs are clamped. With every one of them unknown, no
       output of the block was unknown in the lane 1 unknown check.

.. list-table:: Power-up
   :header-rows: 1
   :widths: 6 16 30 48

   * - Step
     - Action
     - Least gap to the next step
     - In the block
   * - 1
     - ``VDD_L1`` on
     - until ``VDD_L1`` is within its range
     - The block has no supply-good input, so the SoC's switch decides
       when the supply is ready.
   * - 2
     - write 0x00B
     - 7 cycles, kept by the hub
     - The clock starts at the next edge. The hub holds lane 1 in reset
       and its clamps closed for the first seven cycles of the clock.
   * - 3
     - write 0x003
     - none beyond the packet
     - The lane's reset port rises one cycle after the write or after the
       hold, whichever is later.
   * - 4
     - write 0x002
     - until ``LANE_STATUS`` bit 1 is set
     - The clamps open. The lane runs 131 cycles after its reset port
       rises, once its memories are initialized. Beats for channels 8 to
       15 sent before that are dropped and counted.

Setting and clearing ``l1_iso`` while the clock runs and ``l1_rst`` stays
clear keeps the state of lane 1's channels. Their streams are not defined
until each channel is restarted. While the clamps are closed, the lane
discards every sample that it takes from its own input buffer, because the
hub answers its configuration requests with ``enable`` clear. A restart
that the lane has not taken when the clamps close, or that is written
while they are closed, therefore takes effect at the channel's first sample
after they open.

Control packets take effect in stream order, so a gap between two writes
can be filled with idle cycles or other beats. The SoC cannot see the
cycle in which a write takes effect, so it should read ``LANE_CTRL``
before it switches ``VDD_L1``. The read is handled after the write ahead
of it, and its status packet returns the written value.

The bench run ``lane1`` takes the power-up writes back to back and the
power-down writes in mid-traffic. It passed on the RTL and, in gate
simulation, on the final netlist from three random start states and from
all ones. The four-state netlist simulation, which starts from unknown
state, waits 16 cycles after each of the two power-up writes. No
simulation switches a supply, and the check with every lane 1 output
unknown stands in for the lane being off.

The hub acts on its own in these ways:

- Whenever ``l1_clk_en`` is clear or the core is in reset, the hub clears
  its reset hold. Lane 1's reset port is then held low and its clamps
  closed, whatever ``LANE_CTRL`` holds, until the clock has run seven
  cycles after ``l1_clk_en`` is set again.
- Lane 1 counts as running only when its own run flag is set,
  ``l1_rst`` and ``l1_iso`` are clear and ``l1_clk_en`` is set. Its
  beats are otherwise accepted and dropped, so the shared input never
  stalls behind it.
- Lane 1's symbols are taken only while ``l1_clk_en``, delayed by two
  cycles, is set, so no symbol is repeated when the clock stops.
- A BIST start for lane 1 is ignored unless ``l1_iso`` is clear, the
  reset hold has ended and ``l1_clk_en`` is set, and ``MBIST_STATUS`` reads zeros for lane 1 while it is
  clamped.
- The configuration of channels 8 to 15 is held in the hub, so it
  survives power-down. After power-up every channel of lane 1 starts
  afresh from the start values.
- ``test_mode`` opens the clamps whatever ``l1_iso`` holds, so
  ``VDD_L1`` must be on during scan test.

A single write of 0x002 from 0x009 is covered by the hub's hold. It passes
the bench run ``lane1``, and the four-state simulation of the final
netlists with case ``bursts`` powered up by that write alone
(``make check-four-state-single-write``) delivered all 1,275 symbols and
136 status beats with no unknown output in the clean sign-off of release
1.0 (runs/clean_signoff.rst). No run of that check on the delivered
netlists is recorded. The steps remain the sequence that the plan gives.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - ``func``, ``func_l1off``
     - ``shift``
     - Notes
   * - ``core_clk``
     - 1.0 GHz, uncertainty 30 ps setup and 10 ps hold
     - 100 MHz
     - Clocks all logic but the pass-through. The lane 1 branch passes
       ``u_lane1_clock_gate``.
   * - ``adc_clk``
     - 337.5 MHz (2.962 ns), uncertainty 90 ps setup and 10 ps hold
     - 100 MHz
     - Clocks the two pass-through stages alone. Asynchronous to
       ``core_clk``, and no signal crosses between them.
   * - ``tck``
     - at most 100 MHz
     - not used
     - Not a clock of the block. It is sampled in ``core_clk``, so it must
       be high and low for at least 5 ``core_clk`` cycles each, and the
       test access port works only while ``core_clk`` runs.

Each lane's own tree reaches its registers and register file clock pins
between 215 and 285 ps after the lane's clock pin at SS, and between 129
and 180 ps at FF. The delivered lane reaches them between 222.2 and
259.0 ps at SS and between 136.1 and 171.2 ps at FF. Each register file's
write clock is set ahead of the registers that launch its write inputs, by
0 to 18 ps at SS and 8 to 14 ps at FF. The earliest write clocks therefore
set the low end of each range, which lies 7 ps under them. The top's tree
is built to the lane's timing views, so it reaches the lane pins earlier by
that much, and every lane layout is held to these ranges (doc/plan.rst,
Clock tree and routing). The top balances the lanes' registers against the
hub's at both corners, within 15 ps. On average the lanes' registers are
clocked 12.9 ps before the hub's at SS and 10.3 ps before them at FF (351.0
against 363.9 ps, and 214.0 against 224.3 ps).

The constraints derate early paths by 0.95 and late paths by 1.05. Timing
was met in every mode at SS, TT and FF. The worst setup slack of the top
is +55.9 ps at SS in ``func`` and its worst hold slack +10.7 ps at FF, and
those of the lane's own sign-off are +45.8 ps and +8.9 ps.

Resets
------

Every reset input passes a two-flop synchronizer in its own clock domain,
and all flops reset synchronously. Each reset acts on its own domain alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect alone
   * - ``rst_n``
     - Resets all ``core_clk`` logic at the second edge that samples it
       low, the registers, counters, channel configuration and test access
       port included. ``LANE_CTRL`` returns to 0x009, so lane 0 is
       re-initialized and lane 1 is left clamped, in reset and without a
       clock. The first beat can be accepted at the third ``core_clk`` edge
       after the one that first samples ``rst_n`` high. Lane 0 runs once
       its 128-cycle memory initialization ends, which ``LANE_STATUS`` bit
       0 shows, and 140 cycles after reset ends are enough. The
       pass-through keeps running.
   * - ``adc_rst_n``
     - Clears the valid bits of both pass-through stages, and
       ``adc_out_valid`` is low from the second ``adc_clk`` edge that
       samples it low. ``adc_in_valid`` may be high from the third edge
       after the one that first samples it high. The core keeps running.
   * - ``trst_n``
     - Puts the test access port in Test-Logic-Reset with ``IDCODE``
       within 3 ``core_clk`` cycles. The first ``tck`` rising edge used
       must come at least 4 ``core_clk`` cycles after ``trst_n`` rises. A
       running BIST continues and its result stays readable.
   * - ``l0_rst``, ``l1_rst``
     - Hold one lane in reset. Its beats are dropped and counted, its
       memories are initialized again and its BIST result is cleared. The
       channel configuration in the hub is kept, and the lane runs about
       131 cycles after release.

Port budgets
------------

The constraints give the SoC the share of each path outside the block
below, counted from the mean clock arrival at the block's own registers.
The minimum delay is 0 on every port with a budget. The budgets apply in all three
modes, and every input is driven by a ``BUFx4`` and every output loaded
with 2 fF in the block's own constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - Ports
     - Clock
     - Outside (ps)
     - Notes
   * - ``s_axis_tdata``, ``_tid``, ``_tuser``, ``_tlast``, ``_tvalid``
       (in), ``s_axis_tready`` (out)
     - ``core_clk``
     - 450
     - ``s_axis_tready`` is a flop
   * - ``m_axis_*`` (out), ``m_axis_tready`` (in)
     - ``core_clk``
     - 500
     -
   * - ``tdo``
     - ``core_clk``
     - 500
     - a flop
   * - ``adc_in_*``, ``adc_out_*``
     - ``adc_clk``
     - 1,200
     - two ``adc_clk`` cycles of latency
   * - ``scan_in[41:0]``, ``scan_out[41:0]``
     - ``core_clk``
     - half a period
     - 5,000 in ``shift``
   * - ``scan_in[42]``, ``scan_out[42]``
     - ``adc_clk``
     - half a period
     - 5,000 in ``shift``
   * - ``rst_n``, ``trst_n``, ``tck``, ``tms``, ``tdi``
     - ``core_clk``
     - one period to the first synchronizer flop
     - no hold check
   * - ``adc_rst_n``
     - ``adc_clk``
     - one period to the first synchronizer flop
     - no hold check
   * - ``scan_en``, ``test_mode``
     - none
     - static
     - held at 0 in ``func`` and at 1 in ``shift``

Scan
----

Scan uses mux-D flops in 43 chains, each within one clock and one power
domain. ``test_mode`` high makes every clock gate transparent and opens the
lane 1 clamps, and ``scan_en`` high selects the scan inputs. Chain 42
shifts on ``adc_clk`` and all others on ``core_clk``, each at up to
100 MHz. Chain lengths are those of the flow's chain reports for the
signed-off layouts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Logic
     - Clock
     - Flops a chain
   * - 0 to 15
     - ``u_lane0``
     - ``core_clk``
     - 489 (485 in chain 15)
   * - 16 to 31
     - ``u_lane1``, through the clamps
     - ``core_clk``, gated
     - 489 (485 in chain 31)
   * - 32 to 41
     - hub
     - ``core_clk``
     - 500 (495 in chain 41)
   * - 42
     - pass-through
     - ``adc_clk``
     - 388

The scan flops have only an inverted output, so a chain inverts at each
flop and at any inverter along it. The bit at ``scan_out`` is that which
entered ``scan_in`` a chain length earlier, inverted when the inversions
are odd. The scan shift check shifted a pattern through all 43 chains
(21,023 flops). No capture mode is constrained and no ATPG patterns were
generated.

Memory BIST
-----------

Each lane runs March C- on its five register files, started and read
through the test access port. The port follows IEEE 1149.1 with a 4-bit
instruction register, shifted LSB first. It holds no boundary-scan
register, and ``tdo`` is 0 outside Shift-DR and Shift-IR.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0x1
     - 32 bits, 0x1D3D004B, loaded in Test-Logic-Reset
   * - ``MBIST_CTRL``
     - 0x8
     - 2 bits. Update-DR with bit 0 set starts lane 0, with bit 1 set lane 1.
   * - ``MBIST_STATUS``
     - 0x9
     - 20 bits, captured in Capture-DR. Bits 4:0 lane 0 done, 9:5 lane 0
       fail, 14:10 lane 1 done, 19:15 lane 1 fail. Within each field bit 0
       is T0 (``u_ffe_taps``), then T1, T2, L0 and L1 (``u_eq_line``).
   * - ``BYPASS``
     - 0xF and all others
     - 1 bit

A test runs as follows:

1. Power, clock and unclamp the lanes to be tested (``LANE_CTRL`` 0x002
   for both).
2. Load ``MBIST_CTRL``, shift in the lane bits and pass Update-DR. BIST
   starts on the falling ``tck`` edge in Update-DR.
3. Wait at least 776 ``core_clk`` cycles, or read ``MBIST_STATUS`` until
   the done bits of each tested lane are all set. ``LANE_STATUS`` bits 4
   and 5 show each lane in BIST.
4. Load ``MBIST_STATUS`` and shift out 20 bits. Both lanes pass when the
   value is 0x07C1F.

A lane in BIST does not run, and its beats are dropped and counted. When
BIST ends the lane initializes its memories again and runs 129 cycles
later, with every channel starting afresh. Done and fail bits clear at the
next start and at lane reset.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Limit
     - Figure
     - Run
   * - 256-QAM acquisition time
     - every blind start locks, from any carrier phase and at 0 and
       +-50 kHz, but a start that locks falsely first loses lock and
       starts again, so acquisition can take up to 21,000 symbols (3 ms
       at 6.952 Mbaud; median 2,800 to 3,800).
     - ``make acquire-sweep``, 108 model starts at 36 dB
       (doc/interface.rst)
   * - Size against the estimate
     - 105,175 placed cells in the slice, each lane copy, the spares and
       the hold buffers counted, against about 50,000, with ``TAP_MULTS``
       at its minimum of 6
     - clean sign-off
   * - Lane scan chains
     - 16 a lane instead of six, 43 at the top
     - doc/design_review.rst, C-1
   * - Surviving mutants
     - 6 in the lane (28 of 30 and 16 of 20 caught), 4 in the top (28 of 30
       and 18 of 20, 26 of 30 by the design's own bench alone), all within
       the limits, none visible at the ports (tb/README.rst)
     - clean sign-off
   * - Restart close behind a channel's last sample
     - a sample that the lane reads after the restart write counts in the
       new epoch, so with empty buffers a sample accepted up to four cycles
       before the write's data beat opens the fresh stream
     - doc/interface.rst; bench run ``config``
   * - Register files
     - the platform's ``fakeregfile`` macros, empty cells in the GDS and
       simulated with the project's behavioural models. Power is analysed
       at 4 mW (128x64) and 2 mW (64x64) at least.
     - clean sign-off
   * - Power
     - activity from simulation without cell delays, so glitch power is
       left out
     - clean sign-off
   * - Layout checks
     - design rules checked on 87 of the die's 435 windows, 235,726
       markers in 14 rules that stock blocks also break left unjudged, no
       device-level LVS (the kit has no deck)
     - clean sign-off
   * - Scan capture
     - not timed in any mode
     - constraints
