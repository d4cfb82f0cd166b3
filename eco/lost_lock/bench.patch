diff --git a/tb/README.rst b/tb/README.rst
index 76564e1..1857b72 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,10 +40,11 @@ with ``BENCH FAIL`` after its ``ERROR`` lines.
        1.0 left unlocked, two of them with a short acquisition and a loose
        lock test so that they lose lock and start again several times. Idle
        cycles on the input, ``m_axis_tready`` low on one cycle in twenty.
-       The same comparisons as acquire, so each lost lock's dropped symbol
-       and fresh start must match the model. The run comes with release
-       1.1's patch (``eco/acquire/tb.patch``) and exists only in the
-       patched copy of the bench.
+       The same comparisons as acquire, so the symbol after each lost lock,
+       the fresh start and the ``lost`` flag in ``CH_STATE`` must match the
+       model. The run comes with release 1.1's patch
+       (``eco/acquire/tb.patch``) and exists only in the patched copy of
+       the bench.
    * - bursts
      - ``+test=bursts``
      - Case ``bursts`` (one-symbol bursts over the timing phases, with a
@@ -109,6 +110,43 @@ with ``BENCH FAIL`` after its ``ERROR`` lines.
        Pause-DR and Pause-IR, scans of no bits, the one-bit bypass register
        for 0xF and for unused codes, the length of ``MBIST_STATUS``, and
        ``trst_n`` in Shift-DR.
+   * - lost_lock
+     - ``+test=lost_lock``
+     - Case ``lost_lock``: channels 0, 7, 8 and 15 lose lock four times each,
+       with the symbols ``n`` to ``n + 2`` of a lost lock in one burst, at
+       the end of a burst, split over two bursts, and before a group of
+       status reads. Idle cycles on the input and ``m_axis_tready`` low on
+       one cycle in twenty. Every symbol and status packet equals the
+       model, including the reads of ``CH_STATE`` before, between and after
+       the lost locks, which wait for an idle slice.
+   * - lost_lock_flag
+     - ``+test=lost_lock_flag``
+     - Channel 7 of case ``lost_lock`` alone. ``CH_STATE`` is read each
+       time the lane is idle, and the ``lost`` flag must read 1 exactly in
+       the first read after each lost lock and 0 in a second read right
+       after it. The reads before the first lost lock, between the first
+       two (twice) and after the second must give 0, 1, 0 and 1.
+   * - lost_lock_read
+     - ``+test=lost_lock_read``
+     - Channel 7 of case ``lost_lock``, with a ``CH_STATE`` read placed
+       cycle by cycle against the sample that completes a lost-lock symbol
+       (below). One read must meet each of the first two lost locks in its
+       cycle, the first with the flag clear and the second with the flag
+       set, and each must leave the flag 1. The run prints the number of
+       reads that met a lost lock and fails below two.
+   * - lost_lock_restart
+     - ``+test=lost_lock_restart``
+     - Channel 7 of case ``lost_lock``, fed up to the symbol after its
+       first lost lock and then left idle. That symbol is delivered but not
+       counted in ``CH_SYMBOLS``, and changes neither ``CH_STATE`` nor the
+       carrier frequency. The start that follows keeps the carrier
+       frequency.
+       A restart written while the start waits wins: after 64 fresh samples
+       the channel reads the start values (blind, count and
+       ``CH_SYMBOLS`` equal to its fresh symbols, carrier frequency and
+       phase 0, the new epoch) with the flag clear, and its symbols equal
+       the case's from the first. A ``CH_STATE`` read between the restart
+       and the first fresh symbol returns the old state with the flag set.
 
 In every run the output beats must stay stable while ``m_axis_tready`` is
 low, every symbol beat carries ``m_axis_tlast``, and every status packet is
@@ -131,6 +169,9 @@ Plusargs
      - ``core_clk`` period in ns.
    * - ``+trace``
      - Prints every input beat taken and every output beat.
+   * - ``+cases=FOLDER``
+     - Folder of the cases (``tests/cases`` by default), for cases that a
+       patched model has generated elsewhere.
    * - ``+sram_fault=PATTERN``
      - Read by the macro models, which force one read bit of every macro
        whose instance path contains ``PATTERN``. The bench expects the
@@ -167,6 +208,9 @@ the stop, and the whole case that follows must match the model.
 
 A case is sent up to its last sample beat. Its closing status reads go
 once every expected symbol has arrived and 100 more cycles have passed.
+Reads between sample beats that a case lists in its ``pauses.hex`` wait in
+the same way, for the number of symbols of each channel that the file
+gives, and the run fails if a channel has delivered another number.
 After a ``LANE_CTRL`` write in a case, the bench polls ``LANE_STATUS`` until
 the lanes run as written, because the model takes no account of their
 start-up time.
@@ -252,9 +296,37 @@ symbol. ``lane_msymps`` leaves out 16 symbols at each end of each lane's
 stream, needs at least 256 in between, and is rounded to 0.1 Msymbol/s.
 
 A watchdog ends every run after 300,000 core cycles (800,000 for
-``acquire`` and 1,500,000 for ``acquire256``), and a beat that waits 20,000 cycles for ``s_axis_tready`` ends
+``acquire``, 1,500,000 for ``acquire256`` and 600,000 for
+``lost_lock_read``), and a beat that waits 20,000 cycles for ``s_axis_tready`` ends
 it at once.
 
+Lost-lock runs
+--------------
+
+The lost-lock runs other than ``lost_lock`` send the case's opening writes
+and then only the samples of channel 7, and expect its symbols alone. A
+channel's ``CH_STATE`` is read once the output has been quiet for 160
+cycles, which is longer than a sample takes to reach the output. The run
+finds each lost lock by feeding samples in steps that shrink as the
+loss-of-lock count nears its limit (128 samples outside the
+decision-directed state, 32 up to 20 below the limit, 4 up to 5 below it,
+then one), so the read that first shows the count at the limit follows the
+sample that completed the lost-lock symbol.
+
+``lost_lock_read`` then replays the channel from reset up to the sample
+before that one and lets the lane go idle. It sends the sample at the same
+phase of the lane's 16-cycle slots each time and a ``CH_STATE`` read a
+chosen number of cycles behind it, and reads ``CH_STATE`` again when the
+lane is idle. The count that the read returns dates it, because the lost
+lock writes the count and sets the flag in the same update. A read that
+still returns the count below the limit came in the cycle of the lost lock
+or before, so the flag must read as it stood and be 1 afterwards. A read
+that returns the count at the limit came later, so it must return 1 and
+leave 0. A search over the offsets finds the latest read of the first kind,
+which is the one in the cycle of the lost lock. The second lost lock is
+then tried at and around the same offset with the first left unread, so
+the meeting read returns 1 and must leave the flag 1.
+
 Running
 -------
 
diff --git a/tb/demod_tb.sv b/tb/demod_tb.sv
index 71f0223..e2945ba 100644
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -6,6 +6,7 @@ module demod_tb;
   localparam int OUT_WORDS = 1 << 17;
   localparam int STATUS_WORDS = 128;
   localparam int META_WORDS = 18;
+  localparam int PAUSE_WORDS = 1 + 17 * 64;
   localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
 
   // global registers
@@ -34,6 +35,8 @@ module demod_tb;
   localparam int CH_TIMING = 2;
   localparam int CH_ACQ = 7;
   localparam int CH_STATE = 8;
+  localparam int CH_CARRIER_FREQ = 11;
+  localparam int CH_PHASE = 12;
   localparam int CH_SYMBOLS = 14;
   localparam int CH_EPOCH = 15;
   localparam logic [19:0] CONFIG_RESET [8] = '{20'h00040, 20'h0A2D0, 20'h00040, 20'h00022,
@@ -48,6 +51,12 @@ module demod_tb;
   // lane before that sample reads its word, when the input buffers are empty.
   localparam int RESTART_REACH = 4;
 
+  // lost lock: the flag's bit in CH_STATE, a channel of case lost_lock that loses lock four times, and the quiet
+  // output cycles after which a lane that was given samples has finished them
+  localparam int LOST_BIT = 16;
+  localparam int LOST_LOCK_CHANNEL = 7;
+  localparam int IDLE_CYCLES = 160;
+
   localparam logic [3:0] OP_WRITE = 4'd1;
   localparam logic [3:0] OP_READ = 4'd2;
   localparam logic [3:0] CODE_OK = 4'd0;
@@ -120,6 +129,9 @@ module demod_tb;
 
   always @(posedge core_clk) cycle = cycle + 1;
 
+  // the lanes count their 16-cycle slots from the end of reset
+  always @(posedge rst_n) release_cycle = cycle;
+
   // design
   logic rst_n;
   logic adc_rst_n;
@@ -281,6 +293,14 @@ module demod_tb;
   int case_samples_end;
   int case_lanes;
   logic [19:0] case_symbols [16][$];
+  string cases_folder;
+  logic [31:0] case_pauses [PAUSE_WORDS];
+  int case_pause_count;
+
+  // lost-lock runs
+  int channel_beats [$];
+  longint symbol_cycles [16];
+  longint release_cycle;
 
   // test access port and BIST
   bit trace;
@@ -536,6 +556,7 @@ module demod_tb;
     static task automatic symbol_received(input int channel, input logic [19:0] data);
       int skip;
       symbols_total = symbols_total + 1;
+      symbol_cycles[channel] = cycle;
       if (record_times)
         lane_times[channel / 8].push_back($realtime);
       if (channel_ignored[channel])
@@ -835,7 +856,7 @@ module demod_tb;
     static task automatic load_case(input string name);
       string folder;
       int counts [16];
-      folder = {"tests/cases/", name, "/"};
+      folder = {cases_folder, "/", name, "/"};
       if (!file_exists({folder, "in.hex"}) || !file_exists({folder, "out.hex"}) || !file_exists({folder, "status.hex"})
           || !file_exists({folder, "meta.hex"})) begin
         fail($sformatf("vectors of case %s are missing in %s", name, folder));
@@ -854,6 +875,15 @@ module demod_tb;
       if (case_out_count > 0)
         $readmemh({folder, "out.hex"}, case_out, 0, case_out_count - 1);
       $readmemh({folder, "status.hex"}, case_status);
+      case_pause_count = 0;
+      if (file_exists({folder, "pauses.hex"})) begin
+        $readmemh({folder, "pauses.hex"}, case_pauses);
+        case_pause_count = int'(case_pauses[0]);
+        if (case_pause_count < 1 || 1 + 17 * case_pause_count > PAUSE_WORDS) begin
+          fail($sformatf("case %s: %0d pauses do not fit the bench", name, case_pause_count));
+          finish_run();
+        end
+      end
 
       case_lanes = 0;
       case_samples_end = 0;
@@ -905,6 +935,8 @@ module demod_tb;
         word = case_in[index];
         if (word[28] ? !with_control : !lanes[word[27]] || (channel >= 0 && int'(word[27:24]) != channel))
           continue;
+        if (word[28])
+          pause_before(index);
         beat_from_file = 1'b1;
         lane_ctrl_touched = 1'b0;
         send(word);
@@ -917,6 +949,47 @@ module demod_tb;
       end
     endtask
 
+    // A case's pauses.hex lists the control beats that expect an idle slice, each with the symbols that every
+    // channel has delivered by then. Such a beat waits for those symbols and for the samples still in flight.
+    static task automatic pause_before(input int index);
+      int position;
+      int quiet;
+      longint seen;
+      bit short;
+      position = -1;
+      for (int pause = 0; pause < case_pause_count; pause++) begin
+        if (int'(case_pauses[1 + 17 * pause]) == index)
+          position = 1 + 17 * pause;
+      end
+      if (position < 0)
+        return;
+      quiet = 0;
+      seen = symbols_total;
+      short = 1'b1;
+      while (short && quiet < 3000) begin
+        short = 1'b0;
+        for (int channel = 0; channel < 16; channel++) begin
+          if (!channel_ignored[channel]
+              && case_symbols[channel].size() - expected_symbols[channel].size() < int'(case_pauses[position + 1 + channel]))
+            short = 1'b1;
+        end
+        if (short) begin
+          @(posedge core_clk);
+          quiet = symbols_total == seen ? quiet + 1 : 0;
+          seen = symbols_total;
+        end
+      end
+      for (int channel = 0; channel < 16; channel++) begin
+        if (!channel_ignored[channel]
+            && case_symbols[channel].size() - expected_symbols[channel].size() != int'(case_pauses[position + 1 + channel]))
+          fail($sformatf("channel %0d: %0d symbols before beat %0d of the case, which expects %0d", channel,
+                         case_symbols[channel].size() - expected_symbols[channel].size(), index,
+                         case_pauses[position + 1 + channel]));
+      end
+      settle(100);
+      pace_due = real'(cycle);
+    endtask
+
     // The status reads that end a case expect an idle slice, so they wait for the last symbol and the samples
     // still in flight.
     static task automatic play_case();
@@ -1979,8 +2052,393 @@ module demod_tb;
       expect_register(ADDR_ID, CODE_OK, ID_VALUE, "core after trst_n");
     endtask
 
+    // lost lock
+
+    // Sends the opening writes of the loaded case and expects the symbols of one channel alone, whose samples the
+    // run then feeds itself.
+    static task automatic start_channel(input int channel);
+      channel_beats.delete();
+      for (int index = 0; index < case_samples_end; index++) begin
+        if (!case_in[index][28] && int'(case_in[index][27:24]) == channel)
+          channel_beats.push_back(index);
+      end
+      clear_expectations(2'b11);
+      for (int index = 0; index < case_symbols[channel].size(); index++)
+        expected_symbols[channel].push_back(case_symbols[channel][index]);
+      play(0, channel_beats[0], 2'b11, 1'b1, channel);
+    endtask
+
+    // samples first to last - 1 of the channel, then a quiet output until the lane has finished them
+    static task automatic feed(input int first, input int last);
+      for (int sample = first; sample < last && sample < channel_beats.size(); sample++)
+        send(case_in[channel_beats[sample]]);
+      quiesce(IDLE_CYCLES, 1'b0);
+    endtask
+
+    static task automatic read_status(input int channel, input int offset, output logic [19:0] value);
+      logic [3:0] code;
+      read_register(channel_address(channel, offset), code, value);
+      if (code !== CODE_OK)
+        fail($sformatf("channel %0d offset %0d answered with code %0d", channel, offset, code));
+    endtask
+
+    static task automatic expect_status(input int channel, input int offset, input logic [19:0] value,
+                                        input string what);
+      logic [19:0] got;
+      read_status(channel, offset, got);
+      if (got !== value)
+        fail($sformatf("channel %0d %s: offset %0d reads %05h, expected %05h", channel, what, offset, got, value));
+    endtask
+
+    static task automatic lock_limit(input int channel, output int limit);
+      logic [19:0] value;
+      read_status(channel, CH_ACQ, value);
+      limit = 64 * (int'(value[11:8]) + 1);
+    endtask
+
+    // decision-directed with the loss-of-lock count at the limit: lost lock, with the fresh start still to come
+    static function automatic bit at_limit(input logic [19:0] value, input int limit);
+      return value[1:0] == 2'd2 && int'(value[15:2]) >= limit;
+    endfunction
+
+    // Feeds the channel from sample next on and reads CH_STATE whenever the lane is idle, in steps that shrink to one
+    // sample as the loss-of-lock count nears the limit, until a read finds the count at the limit. The last sample
+    // fed then completed the symbol that lost lock. Every read must return the lost flag exactly when the channel
+    // lost lock since the read before, and a read that returns it must clear it. state holds the latest CH_STATE,
+    // previous the one before, and again the read that follows a flag read as 1.
+    static task automatic approach_lost_lock(input int channel, input int limit, inout int next,
+                                             inout logic [19:0] state, output logic [19:0] previous,
+                                             output logic [19:0] again, output bit found);
+      logic [19:0] value;
+      bit lost;
+      int step;
+      found = 1'b0;
+      previous = state;
+      again = state;
+      while (!found && next < channel_beats.size()) begin
+        if (state[1:0] != 2'd2 || at_limit(state, limit))
+          step = 128;
+        else if (int'(state[15:2]) < limit - 20)
+          step = 32;
+        else if (int'(state[15:2]) < limit - 5)
+          step = 4;
+        else
+          step = 1;
+        if (next + step > channel_beats.size())
+          step = channel_beats.size() - next;
+        feed(next, next + step);
+        next = next + step;
+        read_status(channel, CH_STATE, value);
+        lost = at_limit(value, limit) && !at_limit(state, limit)
+               || state[1:0] == 2'd2 && !at_limit(state, limit) && value[1:0] != 2'd2;
+        if (value[19:17] !== 3'b0 || value[LOST_BIT] !== lost)
+          fail($sformatf("channel %0d: CH_STATE %05h after sample %0d, %05h before, must read the lost flag as %0d",
+                         channel, value, next, state, lost));
+        if (lost && !at_limit(value, limit))
+          fail($sformatf("channel %0d lost lock and started again within %0d samples, which the run cannot place",
+                         channel, step));
+        again = value;
+        if (value[LOST_BIT] === 1'b1) begin
+          read_status(channel, CH_STATE, again);
+          if (again !== {4'h0, value[15:0]})
+            fail($sformatf("channel %0d: CH_STATE %05h after a read of %05h, which must clear the lost flag", channel,
+                           again, value));
+        end
+        found = at_limit(value, limit) && !at_limit(state, limit);
+        previous = state;
+        state = value;
+      end
+    endtask
+
+    // the channel's remaining symbols are never sent
+    static task automatic finish_channel(input int channel, input string what);
+      expected_symbols[channel].delete();
+      drain();
+      expect_clean_counters(what);
+    endtask
+
+    // Case lost_lock: channels 0, 7, 8 and 15 lose lock, each in mid-burst and at the end of a burst, with idle
+    // cycles on the input and m_axis_tready low on one cycle in twenty. Every symbol and status packet is compared.
+    static task automatic test_lost_lock();
+      gap_percent = 10;
+      ready_percent = 95;
+      run_case("lost_lock");
+    endtask
+
+    // The run feeds one channel of case lost_lock and reads CH_STATE whenever the lane is idle. The reads around its
+    // first two lost locks return the flag as 0 before, 1 and 0 between them, and 1 after.
+    static task automatic test_lost_lock_flag();
+      logic [19:0] state;
+      logic [19:0] previous;
+      logic [19:0] again;
+      int flags [$];
+      longint symbols [2];
+      longint base;
+      int channel;
+      int limit;
+      int next;
+      bit found;
+      load_case("lost_lock");
+      power_on();
+      wait_lanes(20'h1);
+      channel = LOST_LOCK_CHANNEL;
+      start_channel(channel);
+      lock_limit(channel, limit);
+      base = symbols_matched[channel];
+      next = 0;
+      state = 20'h0;
+      for (int lost = 0; lost < 2; lost++) begin
+        approach_lost_lock(channel, limit, next, state, previous, again, found);
+        if (!found) begin
+          fail($sformatf("channel %0d lost lock %0d times, expected 2", channel, lost));
+          break;
+        end
+        symbols[lost] = symbols_matched[channel] - base - 1;
+        if (lost == 0)
+          flags.push_back(int'(previous[LOST_BIT]));
+        flags.push_back(int'(state[LOST_BIT]));
+        if (lost == 0)
+          flags.push_back(int'(again[LOST_BIT]));
+      end
+      if (flags.size() == 4) begin
+        $display("channel %0d lost lock at symbols %0d and %0d; the lost flag read before, between and after: %0d %0d %0d %0d",
+                 channel, symbols[0], symbols[1], flags[0], flags[1], flags[2], flags[3]);
+        if (flags[0] != 0 || flags[1] != 1 || flags[2] != 0 || flags[3] != 1)
+          fail("the lost flag read around two lost locks must give 0, 1, 0, 1");
+      end
+      finish_channel(channel, "lost_lock_flag");
+    endtask
+
+    // From reset, feeds the channel up to sample sample - 1 and lets the lane go idle. Then sends that sample, which
+    // completes a symbol that loses lock, at a fixed phase of the lane's 16-cycle slots, and a CH_STATE read offset
+    // cycles after it, and reads CH_STATE again once the lane is idle. delay gives the cycles from the sample to the
+    // symbol's beat.
+    static task automatic read_trial(input int channel, input int sample, input int offset, output logic [19:0] first,
+                                     output logic [19:0] second, output longint delay);
+      longint sent;
+      longint base;
+      reset_slice();
+      start_channel(channel);
+      feed(0, sample);
+      while ((cycle - release_cycle) % 16 != 0)
+        @(posedge core_clk);
+      base = symbols_matched[channel];
+      send(case_in[channel_beats[sample]]);
+      sent = beat_cycle;
+      settle(offset - 1);
+      read_status(channel, CH_STATE, first);
+      if (beat_cycle - sent != longint'(offset))
+        fail($sformatf("the read went %0d cycles after the sample, not %0d", beat_cycle - sent, offset));
+      quiesce(IDLE_CYCLES, 1'b0);
+      read_status(channel, CH_STATE, second);
+      delay = symbol_cycles[channel] - sent;
+      if (symbols_matched[channel] != base + 1)
+        fail($sformatf("sample %0d of channel %0d gave %0d symbols, expected 1", sample, channel,
+                       symbols_matched[channel] - base));
+      $display("sample %0d, read %0d cycles after it: CH_STATE %05h, then %05h; symbol beat %0d cycles after it",
+               sample, offset, first, second, delay);
+    endtask
+
+    // One read trial, judged by the loss-of-lock count that the read returns, which the lost lock updates in the
+    // same cycle as it sets the flag. A read that still returns the count below the limit came no later than the
+    // lost lock, which is newer, so the flag must read as it stood before (set_before) and be 1 after. A read that
+    // returns the count at the limit came after it, so it must return the flag as 1 and clear it.
+    static task automatic judged_trial(input int channel, input int sample, input int offset, input int limit,
+                                       input bit set_before, output bit ahead, output longint delay);
+      logic [19:0] first;
+      logic [19:0] second;
+      read_trial(channel, sample, offset, first, second, delay);
+      ahead = !at_limit(first, limit);
+      if (ahead && (first[LOST_BIT] !== set_before || second[LOST_BIT] !== 1'b1))
+        fail($sformatf("a read %0d cycles after the sample, before the lost lock or in its cycle, returned %05h and left %05h; the flag must read %0d and then 1",
+                       offset, first, second, set_before));
+      if (!ahead && (first[LOST_BIT] !== 1'b1 || second[LOST_BIT] !== 1'b0))
+        fail($sformatf("a read %0d cycles after the sample, after the lost lock, returned %05h and left %05h; the flag must read 1 and then 0",
+                       offset, first, second));
+    endtask
+
+    // The latest read offset from the sample that completes a lost-lock symbol at which the read still returns the
+    // old count is the read in the cycle of the lost lock. It is found from the first lost lock with the flag clear,
+    // and near the same offset from the second lost lock with the first left unread, so with the flag set.
+    static task automatic test_lost_lock_read();
+      logic [19:0] state;
+      logic [19:0] previous;
+      logic [19:0] again;
+      longint delay;
+      longint ignored;
+      int samples [2];
+      int channel;
+      int limit;
+      int next;
+      int early;
+      int late;
+      int middle;
+      int tries;
+      int meets;
+      bit found;
+      bit ahead;
+      bit behind;
+      bit calibrated;
+      load_case("lost_lock");
+      power_on();
+      wait_lanes(20'h1);
+      channel = LOST_LOCK_CHANNEL;
+      start_channel(channel);
+      lock_limit(channel, limit);
+      next = 0;
+      state = 20'h0;
+      for (int lost = 0; lost < 2; lost++) begin
+        approach_lost_lock(channel, limit, next, state, previous, again, found);
+        if (!found) begin
+          fail($sformatf("channel %0d lost lock %0d times, expected 2", channel, lost));
+          finish_channel(channel, "lost_lock_read");
+          return;
+        end
+        samples[lost] = next - 1;
+      end
+      meets = 0;
+
+      // flag clear before
+      early = 1;
+      judged_trial(channel, samples[0], early, limit, 1'b0, ahead, delay);
+      late = int'(delay) + 4;
+      judged_trial(channel, samples[0], late, limit, 1'b0, behind, ignored);
+      behind = !behind;
+      calibrated = ahead && behind;
+      if (!calibrated)
+        fail($sformatf("reads 1 and %0d cycles after the sample do not enclose the lost lock", late));
+      while (calibrated && late - early > 1) begin
+        middle = (early + late) / 2;
+        judged_trial(channel, samples[0], middle, limit, 1'b0, ahead, ignored);
+        if (ahead)
+          early = middle;
+        else
+          late = middle;
+      end
+      if (calibrated) begin
+        meets = meets + 1;
+        $display("flag clear: the read %0d cycles after the sample meets the lost lock", early);
+      end
+
+      // flag set before, from the same offset on
+      found = 1'b0;
+      tries = 0;
+      while (calibrated && !found && tries < 6) begin
+        judged_trial(channel, samples[1], early, limit, 1'b1, ahead, ignored);
+        if (!ahead) begin
+          early = early - 1;
+        end else begin
+          judged_trial(channel, samples[1], early + 1, limit, 1'b1, ahead, ignored);
+          if (ahead)
+            early = early + 1;
+          else
+            found = 1'b1;
+        end
+        tries = tries + 1;
+      end
+      if (found) begin
+        meets = meets + 1;
+        $display("flag set: the read %0d cycles after the sample meets the lost lock", early);
+      end
+      $display("reads that met a lost lock in its cycle: %0d", meets);
+      if (meets < 2)
+        fail("a read must meet a lost lock in its cycle with the flag clear and with it set");
+      finish_channel(channel, "lost_lock_read");
+    endtask
+
+    // One channel of case lost_lock is fed up to the symbol after its first lost lock and left idle, so the start
+    // after the lost lock waits for the next symbol. Without a restart that start keeps the carrier frequency. A
+    // restart written while it waits wins: the fresh channel starts from the start values, carrier frequency
+    // included, with the flag clear, and a read between the restart and the first fresh symbol returns the flag.
+    static task automatic test_lost_lock_restart();
+      logic [19:0] state;
+      logic [19:0] previous;
+      logic [19:0] again;
+      logic [19:0] frequency;
+      logic [19:0] control;
+      logic [19:0] value;
+      logic [1:0] epoch;
+      longint base;
+      longint lost_symbol;
+      longint fresh;
+      int channel;
+      int limit;
+      int next;
+      int pending_end;
+      bit found;
+      load_case("lost_lock");
+      power_on();
+      wait_lanes(20'h1);
+      channel = LOST_LOCK_CHANNEL;
+      start_channel(channel);
+      lock_limit(channel, limit);
+      base = symbols_matched[channel];
+      next = 0;
+      state = 20'h0;
+      approach_lost_lock(channel, limit, next, state, previous, again, found);
+      if (!found) begin
+        fail($sformatf("channel %0d never lost lock", channel));
+        finish_channel(channel, "lost_lock_restart");
+        return;
+      end
+      lost_symbol = symbols_matched[channel] - base - 1;
+      read_status(channel, CH_CARRIER_FREQ, frequency);
+      if (frequency == 20'h0)
+        fail($sformatf("channel %0d lost lock with the carrier frequency at 0, which cannot tell a kept frequency from a cleared one",
+                       channel));
+
+      // the symbol after the lost lock: delivered, but neither counted nor writing state
+      while (symbols_matched[channel] - base < lost_symbol + 2 && next < channel_beats.size()) begin
+        feed(next, next + 1);
+        next = next + 1;
+      end
+      pending_end = next;
+      expect_status(channel, CH_SYMBOLS, 20'(lost_symbol + 1), "after the symbol that follows a lost lock");
+      expect_status(channel, CH_STATE, {4'h0, state[15:0]}, "after the symbol that follows a lost lock");
+      expect_status(channel, CH_CARRIER_FREQ, frequency, "after the symbol that follows a lost lock");
+
+      // the start after the lost lock keeps the carrier frequency
+      feed(next, next + 32);
+      fresh = symbols_matched[channel] - base - lost_symbol - 2;
+      expect_status(channel, CH_STATE, 20'(fresh << 2), "started after a lost lock");
+      expect_status(channel, CH_SYMBOLS, 20'(fresh), "started after a lost lock");
+      expect_status(channel, CH_CARRIER_FREQ, frequency, "started after a lost lock");
+
+      // a restart while that start is pending, then a read before the first fresh symbol in the second round
+      for (int round = 0; round < 2; round++) begin
+        reset_slice();
+        start_channel(channel);
+        base = symbols_matched[channel];
+        feed(0, pending_end);
+        if (symbols_matched[channel] - base != lost_symbol + 2)
+          fail($sformatf("channel %0d gave %0d symbols up to the pending start, before %0d", channel,
+                         symbols_matched[channel] - base, lost_symbol + 2));
+        expect_status(channel, CH_CARRIER_FREQ, frequency, "with the start after a lost lock pending");
+        read_status(channel, CH_CTRL, control);
+        write_register(channel_address(channel, CH_CTRL), control | 20'h2);
+        epoch = control[3:2] + 2'd1;
+        if (round == 1)
+          expect_status(channel, CH_STATE, {4'h1, state[15:0]}, "restarted, before its first fresh symbol");
+        expected_symbols[channel].delete();
+        for (int index = 0; index < case_symbols[channel].size(); index++)
+          expected_symbols[channel].push_back(case_symbols[channel][index]);
+        base = symbols_matched[channel];
+        feed(0, 64);
+        fresh = symbols_matched[channel] - base;
+        expect_status(channel, CH_STATE, 20'(fresh << 2), "restarted while a start was pending");
+        expect_status(channel, CH_SYMBOLS, 20'(fresh), "restarted while a start was pending");
+        expect_status(channel, CH_CARRIER_FREQ, 20'h0, "restarted while a start was pending");
+        expect_status(channel, CH_PHASE, 20'h0, "restarted while a start was pending");
+        expect_status(channel, CH_EPOCH, {16'h0, epoch, epoch}, "restarted while a start was pending");
+        $display("channel %0d restarted with its start pending after symbol %0d (carrier frequency %0d): %0d fresh symbols",
+                 channel, lost_symbol, $signed(frequency[15:0]), fresh);
+      end
+      finish_channel(channel, "lost_lock_restart");
+    endtask
+
     static task automatic run(input string name);
-      watchdog_cycles = name == "acquire256" ? 1500000 : name == "acquire" ? 800000 : 300000;
+      watchdog_cycles = name == "acquire256" ? 1500000 : name == "acquire" ? 800000
+                        : name == "lost_lock_read" ? 600000 : 300000;
       case (name)
         "acquire": test_acquire();
         "acquire256": test_acquire256();
@@ -1993,6 +2451,10 @@ module demod_tb;
         "backpressure": test_backpressure();
         "bist": test_bist();
         "tap": test_tap();
+        "lost_lock": test_lost_lock();
+        "lost_lock_flag": test_lost_lock_flag();
+        "lost_lock_read": test_lost_lock_read();
+        "lost_lock_restart": test_lost_lock_restart();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
@@ -2081,6 +2543,7 @@ module demod_tb;
     case_in_count = 0;
     case_out_count = 0;
     case_lanes = 0;
+    release_cycle = 0;
     tap_state = TAP_RESET;
     tap_checked = 1'b0;
     fault_lane = -1;
@@ -2090,10 +2553,13 @@ module demod_tb;
       channel_ignored[channel] = 1'b0;
       channel_lossy[channel] = 1'b0;
       channel_restarting[channel] = 1'b0;
+      symbol_cycles[channel] = 0;
     end
     bench::scoreboard_reset();
 
     trace = $test$plusargs("trace");
+    if (!$value$plusargs("cases=%s", cases_folder))
+      cases_folder = "tests/cases";
     if (!$value$plusargs("test=%s", test_name))
       test_name = "acquire";
     $display("test %s, core_clk %.3f ns, adc_clk %.3f ns", test_name, core_period, adc_period);
