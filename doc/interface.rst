Interface
=========

Lymington-DEMOD is seen from outside as two AXI4-Stream ports on ``core_clk``,
a 192-bit pass-through bus on ``adc_clk``, an IEEE 1149.1 test access port
sampled on ``core_clk``, and scan ports. Configuration and status travel as
control and status packets on the two streams. This chapter gives every
port, register and packet, and the outcome wherever two requests meet.

Top-level ports
---------------

All times are at the ports. Setup and hold budgets are in the plan.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``core_clk``.
   * - ``adc_clk``
     - in
     - 1
     - Pass-through clock, 337.5 MHz, asynchronous to ``core_clk``.
   * - ``adc_rst_n``
     - in
     - 1
     - Pass-through reset, active low, asynchronous to ``adc_clk``.
   * - ``s_axis_tdata``
     - in
     - 24
     - Sample beat: I in bits 11:0, Q in bits 23:12, two's complement.
       Control beat: see `Control packets`_.
   * - ``s_axis_tid``
     - in
     - 4
     - Channel of a sample beat (0 to 7 lane 0, 8 to 15 lane 1). Ignored on
       control beats.
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 marks a control beat.
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a control packet. Ignored on sample beats.
   * - ``s_axis_tvalid``
     - in
     - 1
     - Beat offered.
   * - ``s_axis_tready``
     - out
     - 1
     - Beat accepted when high together with ``s_axis_tvalid``.
   * - ``m_axis_tdata``
     - out
     - 20
     - Symbol beat: soft symbol I in bits 9:0, Q in bits 19:10, two's
       complement. Status beat: see `Status packets`_.
   * - ``m_axis_tid``
     - out
     - 4
     - Channel of a symbol beat; 0 on status beats.
   * - ``m_axis_tuser``
     - out
     - 1
     - 1 marks a status beat.
   * - ``m_axis_tlast``
     - out
     - 1
     - 1 on every symbol beat and on the last beat of a status packet.
   * - ``m_axis_tvalid``
     - out
     - 1
     - Beat offered.
   * - ``m_axis_tready``
     - in
     - 1
     - Sink accepts the beat.
   * - ``adc_in_data``
     - in
     - 192
     - Pass-through data, sampled on ``adc_clk``.
   * - ``adc_in_valid``
     - in
     - 1
     - Pass-through valid.
   * - ``adc_out_data``
     - out
     - 192
     - ``adc_in_data`` two ``adc_clk`` cycles later.
   * - ``adc_out_valid``
     - out
     - 1
     - ``adc_in_valid`` two cycles later, held low while the pass-through
       is in reset.
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1 each
     - Test access port, sampled on ``core_clk``; ``tck`` at most
       100 MHz, high and low for at least 5 ``core_clk`` cycles each.
   * - ``trst_n``
     - in
     - 1
     - Test access port reset, active low, asynchronous.
   * - ``tdo``
     - out
     - 1
     - Test data out, changes within 4 ``core_clk`` cycles after each
       falling ``tck`` edge; 0 outside Shift-DR and Shift-IR.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - Test mode: clock gates transparent, lane 1 clamps released.
   * - ``scan_in``
     - in
     - 43
     - Scan chain inputs: 15:0 lane 0, 31:16 lane 1, 41:32 the hub's
       ``core_clk`` flops, 42 the pass-through.
   * - ``scan_out``
     - out
     - 43
     - Scan chain outputs, numbered as ``scan_in``.

Resets
------

Each reset input is sampled by a two-flop synchronizer in its own clock
domain. Both assertion and release are synchronous, so the ready and valid
outputs change only at clock edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Takes effect
     - Effect
   * - ``rst_n`` low
     - at the second ``core_clk`` edge that samples it low
     - All ``core_clk`` logic returns to its reset state, both lanes
       included. ``s_axis_tready`` and ``m_axis_tvalid`` are low from that
       edge. Beats accepted before that edge are discarded with the rest of
       the state. The pass-through keeps running.
   * - ``rst_n`` high
     - at the second ``core_clk`` edge that samples it high
     - ``s_axis_tready`` may rise at the next edge. The first beat can be
       accepted at the third ``core_clk`` edge after the one that first
       samples ``rst_n`` high.
   * - ``adc_rst_n`` low
     - at the second ``adc_clk`` edge that samples it low
     - Both pass-through stages clear; ``adc_out_valid`` is low from that
       edge. The core keeps running.
   * - ``adc_rst_n`` high
     - at the second ``adc_clk`` edge that samples it high
     - ``adc_in_valid`` may be high from the third ``adc_clk`` edge after
       the one that first samples ``adc_rst_n`` high; that beat is the
       first one passed.
   * - ``trst_n`` low
     - within 3 ``core_clk`` cycles
     - The TAP controller enters Test-Logic-Reset and loads IDCODE.
   * - ``trst_n`` high
     - within 3 ``core_clk`` cycles
     - The first ``tck`` rising edge that may be used is the first one at
       least 4 ``core_clk`` cycles after ``trst_n`` rises.

A pulse of ``rst_n`` that fewer than two edges sample low either resets the
core in full or is ignored.

Lane 0 comes out of core reset running after its 128-cycle memory
initialization. Lane 1 comes out clamped, held in reset and with its clock
off.

Sample stream
-------------

A sample beat carries one complex sample of one channel at four samples per
symbol. Beats of one channel must arrive in time order. The hub routes a
beat to lane 0 for ``s_axis_tid`` 0 to 7 and to lane 1 for 8 to 15, into
that lane's input buffer of 32 beats.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lane running, buffer not full
     - Beat accepted and stored.
   * - Lane running, buffer full
     - ``s_axis_tready`` low until the buffer has room. The stream stalls.
   * - Lane not running (reset bit set, initializing, in BIST, clamped or
       clock off)
     - Beat accepted and dropped; the lane's drop counter counts it. The
       stream never stalls behind such a lane.
   * - Channel disabled in a running lane
     - Beat accepted, passed to the lane and discarded there without a
       count.
   * - Lane stops running with beats in its buffer
     - The buffered beats are discarded without a count.

Burst rule
  The channelizer sends bursts of at most 32 beats of one channel. When
  channels of both lanes are active, consecutive bursts alternate between the
  lanes, and each lane's buffer holds a whole burst while the other lane's
  burst is sent. The rule keeps both lanes busy at full input rate when each
  lane's bursts carry at least the beats that its channels use while the
  other lane's burst is sent. Alternating bursts of unequal length starve
  the lane whose bursts are shorter. The rule is a condition for full
  throughput only, and any order is processed correctly.

Symbol stream
-------------

A symbol beat carries one soft symbol, the slicer input of the decision
feedback equalizer, for every symbol of every enabled channel in every
state of adaptation. Symbols of one channel leave in order. The
order between channels, and between a lane's symbols and status packets, is set by arrival
at the output merge and is not otherwise defined.

The output merge takes at most one beat per cycle into the 32-beat output
buffer, with priority to a status beat, then lane 0, then lane 1. A lane has
no back-pressure, so each lane's symbol waits in a one-symbol holding
register until the merge takes it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Symbols of both lanes and a status beat in the same cycle
     - Status beat first, then lane 0's symbol, then lane 1's, one a cycle.
       A lane produces at most one symbol in 16 cycles, so nothing is lost.
   * - ``m_axis_tready`` low, output buffer not full
     - Beats are stored; none is lost.
   * - Output buffer full
     - A lane's symbol that finds its holding register still occupied is
       dropped and the overflow counter counts it. A status packet waits in
       its own holding register (see `Status packets`_).
   * - Lane stops (reset bit, BIST, clamp or clock off) with symbols on
       their way
     - A symbol that the stop takes before it reaches the hub's holding
       register is lost without a count. One already held is delivered.

Control packets
---------------

A control packet is one or two beats with ``s_axis_tuser`` high. Bits 23:20
of the first beat are the operation and bits 11:0 the register address.

.. list-table::
   :header-rows: 1

   * - Operation
     - Beats
     - Content
   * - 1 (write)
     - 2
     - Beat 0: operation and address. Beat 1: data in bits 19:0, with
       ``s_axis_tlast``.
   * - 2 (read)
     - 1
     - Beat 0 with ``s_axis_tlast``. A status packet answers it.

Other bits of a control beat are ignored. A packet whose ``s_axis_tlast``
comes before its last beat, or after it, or
whose operation is neither 1 nor 2, is discarded up to and including its
``s_axis_tlast`` beat and counts in ``BAD_PACKETS``; it has no other effect.
Sample beats between the beats of a control packet are processed as usual
and do not break the packet. Control packets are handled in order, one at a
time. A status read of a lane waits for the lane's answer, and the data beat
of a write behind it is not accepted until four cycles after the read's
beat, when that answer is held. A write of ``LANE_CTRL`` or of any other
register therefore never changes the answer to a read that comes before it
in the stream.

Status packets
--------------

A status packet is two beats with ``m_axis_tuser`` high, the second with
``m_axis_tlast``. Beat 0 carries the result code in bits 19:16 and the
register address in bits 11:0, and its other bits are 0. Beat 1 carries the
register value in bits 19:0.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - Value read.
   * - 1
     - The address is a status register (offset 8 to 15) of a channel in
       a lane that is not running; the value is 0. Configuration registers
       are held in the hub and always answer with code 0.
   * - 2
     - No register at this address; the value is 0.

A read is answered in its own holding register of one packet. While that
register is occupied, the next read packet waits in the input stage, which
takes at most one more beat after it and then holds ``s_axis_tready`` low.
This also stalls sample beats behind the read. A sample beat that waits for
a full lane buffer stalls the stream in the same way.

Registers
---------

Registers are 20 bits wide; unused bits read 0 and ignore writes. Global
registers sit at addresses 0x000 to 0x0FF. Channel ``c`` (0 to 15) has 16
registers at 0x100 + 16c; offsets 0 to 7 are configuration (read and
write), offsets 8 to 15 are status from the lane (read only). Writes to a
read-only address or an unused address are ignored and counted as bad
packets; reads of an unused address answer with code 2.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - R
     - 0xD3D01
     - Design identifier.
   * - 0x001
     - ``LANE_CTRL``
     - RW
     - 0x009
     - Bit 0 ``l1_iso`` (lane 1 clamps on), bit 1 ``l1_clk_en`` (lane 1
       clock on), bit 2 ``l0_rst`` (lane 0 held in reset), bit 3
       ``l1_rst`` (lane 1 held in reset).
   * - 0x002
     - ``LANE_STATUS``
     - R
     - 0
     - Bit 0 lane 0 running, bit 1 lane 1 running, bit 2 lane 0
       initializing, bit 3 lane 1 initializing, bit 4 lane 0 in BIST, bit 5
       lane 1 in BIST.
   * - 0x004
     - ``DROP0``
     - RW
     - 0
     - Beats dropped for lane 0 not running; saturates at 0xFFFFF; any
       write clears it.
   * - 0x005
     - ``DROP1``
     - RW
     - 0
     - The same for lane 1.
   * - 0x006
     - ``OVERFLOW``
     - RW
     - 0
     - Symbols dropped at the full output buffer; saturates; any write
       clears it.
   * - 0x007
     - ``BAD_PACKETS``
     - RW
     - 0
     - Control packets discarded; saturates; any write clears it.

Channel configuration registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets from 0x100 + 16c. Field values are used as described in the plan.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 66

   * - Offset
     - Name
     - Reset
     - Fields
   * - 0
     - ``CH_CTRL``
     - 0x00040
     - Bit 0 ``enable``; bit 1 ``restart`` (write 1 to restart, reads 0);
       bits 3:2 ``epoch`` (read only); bits 6:4 ``constellation`` (0 16-QAM,
       1 32-QAM, 2 64-QAM, 3 128-QAM, 4 256-QAM; 5 to 7 act as 256-QAM);
       bits 8:7 ``rolloff`` (0 0.12, 1 0.13, 2 0.15, 3 0.18).
   * - 1
     - ``CH_AGC``
     - 0x0A2D0
     - Bits 11:0 ``agc_target``; bits 15:12 ``agc_shift``.
   * - 2
     - ``CH_TIMING``
     - 0x40
     - Bits 3:0 ``tim_kp``; bits 7:4 ``tim_ki``.
   * - 3
     - ``CH_CARRIER``
     - 0x22
     - Bits 3:0 ``car_kp``; bits 7:4 ``car_ki``.
   * - 4
     - ``CH_STEP``
     - 0x58
     - Bits 3:0 ``mu_ffe``; bits 7:4 ``mu_dfe``.
   * - 5
     - ``CH_CMA``
     - 0x00DA0
     - Bits 15:0 ``cma_r2``.
   * - 6
     - ``CH_CORNER``
     - 0x015E0
     - Bits 15:0 ``corner_thr``.
   * - 7
     - ``CH_ACQ``
     - 0x05F03
     - Bits 7:0 ``cma_len``; bits 11:8 ``acq_min``; bits 19:12
       ``lock_thr``.

The reset values suit 256-QAM at about 35 dB. The other constellations
need their own level, loop gains, radius and thresholds:

.. list-table::
   :header-rows: 1

   * - Constellation
     - ``CH_AGC``
     - ``CH_TIMING``
     - ``CH_CARRIER``
     - ``CH_STEP``
     - ``CH_CMA``
     - ``CH_CORNER``
     - ``CH_ACQ``
   * - 16-QAM
     - 0x0A2D0
     - 0x40
     - 0x22
     - 0x66
     - 0x00A00
     - 0x00E10
     - 0x24307
   * - 32-QAM
     - 0x0B578
     - 0x61
     - 0x43
     - 0x77
     - 0x01A00
     - 0x01E78
     - 0x28307
   * - 64-QAM
     - 0x0A2D0
     - 0x40
     - 0x22
     - 0x66
     - 0x00C80
     - 0x01482
     - 0x11307
   * - 128-QAM
     - 0x0B578
     - 0x61
     - 0x43
     - 0x67
     - 0x01A80
     - 0x026AC
     - 0x10307
   * - 256-QAM
     - 0x0A2D0
     - 0x40
     - 0x22
     - 0x58
     - 0x00DA0
     - 0x015E0
     - 0x05F03

16-QAM, 64-QAM and 256-QAM have a quarter of the signal power of 32-QAM and
128-QAM at the AGC output, because their level unit is half as large for
the same average level. The Gardner error and the carrier phase error both
grow with the power, so these three take loop gains two steps higher.
``tim_kp`` is already 0 for them, so their timing loop pulls in about half
as fast as that of 32-QAM and 128-QAM, and 256-QAM needs a long acquisition
state (``acq_min`` 15) for its carrier loop to settle before the lock test.

Lock and acquisition time
~~~~~~~~~~~~~~~~~~~~~~~~~

A channel is locked when it is in the decision-directed state, the mean
rotation of its soft symbols against the sent constellation is within 1.0
degree, and it makes at most 5 symbol errors in 500 symbols. Both are
measured modulo 90 degrees, because the constellation's four-fold ambiguity
is resolved outside the slice. A channel in the decision-directed state
with a larger rotation or more errors has a false lock.

A 256-QAM channel with the table's settings, started blind at 36 dB with
two echoes, locks within 24,000 symbols (3.5 ms at 6.952 Mbaud) from any
carrier phase, with no carrier offset and with offsets of +50 kHz and -50
kHz. The acquisition time is counted from the first sample to the symbol
that enters the decision-directed state for the last time. A start that
locks falsely loses lock and starts again (the state and count in
``CH_STATE`` return to 0), and most of the longer acquisition times are
starts that needed two to four attempts:

.. list-table::
   :header-rows: 1

   * - Offset
     - Starts
     - Locked
     - Median acquisition
     - Longest acquisition
   * - 0
     - 36
     - 36
     - 2,812 symbols
     - 17,076 symbols
   * - +50 kHz
     - 36
     - 36
     - 3,425 symbols
     - 20,955 symbols
   * - -50 kHz
     - 36
     - 36
     - 3,835 symbols
     - 11,983 symbols

The starts are the carrier phases 0 to 350 degrees in steps of 10, each
with its own data and noise and a roll-off of 0.12 (``make acquire-sweep``,
which prints each start; the figures are from its run on 47e030a). They take the three echo pairs below in turn,
each with its own offset of the symbol rate from a quarter of the sample
rate, and timing phases of 0 to 3.3 samples in steps of 0.55 samples.
Amplitudes are relative to the direct path.

.. list-table::
   :header-rows: 1

   * - Carrier phases
     - First echo
     - Second echo
     - Rate offset
   * - 0, 30, 60 ... 330 degrees
     - 3.0 symbols, 0.05 at 50 degrees
     - 10.0 symbols, 0.02 at 120 degrees
     - -20 ppm
   * - 10, 40, 70 ... 340 degrees
     - 5.0 symbols, 0.05 at 10 degrees
     - 9.0 symbols, 0.02 at 80 degrees
     - 0
   * - 20, 50, 80 ... 350 degrees
     - 2.5 symbols, 0.04 at -120 degrees
     - 7.5 symbols, 0.025 at -20 degrees
     - +20 ppm

16-QAM at 50 kHz still needs ``CH_CARRIER`` 0x00, as the ``acquire`` case
configures it.

With the table's settings the sample rate may differ from four times the
symbol rate by up to 20 ppm either way. In the model's sample-rate sweep
(runs/sample_rate_tolerance.rst), with no carrier offset and the rate offset
of every start set to one value, all 36 starts above locked at -20 ppm and
at +20 ppm, while 8 missed lock at -50 ppm and 14 at +50 ppm. The
``acquire`` case's 16-QAM to 128-QAM channels locked at up to 100 ppm
either way. With ``tim_ki`` 4 and 6 the term ``rnd(e, 16 + tim_ki)`` stays
0 at the table's signal levels, so the timing loop's frequency term ``f``
and ``CH_TIMING_FREQ`` stay 0, and the loop follows a rate offset with its
proportional term alone.

``mu_dfe`` must not exceed log2(2U), where U is the level unit of the
constellation (7 for 16-QAM and 32-QAM, 6 for 64-QAM and 128-QAM, 5 for
256-QAM). The feedback update term is always a multiple of 2U, so a larger
shift lands some updates exactly on the rounding half. These round up, and
every feedback tap then drifts toward +(1+j) by tens of LSBs. A value of
10 or more (11 for 32-QAM and 128-QAM) stops the feedback adaptation
altogether.


A restart is requested by writing ``enable`` from 0 to 1, or ``restart``
as 1 while ``enable`` is 1 (in the same write, restart wins only once).
Both rules take the value of ``enable`` after the write, so a write that
clears ``enable`` never requests a restart. The ``epoch`` field (modulo 4)
advances with a request only when the lane holds the current epoch: the
lane has taken a sample of the channel with ``enable`` set since the epoch
last advanced, or the epoch is 0 and the lane has been reset or run BIST
since. Otherwise the request joins the restart that is still waiting, and
the epoch stays. The hub answers each configuration request of clamped
lane 1 with a word whose ``enable`` is clear, so the lane discards the
sample and takes no epoch while it is clamped. The lane compares the
epoch it holds for a channel with this field at each sample and each
symbol, and treats a changed epoch as a restart. Every request therefore takes effect, whatever the number written
between two samples of the channel: the channel restarts once at its next
sample, and the first symbol after the last restart that the lane takes
starts from the start values, also when several restarts fall between two
symbols of the channel. After reset every epoch is 0 and held by the lane,
so the first ``enable`` advances it to 1.

Channel status registers
~~~~~~~~~~~~~~~~~~~~~~~~

Read from the lane through its status port. Values are those after the
most recent symbol or sample that updated them. After a lane reset each
channel's status registers hold the start values (``CH_GAIN`` 1024,
``CH_ERROR`` 4095, the others 0). A read between a fresh start and the
update of its first symbol may return the start values.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Content
   * - 8
     - ``CH_STATE``
     - Bits 1:0 adaptation state (0 blind, 1 carrier acquisition, 2
       decision-directed); bits 15:2 ``count``: in the blind and
       acquisition states the symbols counted in that state, up to 16383;
       in the decision-directed state the loss-of-lock count, which rises
       with each symbol whose averaged error fails the lock test and falls
       with each that passes. The channel starts again when it reaches
       ``64*(acq_min + 1)``. Bit 16 ``lost``: the channel has lost lock
       since this bit was last read as 1, since its restart or since the
       lane's reset. Bits 19:17 read 0.
   * - 9
     - ``CH_GAIN``
     - AGC gain, bits 13:0.
   * - 10
     - ``CH_TIMING_FREQ``
     - Timing loop frequency term, bits 9:0, two's complement.
   * - 11
     - ``CH_CARRIER_FREQ``
     - Carrier loop frequency term, bits 15:0, two's complement.
   * - 12
     - ``CH_PHASE``
     - Carrier phase, bits 15:0.
   * - 13
     - ``CH_ERROR``
     - Averaged decision error, bits 11:0.
   * - 14
     - ``CH_SYMBOLS``
     - Symbols that updated the channel's state since it last started
       afresh (a restart, or a start after a lost lock), bits 15:0,
       wrapping. The symbol after a lost lock is delivered but not counted,
       because it writes no back-end state.
   * - 15
     - ``CH_EPOCH``
     - Bits 1:0 epoch held by the back end, bits 3:2 by the front end.

Lost-lock flag
~~~~~~~~~~~~~~

Each channel holds a sticky flag, read in bit 16 of
``CH_STATE``. It is set by every lost lock of the channel, in the same
update as the count of the symbol that reaches the limit. It is cleared by
a read of the channel's ``CH_STATE`` that returns it as 1, when the back end
starts the channel for a new epoch (a restart, or ``enable`` written from 0
to 1), and by any reset of the lane (``rst_n``, the lane's reset bit in
``LANE_CTRL``, and the reset at the end of BIST). The start after a lost
lock keeps it. Reads of other status registers or of other channels leave
it as it is, and so does a read answered with code 1, which does not reach
the lane.

Until the first symbol of a new epoch reaches the back end, ``CH_STATE``
and the other back-end registers keep the old epoch's values, the flag
included. A symbol of the old epoch that the restart discards does not set
the flag.

With the slice idle between reads, a channel that loses lock twice and
whose ``CH_STATE`` is read once before the first lost lock, twice between
the two and once after the second reads 0, 1, 0 and 1 in bit 16.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Write to a channel's configuration during its burst
     - The register changes when the write beat is accepted. The front end
       reads a channel's configuration once with each sample, so the new
       value applies from the first sample read after the write. The back
       end uses the word that the hub holds during each symbol's slot. The
       symbol in whose slot the write falls may use the old value for some
       fields and taps and the new value for others, and every later symbol
       uses the new value. Which sample or symbol first sees the write
       depends on buffer occupancy and is not defined, so write while the
       channel is idle for a defined result.
   * - Restart of a channel with samples and symbols in flight
     - Items of the old epoch that have not reached the back end's
       decision stage are discarded without writing state or producing a
       symbol, and so is a symbol of the old epoch in the decision stage.
       The first symbol of the new epoch starts from the start values.
   * - Loss of lock
     - Symbol ``n`` is the one whose loss-of-lock count reaches
       ``64*(acq_min + 1)``. The channel delivers one soft symbol for
       every symbol it is given, ``n + 1`` included. The value of
       ``n + 1`` is the slicer input computed from the state that ``n`` left
       (feedforward and feedback taps, carrier phase and frequency, the
       decisions up to ``d(n)``), as if the channel had kept its lock for one
       more symbol. The back end writes no state for ``n + 1``, so taps,
       carrier loop, adaptation state and error records stay as ``n`` left
       them, and ``CH_SYMBOLS`` does not count it. The front end handles it as
       any other symbol. Symbol ``n + 2`` starts the channel from the start
       values with the carrier frequency that ``n`` left, and the ``lost``
       flag is set from ``n`` on. The lane may leave one
       16-cycle slot idle at a lost lock. Its 62.5 Msymbol/s leaves room for
       that above the 55.6 Msymbol/s of eight channels at 6.952 Mbaud. The
       cycle in which each soft symbol leaves the lane is not specified.
   * - Read of ``CH_STATE`` in the cycle in which a lost lock sets the
       ``lost`` flag
     - The read returns the flag as it stood before that cycle, and the
       flag is 1 after it. A read that returns 1 and would clear the flag
       in that cycle leaves it 1, because the lost lock is newer than the
       read.
   * - Restart written while a start after a lost lock is pending
     - The restart wins: the first symbol of the new epoch starts from the
       start values, carrier frequency included, and clears the ``lost``
       flag. A symbol ``n + 1`` of the old epoch that the restart discards
       delivers nothing.
   * - Restart and a lost lock together
     - Every symbol of the old epoch that the back end delivers comes before
       the first symbol of the new epoch, which clears the flag. A lost
       lock of the old epoch, whenever the restart is written, therefore
       leaves the flag 0 from that first symbol on, and a read between
       the two returns 1.
   * - Several restarts with no sample of the channel between them
     - One restart. The epoch advances once, and the channel starts from
       the start values at its next sample.
   * - Restart written while the channel has symbols in the lane
     - The front end holds the channel's first sample of the new epoch
       until those symbols have left its filter, timing loop and symbol
       queue, at most seven symbols, one a 16-cycle slot. The lane's other
       channels wait with it. No symbol's value changes.
   * - Restart written just behind a sample beat of the channel
     - A sample counts in the epoch of the configuration word that the lane
       reads for it, once, which holds the registers as they stand at the
       edge that takes the sample from the lane's input buffer. With the hub's
       and the lane's buffers empty and the front end free, a sample beat
       accepted at edge n is taken at edge n + 5, and the word includes a
       write whose data beat is accepted by edge n + 4. Such a sample is
       the first of the new epoch and starts from the start values. The
       channel delivers the old symbols that the restart leaves, then the
       stream of that sample and the samples after the write. Behind a
       backlog, every sample taken after the write counts in the new epoch,
       and their number depends on buffer occupancy.
   * - Read of a lane's status while it is not running
     - Status packet with code 1 and value 0.
   * - Read of a lane's status while it runs
     - Code 0; the value is that held when the lane answers, one cycle
       after the request reaches the lane. A write behind the read, even
       one that clamps, stops or resets the lane, takes effect after the
       answer is held.
   * - Write of ``l1_iso``, ``l1_clk_en`` or a lane reset bit while the
       lane delivers symbols
     - The clamp, clock gate and reset follow the register within two
       cycles. A symbol in the lane's output register when the clamp
       closes is lost whole; no part of a symbol passes.
   * - One write of ``LANE_CTRL`` that starts lane 1's clock, releases its
       reset and opens its clamps together
     - The hub holds lane 1 in reset for seven cycles with its clock running
       and keeps the clamps closed until then, whatever the register says.
       ``LANE_CTRL`` reads back the written bits.
   * - Beats for a lane that is not running
     - Accepted and dropped with a count.
   * - Beats for a running lane whose buffer is full
     - ``s_axis_tready`` low; the stream stalls.
   * - Output back-pressure up to a full buffer
     - Beats wait; nothing is lost.
   * - Output back-pressure past a full buffer
     - Symbols are dropped with a count in ``OVERFLOW``; status packets
       wait.
   * - Control packet cut short by ``s_axis_tlast``
     - Discarded and counted in ``BAD_PACKETS``.
   * - ``rst_n`` alone in mid-traffic
     - The core resets; the pass-through is undisturbed.
   * - ``adc_rst_n`` alone in mid-traffic
     - The pass-through clears; the core is undisturbed.
   * - ``trst_n`` alone
     - The test access port resets; a running BIST continues and its
       result stays readable.
   * - BIST started on a running lane
     - The lane stops running while BIST runs; beats for it are dropped
       with a count. When BIST ends the lane resets its datapath, runs its
       initialization sweep and every channel starts afresh.

Test access port
----------------

The TAP is an IEEE 1149.1 state machine with a 4-bit instruction register,
clocked by ``tck`` edges detected in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0x1
     - 32 bits, value 0x1D3D004B; loaded in Test-Logic-Reset.
   * - ``MBIST_CTRL``
     - 0x8
     - 2 bits, captured as 0. Update-DR with bit 0 set starts BIST on lane
       0, with bit 1 set on lane 1. A lane that is held in reset by its
       ``LANE_CTRL`` bit, clamped, or without power or clock ignores the
       start, and so does a lane whose BIST runs. At any other time the
       start is taken, during the initialization sweep too.
   * - ``MBIST_STATUS``
     - 0x9
     - 20 bits, captured in Capture-DR: bits 4:0 lane 0 done, bits 9:5
       lane 0 fail, bits 14:10 lane 1 done, bits 19:15 lane 1 fail, one bit
       a macro in the order T0, T1, T2, L0, L1. A lane that is clamped or
       held in reset reads all zeros.
   * - ``BYPASS``
     - 0xF and every other code
     - 1 bit.

Lane ports
----------

``demod_lane`` is placed twice. All its ports face the hub and are
registered inside the lane; the hub registers every port it meets.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Lane clock (gated in the top for lane 1).
   * - ``rst_n``
     - in
     - 1
     - Lane reset, active low, synchronous, driven from a top register.
   * - ``smp_valid``, ``smp_data``, ``smp_chan``
     - in
     - 1, 24, 3
     - Sample beat from the hub's input buffer.
   * - ``smp_ready``
     - out
     - 1
     - The lane accepts beats while it is high. After it falls the lane
       still accepts the two beats that were already in flight.
   * - ``sym_valid``, ``sym_data``, ``sym_chan``
     - out
     - 1, 20, 3
     - Soft symbol, one cycle per symbol, no back-pressure.
   * - ``cfg_fe_req``, ``cfg_fe_chan``
     - out
     - 1, 3
     - Front end's request for one channel's front configuration word, one
       for each sample taken. The hub counts a request with ``enable`` set
       in the word as the lane taking the channel's epoch.
   * - ``cfg_fe_data``
     - in
     - 29
     - Front word, in the lane's input register two cycles after the
       request register: ``{tim_ki, tim_kp, agc_shift, agc_target,
       rolloff, epoch, enable}`` from bit 28 down to bit 0. The lane
       keeps the word of its request while the sample waits.
   * - ``cfg_be_req``, ``cfg_be_chan``
     - out
     - 1, 3
     - Back end's request for one channel's back configuration word.
   * - ``cfg_be_data``
     - in
     - 74
     - Back word, two cycles after the request: ``{lock_thr, acq_min,
       cma_len, corner_thr, cma_r2, mu_dfe, mu_ffe, car_ki, car_kp,
       constellation, epoch, enable}`` from bit 73 down to bit 0.
   * - ``sts_req``, ``sts_chan``, ``sts_field``
     - in
     - 1, 3, 3
     - Status read of one channel's field (offset minus 8).
   * - ``sts_data``
     - out
     - 20
     - Status value, in the hub's input register three cycles after the
       request is in the hub's request register.
   * - ``lane_run``
     - out
     - 1
     - Initialization done and no BIST running.
   * - ``lane_init``
     - out
     - 1
     - Initialization sweep in progress.
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse starting March C- on all five macros.
   * - ``bist_busy``
     - out
     - 1
     - BIST running.
   * - ``bist_done``, ``bist_fail``
     - out
     - 5, 5
     - Per macro (T0, T1, T2, L0, L1): done since the last start, and a
       mismatch seen.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable; test mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains of the lane.
