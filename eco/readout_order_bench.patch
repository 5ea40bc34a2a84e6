--- a/tb/zfft_tb.sv
+++ b/tb/zfft_tb.sv
@@ -24,6 +24,9 @@
   localparam logic [3:0] OP_CHECK_ARMED = 4'd8;
   localparam logic [3:0] OP_FIGURE = 4'd9;
   localparam logic [3:0] OP_SCAN_MODE = 4'd10;
+  localparam logic [3:0] OP_STALL = 4'd11;
+  localparam logic [3:0] OP_RELEASE_LAST = 4'd12;
+  localparam logic [3:0] OP_CHECK_OFFER = 4'd13;
   localparam logic [3:0] OP_END = 4'd15;
 
   localparam int SAMPLES_FULL = 1;
@@ -105,6 +108,7 @@
   logic [15:0] window_words [0:WINDOW_WORDS-1];
   logic [63:0] spectrum_words [0:SPECTRUM_WORDS-1];
   logic [31:0] table_words [0:TABLE_WORDS-1];
+  logic [8:0] readout_order [0:BINS-1];
 
   string test_name = "";
   string case_folder = "";
@@ -145,7 +149,15 @@
   int closed = 0;
   int done = 0;
   int spectrum = 0;
-  int bin_number = 0;
+  int position = 0;
+  longint last_transfer_cycle = 0;
+  logic [8:0] last_transfer_bin = '0;
+  logic armed_due = 1'b0;
+  int stall_first = 0;
+  int stall_count = 0;
+  int stall_cycles = 0;
+  int stall_spent = 0;
+  int stall_position = -1;
   int firsts = 0;
   logic hold_last = 1'b1;
   logic last_done = 1'b0;
@@ -216,11 +228,26 @@
     $readmemh({case_folder, "/", test_name, "/window.memh"}, window_words);
     $readmemh({case_folder, "/", test_name, "/spectra.memh"}, spectrum_words);
     $readmemh({case_folder, "/samples.memh"}, table_words);
+    $readmemh({case_folder, "/readout.memh"}, readout_order);
     if (params[0] !== 32'd1) begin
       $display("BENCH FAIL: case %s not found or of another format", test_name);
       $finish;
     end
 
+    // Accept only a readout order that names every bin once
+    begin
+      logic [BINS-1:0] named;
+      named = '0;
+      for (int index = 0; index < BINS; index++) begin
+        if ($isunknown(readout_order[index]) || named[readout_order[index]]) begin
+          $display("BENCH FAIL: %s/readout.memh is missing or names a bin twice (position %0d)",
+                   case_folder, index);
+          $finish;
+        end
+        named[readout_order[index]] = 1'b1;
+      end
+    end
+
     // The case's ring timing is worked out for its own core period
     if (period_ns * 1000.0 < real'(params[1]) - 0.5 || period_ns * 1000.0 > real'(params[1]) + 0.5) begin
       $display("BENCH FAIL: case %s was generated for a %0d ps clock, not %0.3f ns",
@@ -382,6 +409,7 @@
     check_done(done_seen);
     if (started && closed > spectrum && armed_seen && core_live_before >= 3)
       error("trig_armed high while a readout is pending");
+    check_armed_after_readout(armed_seen);
 
     // Readout
     ready_now = pick_ready(valid_seen, index_seen);
@@ -425,8 +453,20 @@
     if (waiting && ready_mode == READY_LOW)
       ready_now = 1'b1;
 
+    // Stall the bins that the program names
+    if (stall_count > 0 && valid_seen && position >= stall_first && position < stall_first + stall_count) begin
+      if (stall_position != position) begin
+        stall_position = position;
+        stall_spent = 0;
+      end
+      if (stall_cycles == 0 || stall_spent < stall_cycles) begin
+        ready_now = 1'b0;
+        stall_spent++;
+      end
+    end
+
     // The last bin waits for the program, so that trig_armed stays low until then
-    if (hold_last && valid_seen && index_seen == 9'd511)
+    if (hold_last && valid_seen && position == BINS - 1)
       ready_now = 1'b0;
     return ready_now;
   endfunction
@@ -469,9 +509,23 @@
     last_done = done_seen;
   endtask
 
+  // With the readout's last bin transferred at edge x, trig_armed is high after
+  // edge x + 1 if enable is set, and low after edge x
+  task automatic check_armed_after_readout(input logic armed_seen);
+    if (!started || core_live_before < 3 || last_transfer_cycle == 0)
+      return;
+    if (cycle == last_transfer_cycle + 1 && armed_seen)
+      fail_now($sformatf("trig_armed high after the edge that transferred the readout's last bin (bin %0d at clock %0d), one edge early",
+                         last_transfer_bin, last_transfer_cycle));
+    else if (cycle == last_transfer_cycle + 2 && armed_seen !== armed_due)
+      fail_now($sformatf("trig_armed %b after the edge that follows the transfer of the readout's last bin (bin %0d at clock %0d), expected %b",
+                         armed_seen, last_transfer_bin, last_transfer_cycle, armed_due));
+  endtask
+
   task automatic check_readout(input logic valid_seen, input logic ready_now,
                                input logic [63:0] bin_seen, input logic [8:0] index_seen);
     logic [63:0] expected;
+    logic [8:0] due;
     // Outputs hold while the bin waits for spec_ready
     if (last_valid_out && !last_ready && core_live_before >= 3) begin
       if (!valid_seen || bin_seen !== last_bin || index_seen !== last_index)
@@ -501,25 +555,33 @@
       error("more spectra than the case expects");
       return;
     end
-    expected = spectrum_words[spectrum * BINS + bin_number];
-    if (index_seen !== 9'(bin_number))
-      error($sformatf("spectrum %0d: index %0d where bin %0d was due", spectrum, index_seen, bin_number));
+    // Look the bin up by its index, after checking the index against the readout order
+    due = readout_order[position];
+    expected = spectrum_words[spectrum * BINS + int'(due)];
+    if (index_seen !== due)
+      error($sformatf("spectrum %0d: index %0d where bin %0d was due (readout position %0d)",
+                      spectrum, index_seen, due, position));
     else if (bin_seen !== expected)
       error($sformatf("spectrum %0d bin %0d: expected I %0d Q %0d, got I %0d Q %0d", spectrum,
-                      bin_number, $signed(expected[63:32]), $signed(expected[31:0]),
+                      due, $signed(expected[63:32]), $signed(expected[31:0]),
                       $signed(bin_seen[63:32]), $signed(bin_seen[31:0])));
-    bin_number++;
-    if (bin_number == BINS) begin
-      bin_number = 0;
+    position++;
+    if (position == BINS) begin
+      position = 0;
       spectrum++;
-      $display("zfft_tb: spectrum %0d of %0d read at clock %0d", spectrum, spectra_expected, cycle);
+      last_transfer_cycle = cycle;
+      last_transfer_bin = due;
+      $display("zfft_tb: spectrum %0d of %0d read at clock %0d, ending with bin %0d",
+               spectrum, spectra_expected, cycle, due);
     end
   endtask
 
   task automatic run_program(input logic armed_seen);
     if (waiting) begin
       if (!wait_done) begin
-        if (spectrum >= closed && (!wait_armed || armed_seen))
+        if (spectrum >= closed && wait_armed && !armed_seen && cycle > last_transfer_cycle + 2)
+          fail_now("trig_armed low in a wait with enable set and no readout pending");
+        else if (spectrum >= closed && (!wait_armed || armed_seen))
           wait_done = 1'b1;
         else if (cycle > wait_limit)
           fail_now($sformatf("wait for the readout timed out: %0d of %0d spectra read, trig_armed %b",
@@ -580,19 +642,36 @@
       OP_CORE_RESET_ON: begin
         rst_core_n = 1'b0;
         if (args[0] && spectrum < closed) begin
-          $display("zfft_tb: core reset drops the readout of spectrum %0d at bin %0d", spectrum, bin_number);
+          $display("zfft_tb: core reset drops the readout of spectrum %0d at readout position %0d (bin %0d)",
+                   spectrum, position, readout_order[position]);
           spectrum++;
-          bin_number = 0;
+          position = 0;
           if (done < spectrum)
             done = spectrum;
         end
         last_valid_out = 1'b0;
+        stall_count = 0;
       end
       OP_CORE_RESET_OFF: begin
         rst_core_n = 1'b1;
         sample_number = 0;
       end
       OP_SCAN_MODE: scan_mode = args[0];
+      OP_STALL: begin
+        stall_first = int'(args[9:0]);
+        stall_count = int'(args[19:10]);
+        stall_cycles = int'(args[43:20]);
+        stall_position = -1;
+      end
+      OP_RELEASE_LAST: begin
+        hold_last = 1'b0;
+        armed_due = args[0];
+      end
+      OP_CHECK_OFFER: begin
+        if (!last_valid_out || last_ready || position != int'(args[9:0]) || last_index !== readout_order[args[9:0]])
+          error($sformatf("readout position %0d not held on offer (valid %b ready %b at position %0d): index %0d where bin %0d was due",
+                          args[9:0], last_valid_out, last_ready, position, last_index, readout_order[args[9:0]]));
+      end
       OP_CHECK_ARMED: begin
         if (trig_armed !== args[0])
           error($sformatf("trig_armed %b, expected %b", trig_armed, args[0]));
@@ -608,7 +687,9 @@
         wait_done = 1'b0;
         wait_armed = args[0];
         wait_limit = cycle + longint'(args[31:8]);
+        armed_due = args[0];
         hold_last = 1'b0;
+        stall_count = 0;
         sample_mode = 0;
         ending = (word[127:124] == OP_END);
       end
--- a/model/zfft_model.py
+++ b/model/zfft_model.py
@@ -181,6 +181,10 @@
     return sum_i, sum_q
 
 
+# Readout in ascending frequency: the negative frequencies, bins 256 to 511, come first
+READOUT_ORDER = np.concatenate([np.arange(N // 2, N), np.arange(0, N // 2)])
+
+
 def pack_bin(sum_i, sum_q):
     return ((int(sum_i) & 0xFFFFFFFF) << 32) | (int(sum_q) & 0xFFFFFFFF)
 
--- a/model/timeline.py
+++ b/model/timeline.py
@@ -17,6 +17,9 @@
 OP_CHECK_ARMED = 8
 OP_FIGURE = 9
 OP_SCAN_MODE = 10
+OP_STALL = 11
+OP_RELEASE_LAST = 12
+OP_CHECK_OFFER = 13
 OP_END = 15
 
 SAMPLES_OFF = 0
@@ -185,6 +188,11 @@
         self.acquisition = None
         self.acquisitions = []
         self.readout_pending = False
+        self.readout_end = None
+        self.hold_last = True
+        self.last_bin_held = False
+        self.ready_mode = READY_HIGH
+        self.stall_positions = range(0)
         self.window = np.full(model.N, -1, dtype=np.int64)
         self.window_writes = []
         self.trigger_ops = []
@@ -290,7 +298,7 @@
             raise CaseError(f"{self.name}: queue occupancy open at cycle {self.cycle}"
                             f" (between {least} and {most})")
         reasons = []
-        if not (config["enable"] and not self.readout_pending):
+        if not (config["enable"] and not self.readout_open()):
             reasons.append("not armed")
         if not aligner.holdoff_passes(count, samples_taken):
             reasons.append("holdoff")
@@ -337,6 +345,7 @@
                 acquisition.closed = True
                 self.expected_spectra.append(acquisition)
                 self.readout_pending = True
+                self.readout_end = None
                 self.acquisition = None
                 op["args"] |= (1 << 57) | (1 << 59)
             elif maybe is None and config["enable"]:
@@ -371,6 +380,9 @@
     def step(self):
         cycle = self.cycle
         self.core_live = self.next_core_live()
+        if self.readout_end is not None and cycle >= self.readout_end + 2:
+            self.readout_pending = False
+            self.readout_end = None
         if self.core_live < 3:
             self.live_since = cycle + 1
 
@@ -467,6 +479,8 @@
 
     def ring_go(self, entries):
         """Start the ring driver on a list of entries; returns when they end (core cycle)."""
+        if not self.hold_last:
+            raise CaseError(f"{self.name}: ring job between a release of the last bin and the next wait")
         go_ps = self.seg_ps(self.cycle)
         if go_ps < self.ring_free_ps:
             raise CaseError(f"{self.name}: ring driver still busy")
@@ -649,6 +663,7 @@
 
     def set_ready(self, mode):
         self.emit(OP_READY, mode)
+        self.ready_mode = mode
 
     def trigger(self, count=None, frac=0, offset=None, lateness=None):
         """Drive a trigger at the next edge.
@@ -695,9 +710,28 @@
 
     def check_armed(self):
         config = self.current_config()
-        armed = int(bool(config["enable"]) and not self.readout_pending)
+        armed = int(bool(config["enable"]) and not self.readout_open())
         self.emit(OP_CHECK_ARMED, armed)
 
+    def readout_open(self):
+        """Whether rule 1 sees a readout pending for a decision or trig_armed in this cycle.
+
+        With bin 255 transferred at edge x, trig_armed is high after edge x + 1, so a
+        trigger taken at edge x + 1 (decided in cycle x + 2) is the first to pass."""
+        if not self.readout_pending:
+            return False
+        if self.readout_end is not None:
+            return self.cycle < self.readout_end + 2
+        if self.hold_last:
+            return True
+
+        # Take a readout as pending until its N transfers could have followed the last record
+        last = self.expected_spectra[-1].records[-1]
+        if last.end_lo is None or self.cycle <= last.end_lo + model.N:
+            return True
+        raise CaseError(f"{self.name}: decision or trig_armed at cycle {self.cycle} meets a"
+                        " readout whose last transfer is not known")
+
     def core_reset_on(self):
         if self.active_updates:
             raise CaseError(f"{self.name}: core reset meets a ring update in flight")
@@ -708,6 +742,9 @@
         self.records = []
         self.acquisition = None
         self.readout_pending = False
+        self.readout_end = None
+        self.last_bin_held = False
+        self.stall_positions = range(0)
         self.aligner = model.Aligner()
         self.config_changes.append(("reset", self.cycle, self.cycle, {}))
         self.core_resets.append([self.seg_ps(self.cycle), None, self.scan_mode])
@@ -750,6 +787,10 @@
         self.sample_mode = SAMPLES_OFF
         self.last_valid = False
         self.readout_pending = False
+        self.readout_end = None
+        self.hold_last = True
+        self.last_bin_held = False
+        self.stall_positions = range(0)
         self.records = []
         self.cycle += WAIT_GAP
         self.segment_start = self.cycle
@@ -766,6 +807,36 @@
         assert maybe is None
         return config
 
+    def stall(self, first, count=1, cycles=0):
+        """Hold spec_ready low on readout positions first to first + count - 1.
+
+        Each position is stalled for `cycles` clocks, or until the next stall, wait or
+        core reset with 0. A count of 0 ends the stall."""
+        assert 0 <= first < model.N and 0 <= count <= model.N and 0 <= cycles < (1 << 24)
+        self.emit(OP_STALL, first | (count << 10) | (cycles << 20))
+        self.stall_positions = range(first, first + count)
+
+    def release_last(self):
+        """Let the readout's last bin go before the next wait.
+
+        A last bin checked on offer goes at the next edge under spec_ready high. The
+        bench expects trig_armed after the release's readouts from enable as it is
+        now, so no ring update may follow before the next wait."""
+        if self.last_bin_held and self.ready_mode == READY_HIGH and model.N - 1 not in self.stall_positions:
+            self.readout_end = self.cycle + 1
+            self.note(f"readout's last bin transferred at clock {self.readout_end - self.segment_start}")
+        self.hold_last = False
+        self.last_bin_held = False
+        self.emit(OP_RELEASE_LAST, self.current_config()["enable"])
+
+    def check_offer(self, position):
+        """Require that the bin at this readout position is on offer and stalled."""
+        if not self.readout_pending:
+            raise CaseError(f"{self.name}: no readout to check at cycle {self.cycle}")
+        self.emit(OP_CHECK_OFFER, position)
+        if position == model.N - 1 and self.hold_last:
+            self.last_bin_held = True
+
     def figure(self, first, second, records):
         self.emit(OP_FIGURE, first | (second << 16) | (records << 32))
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -675,6 +675,146 @@
     return case
 
 
+def run_readout_order(samples):
+    case = Case("readout_order", samples, seed=0x6B35)
+    bring_up(case, tapered_window(), holdoff=256, depth=100, records=1)
+    case.set_samples(SAMPLES_FULL)
+    case.set_ready(READY_HIGH)
+    run_until_samples(case, 400)
+
+    # Refuse triggers with bin 456 held, then stall bins 508 to 1 across the step from 511 to 0
+    readout_record(case, frac=40)
+    case.stall(200)
+    case.idle(2600)
+    case.check_offer(200)
+    refused(case, frac=41)
+    case.check_armed()
+    case.stall(252, 6, 12)
+    case.idle(600)
+
+    # Hold bin 255 with trig_armed low, then trigger one edge before its transfer, at it and after it
+    case.check_offer(model.N - 1)
+    case.check_armed()
+    before = case.trigger(offset=-1, frac=42)
+    case.release_last()
+    case.idle(1)
+    at = case.trigger(offset=-1, frac=43)
+    case.idle(1)
+    after = case.trigger(offset=-1, frac=50)
+    case.idle(1)
+    case.check_armed()
+    case.idle(1)
+    case.check_armed()
+    case.idle(1)
+    for op in (before, at):
+        refused_check(case, op)
+    accepted_check(case, after)
+
+    # Read the record that the trigger after the transfer started
+    case.idle(1000)
+    case.wait_readout()
+
+    # Next acquisition on the first clock after the wait, bins 510 to 1 stalled long
+    case.set_samples(SAMPLES_FULL)
+    case.set_ready(READY_STALLS)
+    readout_record(case, frac=44)
+    case.stall(254, 4, 30)
+    case.idle(3000)
+    case.wait_readout()
+
+    # Bins 511 and 0 each held with a trigger refused
+    case.set_samples(SAMPLES_FULL)
+    case.set_ready(READY_HIGH)
+    readout_record(case, frac=45)
+    case.stall(255)
+    case.idle(2300)
+    case.check_offer(255)
+    refused(case, frac=46)
+    case.stall(256)
+    case.idle(20)
+    case.check_offer(256)
+    refused(case, frac=47)
+    case.stall(0, 0)
+    case.idle(600)
+    case.wait_readout()
+
+    # Two more back to back, with stalls and then with spec_ready low up to the wait
+    for frac, ready in ((48, READY_STALLS), (49, READY_LOW)):
+        case.set_samples(SAMPLES_FULL)
+        case.set_ready(ready)
+        readout_record(case, frac=frac)
+        case.idle(2600)
+        case.wait_readout()
+    case.end()
+    return case
+
+
+def readout_record(case, frac):
+    """Accept the single record of an acquisition at once."""
+    op = case.trigger(offset=-1, frac=frac)
+    case.idle(2)
+    accepted_check(case, op)
+
+
+def refused(case, frac):
+    """Drive a trigger that only the pending readout refuses."""
+    op = case.trigger(offset=-1, frac=frac)
+    case.idle(2)
+    refused_check(case, op)
+
+
+def refused_check(case, op):
+    if op["reasons"] != ["not armed"]:
+        raise CaseError(f"{case.name}: trigger with fraction {op['args'] >> 48 & 0xFF} decided as {op['reasons']}")
+
+
+def accepted_check(case, op):
+    if op["reasons"] or not op["args"] >> 56 & 1:
+        raise CaseError(f"{case.name}: trigger with fraction {op['args'] >> 48 & 0xFF} refused: {op['reasons']}")
+
+
+def run_readout_reset(samples):
+    case = Case("readout_reset", samples, seed=0x52E7)
+    bring_up(case, tapered_window(), holdoff=256, depth=100, records=1)
+    case.set_samples(SAMPLES_FULL)
+    case.set_ready(READY_HIGH)
+    run_until_samples(case, 400)
+
+    # Reset the core with bin 256, 356, 510, 0 and 144 held
+    for number, position in enumerate((0, 100, 254, 256, 400)):
+        readout_record(case, frac=60 + 4 * number)
+        case.stall(position)
+        case.idle(2600)
+        case.check_offer(position)
+        case.core_reset_on()
+        case.idle(6)
+        case.trigger(offset=-1, frac=61 + 4 * number)
+        case.idle(4)
+        case.set_samples(SAMPLES_OFF)
+        case.idle(1)
+        case.core_reset_off()
+        case.set_samples(SAMPLES_FULL)
+        case.idle(2)
+
+        # First edge after the reset: sample 0, spec_ready high, a trigger that enable 0 refuses
+        case.trigger(count=1, frac=62 + 4 * number)
+        case.idle(2)
+        case.check_armed()
+        configure(case, holdoff=256, depth=100, records=1)
+        case.check_armed()
+        run_until_samples(case, 400)
+
+    # A whole readout after the resets, two records with stalls
+    configure(case, holdoff=256, depth=100, records=2)
+    case.set_ready(READY_STALLS)
+    readout_record(case, frac=80)
+    case.idle(600)
+    readout_record(case, frac=81)
+    case.idle(2600)
+    case.end()
+    return case
+
+
 RUNS = {
     "single": run_single,
     "average": run_average,
@@ -686,6 +826,8 @@
     "ring_reset": run_ring_reset,
     "window_write": run_window_write,
     "workload": run_workload,
+    "readout_order": run_readout_order,
+    "readout_reset": run_readout_reset,
 }
 
 
@@ -772,6 +914,8 @@
     write_memh(os.path.join(args.out, "samples.memh"),
                f"bench sample table: sample n is entry n mod {TABLE_LENGTH}, I in 31:16, Q in 15:0",
                hex_lines(((samples[:, 0] & 0xFFFF) << 16) | (samples[:, 1] & 0xFFFF), 8))
+    write_memh(os.path.join(args.out, "readout.memh"), "readout order: bin number at each readout position",
+               hex_lines(model.READOUT_ORDER, 3))
 
     largest = 0
     for name, build in RUNS.items():
--- a/model/README.rst
+++ b/model/README.rst
@@ -143,6 +143,23 @@
    * - ``workload``
      - 32 and 64 records at depth 999 with triggers every 512 clocks. Prints
        ``FIGURE clocks_per_spectrum`` and ``FIGURE fft_points``.
+   * - ``readout_order``
+     - Six acquisitions of one record. Triggers are refused with bin 456,
+       bin 511, bin 0 and the last bin, bin 255, held on offer, and
+       ``trig_armed`` is checked low while bin 255 waits. Of three triggers
+       on consecutive edges around bin 255's transfer at edge x, the ones at
+       x - 1 and x are refused and the one at x + 1 is accepted, with
+       ``trig_armed`` checked high at x + 2 and low again at x + 3. Each
+       later acquisition starts on the first clock after the previous
+       readout. Bins 508 to 1 are stalled for 12 clocks each and bins 510 to
+       1 for 30, so spec_ready is low on both sides of the step from bin 511
+       to bin 0 while the read counter wraps ahead of the offer.
+   * - ``readout_reset``
+     - Core resets with the readout held at bin 256 (nothing transferred),
+       356, 510, 0 and 144. After each, sample 0 and a trigger refused with
+       enable 0 on the first edge, spec_ready high throughout, and the next
+       readout starts again at bin 256. A last acquisition of two records is
+       read out whole with stalls.
 
 File formats
 ------------
@@ -182,10 +199,15 @@
    * - ``RUN/window.memh``
      - 16 bits
      - Window coefficients, 512 for each window the run loads.
+   * - ``readout.memh``
+     - 9 bits
+     - Bin number at each readout position, 256 to 511 and then 0 to 255.
    * - ``RUN/spectra.memh``
      - 64 bits
-     - Expected bins of every completed acquisition in readout order, I sum
-       in 63:32 and Q sum in 31:0, 512 per acquisition.
+     - Expected bins of every completed acquisition, 512 per acquisition in
+       bin order, I sum in 63:32 and Q sum in 31:0. The bench checks each
+       ``spec_index`` against ``readout.memh`` and then looks the sums up
+       by that index.
    * - ``RUN/triggers.txt``
      - text
      - Expected decision of every trigger with its reason, and the ring
@@ -227,6 +249,18 @@
    * - 10
      - scan_mode
      - 0 value
+   * - 11
+     - stall
+     - 9:0 first readout position, 19:10 number of positions (0 ends the
+       stall), 43:20 clocks of spec_ready low at each (0 until the next
+       stall, wait or core reset)
+   * - 12
+     - release the last bin
+     - 0 ``trig_armed`` expected after the readouts that end before the
+       next wait
+   * - 13
+     - check the offer
+     - 9:0 readout position whose bin must be on offer and stalled
    * - 15
      - end
      - as 7, then the final counts
@@ -234,8 +268,15 @@
 A wait pauses samples and triggers and holds no expectation on its length. It
 ends on the first clock at a whole multiple of the alignment period (the least
 common multiple of the two clock periods), so the ring clock's phase is known
-again afterwards. Until the wait, the bench holds spec_ready low on bin 511, so
-trig_armed stays low for as long as the program relies on it.
+again afterwards. Until the wait or a release step, the bench holds
+spec_ready low on the readout's last bin, bin 255, so trig_armed stays low
+for as long as the program relies on it. For every readout that ends with a
+transfer at edge x, the bench requires trig_armed low after edge x and, after
+edge x + 1, equal to the value given by the last wait or release step (the
+enable bit at that step). The model knows x only when a release step lets go
+of a last bin checked on offer under spec_ready high. It refuses a case that
+decides a trigger or checks trig_armed while x is unknown and the readout
+could already have ended.
 
 .. list-table:: Ring driver entry
    :header-rows: 1
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -8,7 +8,8 @@
 PYTHON=${PYTHON:-python3}
 sram_models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
 cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
-runs=(single average holdoff late_triggers acq_short long_depth core_reset ring_reset window_write workload)
+runs=(single average holdoff late_triggers acq_short long_depth core_reset ring_reset window_write workload
+      readout_order readout_reset)
 patch_file=""
 
 # Exit 2 when the bench cannot run, 1 when a run fails
@@ -40,7 +41,7 @@
     rm -rf "$build/cases"
     OMP_NUM_THREADS=1 "$PYTHON" model/gen_cases.py --out "$build/cases"
     stale=0
-    for item in samples.memh "${runs[@]}"; do
+    for item in samples.memh readout.memh "${runs[@]}"; do
         if ! diff -rq "$build/cases/$item" "tests/cases/$item" >/dev/null; then
             echo "bench: tests/cases/$item differs from what model/gen_cases.py writes"
             stale=1
@@ -124,7 +125,7 @@
 # One expected bin changed by one LSB must fail the single run
 rm -rf "$build/altered"
 mkdir -p "$build/altered"
-cp -r tests/cases/single tests/cases/samples.memh "$build/altered/"
+cp -r tests/cases/single tests/cases/samples.memh tests/cases/readout.memh "$build/altered/"
 awk 'NR == 40 { $0 = sprintf("%s%x", substr($0, 1, 15), (index("0123456789abcdef", substr($0, 16, 1)) % 16)) } { print }' \
     tests/cases/single/spectra.memh > "$build/altered/single/spectra.memh"
 "$build/obj/Vzfft_tb" +test=single "+cases=$build/altered" +period_ns=12 > "$build/altered.log" 2>&1 || true
@@ -135,6 +136,28 @@
     failed=1
 fi
 
+# Bins 511 and 0 swapped in the readout order must fail the single run on the index
+awk 'NR == 258 { swap = $0; next } NR == 259 { print; print swap; next } { print }' \
+    tests/cases/readout.memh > "$build/altered/readout.memh"
+"$build/obj/Vzfft_tb" +test=single "+cases=$build/altered" +period_ns=12 > "$build/altered_order.log" 2>&1 || true
+if grep -q '^BENCH FAIL' "$build/altered_order.log" && grep -q 'where bin 0 was due (readout position 255)' "$build/altered_order.log"; then
+    echo "bench: an altered readout order is caught: $(grep -m 1 'was due' "$build/altered_order.log")"
+else
+    echo "bench: FAIL, an altered readout order was not caught"
+    failed=1
+fi
+
+# A readout order that names bin 0 twice must stop the single run before it starts
+awk 'NR == 258 { print "000"; next } { print }' tests/cases/readout.memh > "$build/altered/readout.memh"
+"$build/obj/Vzfft_tb" +test=single "+cases=$build/altered" +period_ns=12 > "$build/altered_order_twice.log" 2>&1 || true
+cp tests/cases/readout.memh "$build/altered/"
+if grep -q '^BENCH FAIL: .*names a bin twice (position 256)' "$build/altered_order_twice.log"; then
+    echo "bench: a readout order naming a bin twice is refused: $(grep -m 1 '^BENCH FAIL' "$build/altered_order_twice.log")"
+else
+    echo "bench: FAIL, a readout order naming a bin twice was not refused"
+    failed=1
+fi
+
 # The ignored update's status read back as taken must fail the core_reset run
 cp -r tests/cases/core_reset "$build/altered/"
 "$PYTHON" - "$build/altered/core_reset/ring.memh" <<'PY'
