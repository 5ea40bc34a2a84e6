// Top-level testbench of zfft

`timescale 1ns/1ps

module zfft_tb;

  localparam int PROGRAM_WORDS = 4096;
  localparam int RING_WORDS = 2048;
  localparam int WINDOW_WORDS = 4096;
  localparam int SPECTRUM_WORDS = 65536;
  localparam int TABLE_WORDS = 16384;
  localparam int MAX_ACQUISITIONS = 128;
  localparam int MAX_ERRORS = 8;
  localparam int BINS = 512;
  localparam int RING_BITS = 86;

  localparam logic [3:0] OP_SAMPLES = 4'd1;
  localparam logic [3:0] OP_TRIGGER = 4'd2;
  localparam logic [3:0] OP_READY = 4'd3;
  localparam logic [3:0] OP_RING_GO = 4'd4;
  localparam logic [3:0] OP_CORE_RESET_ON = 4'd5;
  localparam logic [3:0] OP_CORE_RESET_OFF = 4'd6;
  localparam logic [3:0] OP_WAIT_READOUT = 4'd7;
  localparam logic [3:0] OP_CHECK_ARMED = 4'd8;
  localparam logic [3:0] OP_FIGURE = 4'd9;
  localparam logic [3:0] OP_SCAN_MODE = 4'd10;
  localparam logic [3:0] OP_STALL = 4'd11;
  localparam logic [3:0] OP_RELEASE_LAST = 4'd12;
  localparam logic [3:0] OP_CHECK_OFFER = 4'd13;
  localparam logic [3:0] OP_END = 4'd15;

  localparam int SAMPLES_FULL = 1;
  localparam int SAMPLES_GAPS = 2;
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_STALLS = 2;

  // Ring driver states
  localparam int RING_IDLE = 0;
  localparam int RING_START = 1;
  localparam int RING_SHIFT = 2;
  localparam int RING_UPDATE = 3;
  localparam int RING_RESET_WAIT = 4;
  localparam int RING_HOLD = 5;
  localparam int RING_AFTER = 6;
  localparam int RING_GAP = 7;
  localparam int RING_NEXT = 8;

  // Ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic iq_valid = 1'b0;
  logic [15:0] iq_i = '0;
  logic [15:0] iq_q = '0;
  logic trig_valid = 1'b0;
  logic [47:0] trig_count = '0;
  logic [7:0] trig_frac = '0;
  logic trig_armed;
  logic trig_accepted;
  logic trig_done;
  logic spec_valid;
  logic [63:0] spec_bin;
  logic [8:0] spec_index;
  logic spec_ready = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b0;
  logic ring_sdi = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_sdo;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  zfft dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .iq_valid(iq_valid),
    .iq_i(iq_i),
    .iq_q(iq_q),
    .trig_valid(trig_valid),
    .trig_count(trig_count),
    .trig_frac(trig_frac),
    .trig_armed(trig_armed),
    .trig_accepted(trig_accepted),
    .trig_done(trig_done),
    .spec_valid(spec_valid),
    .spec_bin(spec_bin),
    .spec_index(spec_index),
    .spec_ready(spec_ready),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_sdi(ring_sdi),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  logic [31:0] params [0:15];
  logic [127:0] program_words [0:PROGRAM_WORDS-1];
  logic [159:0] ring_words [0:RING_WORDS-1];
  logic [15:0] window_words [0:WINDOW_WORDS-1];
  logic [63:0] spectrum_words [0:SPECTRUM_WORDS-1];
  logic [31:0] table_words [0:TABLE_WORDS-1];
  logic [8:0] readout_order [0:BINS-1];

  string test_name = "";
  string case_folder = "";
  real period_ns = 12.0;
  real ring_period_ns = 20.0;
  real ring_first_ns = 10.5;
  longint align_ps = 60000;
  longint watchdog = 0;
  int spectra_expected = 0;
  int table_length = 1;
  int program_length = 0;
  logic loaded = 1'b0;
  logic finished = 1'b0;
  int errors = 0;

  // Core side state
  longint cycle = 0;
  logic started = 1'b0;
  int pc = 0;
  longint delay_left = 0;
  logic waiting = 1'b0;
  logic wait_done = 1'b0;
  logic wait_armed = 1'b0;
  logic ending = 1'b0;
  longint wait_limit = 0;
  int sample_mode = 0;
  int ready_mode = READY_HIGH;
  logic [15:0] sample_lfsr = 16'h1;
  logic [15:0] ready_lfsr = 16'h1;
  logic last_valid = 1'b0;
  int core_live = 0;
  int core_live_before = 0;
  longint sample_number = 0;
  logic [63:0] accept_pipe [0:1];
  logic [63:0] accept_now = '0;

  // Readout and acquisition bookkeeping
  int closed = 0;
  int done = 0;
  int spectrum = 0;
  int position = 0;
  longint last_transfer_cycle = 0;
  logic [8:0] last_transfer_bin = '0;
  logic armed_due = 1'b0;
  int stall_first = 0;
  int stall_count = 0;
  int stall_cycles = 0;
  int stall_spent = 0;
  int stall_position = -1;
  int firsts = 0;
  logic hold_last = 1'b1;
  logic last_done = 1'b0;
  logic last_valid_out = 1'b0;
  logic last_ready = 1'b0;
  logic [63:0] last_bin = '0;
  logic [8:0] last_index = '0;
  longint first_cycle [0:MAX_ACQUISITIONS-1];
  longint done_cycle [0:MAX_ACQUISITIONS-1];
  logic figure_wanted = 1'b0;
  int figure_first = 0;
  int figure_second = 0;
  int figure_records = 1;
  longint transfers = 0;
  longint stalls = 0;

  // Ring side state
  logic ring_job = 1'b0;
  int ring_job_first = 0;
  int ring_job_count = 0;
  int ring_state = RING_IDLE;
  int ring_index = 0;
  int ring_last = 0;
  logic [159:0] entry = '0;
  logic [RING_BITS-1:0] ring_bits = '0;
  int bits_left = 0;
  int width = 0;
  int coefficient = 0;
  int hold_left = 0;
  int after_left = 0;
  int gap_left = 0;
  int entry_actions = 0;
  logic drive_shift = 1'b0;
  logic drive_data = 1'b0;
  logic drive_update = 1'b0;
  logic drive_status = 1'b0;
  logic reset_armed = 1'b0;
  real reset_delay_ns = 0.0;
  logic [RING_BITS-1:0] ring_model = '0;
  logic [RING_BITS-1:0] ring_status_bits = '0;
  int ring_updates = 0;
  int status_update = 0;
  int status_checks = 0;
  int ring_live = 0;
  logic ring_checking = 1'b0;
  longint ring_edges = 0;

  // Load the case
  initial begin
    accept_pipe[0] = '0;
    accept_pipe[1] = '0;
    for (int index = 0; index < MAX_ACQUISITIONS; index++) begin
      first_cycle[index] = -1;
      done_cycle[index] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.0;
    $display("zfft_tb: run %s, cases from %s, clk_core %0.3f ns", test_name, case_folder, period_ns);
    $readmemh({case_folder, "/", test_name, "/params.memh"}, params);
    $readmemh({case_folder, "/", test_name, "/program.memh"}, program_words);
    $readmemh({case_folder, "/", test_name, "/ring.memh"}, ring_words);
    $readmemh({case_folder, "/", test_name, "/window.memh"}, window_words);
    $readmemh({case_folder, "/", test_name, "/spectra.memh"}, spectrum_words);
    $readmemh({case_folder, "/samples.memh"}, table_words);
    $readmemh({case_folder, "/readout.memh"}, readout_order);
    if (params[0] !== 32'd1) begin
      $display("BENCH FAIL: case %s not found or of another format", test_name);
      $finish;
    end

    // Accept only a readout order that names every bin once
    begin
      logic [BINS-1:0] named;
      named = '0;
      for (int index = 0; index < BINS; index++) begin
        if ($isunknown(readout_order[index]) || named[readout_order[index]]) begin
          $display("BENCH FAIL: %s/readout.memh is missing or names a bin twice (position %0d)",
                   case_folder, index);
          $finish;
        end
        named[readout_order[index]] = 1'b1;
      end
    end

    // The case's ring timing is worked out for its own core period
    if (period_ns * 1000.0 < real'(params[1]) - 0.5 || period_ns * 1000.0 > real'(params[1]) + 0.5) begin
      $display("BENCH FAIL: case %s was generated for a %0d ps clock, not %0.3f ns",
               test_name, params[1], period_ns);
      $finish;
    end
    ring_period_ns = real'(params[2]) / 1000.0;
    ring_first_ns = real'(params[3]) / 1000.0;
    align_ps = longint'(params[4]);
    watchdog = longint'(params[5]);
    spectra_expected = int'(params[6]);
    table_length = int'(params[7]);
    ready_lfsr = params[8][15:0];
    sample_lfsr = params[9][15:0];
    program_length = int'(params[10]);
    $display("zfft_tb: %0d program steps, %0d spectra expected, clk_ring %0.1f ns",
             program_length, spectra_expected, ring_period_ns);
    loaded = 1'b1;
  end

  // Clocks
  initial begin
    wait (loaded);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Power-on reset
  // Start with scan_mode and rst_core_n high and take rst_core_n low before the
  // first clock edge, so that the core's reset falls through the scan-mode path.
  // A two-state simulator starts every flip-flop at zero and runs an asynchronous
  // reset only on a falling edge, so flip-flops behind an idle clock gate would
  // otherwise keep zero in place of their reset values.
  initial begin
    #1;
    rst_core_n = 1'b0;
    #1;
    scan_mode = 1'b0;
  end

  // The ring clock is asynchronous to clk_core. Runs other than ring_reset and
  // workload use 20 ns in place of 50 ns to save simulated time; the first edge is offset by a half
  // nanosecond so that no ring edge meets a core edge.
  initial begin
    wait (loaded);
    #(ring_first_ns);
    forever begin
      clk_ring = 1'b1;
      #(ring_period_ns / 2.0);
      clk_ring = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  function automatic logic [15:0] xorshift16(input logic [15:0] state);
    logic [15:0] next;
    next = state ^ (state << 7);
    next = next ^ (next >> 9);
    next = next ^ (next << 8);
    return next;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic fail_now(input string text);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    finish_run();
  endtask

  task automatic error(input string text);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    longint span_first;
    longint span_second;
    real per_spectrum;
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0 && figure_wanted) begin
      span_first = done_cycle[figure_first] - first_cycle[figure_first];
      span_second = done_cycle[figure_second] - first_cycle[figure_second];
      if (first_cycle[figure_first] < 0 || done_cycle[figure_first] < 0
          || first_cycle[figure_second] < 0 || done_cycle[figure_second] < 0) begin
        errors++;
        $display("ERROR %s: acquisition times missing for the throughput figure", test_name);
      end else begin
        per_spectrum = real'(span_second - span_first) / real'(figure_records);
        $display("zfft_tb: acquisition of %0d records %0d clocks, of %0d records %0d clocks",
                 figure_records, span_first, 2 * figure_records, span_second);
        $display("FIGURE clocks_per_spectrum %0.3f", per_spectrum);
        $display("FIGURE fft_points %0d", BINS);
      end
    end
    $display("zfft_tb: %0d clocks, %0d spectra read (%0d bins, %0d stall cycles), %0d ring edges",
             cycle, spectrum, transfers, stalls, ring_edges);
    $display("zfft_tb: %0d ring updates driven, ring_sdo checked on %0d edges with an update status in bit 85",
             ring_updates, status_checks);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Core side, once per clock at the falling edge
  always @(negedge clk_core) begin
    if (loaded && !finished)
      core_step();
  end

  task automatic core_step();
    logic armed_seen;
    logic accepted_seen;
    logic done_seen;
    logic valid_seen;
    logic [63:0] bin_seen;
    logic [8:0] index_seen;
    logic ready_now;

    cycle++;
    if (cycle > watchdog)
      fail_now($sformatf("watchdog: run still going after %0d clocks", watchdog));

    // Outputs as the block shows them at the coming edge
    armed_seen = trig_armed;
    accepted_seen = trig_accepted;
    done_seen = trig_done;
    valid_seen = spec_valid;
    bin_seen = spec_bin;
    index_seen = spec_index;
    core_live_before = core_live;

    if (started && core_live_before >= 3
        && $isunknown({trig_armed, trig_accepted, trig_done, spec_valid}))
      error("unknown value on a control output");

    // Outputs stay low until the core has left reset
    if (started && core_live_before < 3) begin
      if (armed_seen || accepted_seen || done_seen || valid_seen)
        error($sformatf("output high in reset: armed %b accepted %b done %b valid %b",
                        armed_seen, accepted_seen, done_seen, valid_seen));
      valid_seen = 1'b0;
      accepted_seen = 1'b0;
      done_seen = 1'b0;
    end

    check_accept(accepted_seen, armed_seen);
    check_done(done_seen);
    if (started && closed > spectrum && armed_seen && core_live_before >= 3)
      error("trig_armed high while a readout is pending");
    check_armed_after_readout(armed_seen);

    // Readout
    ready_now = pick_ready(valid_seen, index_seen);
    spec_ready <= ready_now;
    check_readout(valid_seen, ready_now, bin_seen, index_seen);

    // Program
    trig_valid <= 1'b0;
    accept_now = '0;
    if (!started) begin
      if (now_ps() % align_ps == 0 && cycle > 1) begin
        started = 1'b1;
        delay_left = longint'(program_words[0][123:100]);
        $display("zfft_tb: program starts at %0t", $realtime);
        run_steps();
      end
    end else
      run_program(armed_seen);

    // Reset and samples for the coming edge. Under scan_mode the port resets the core
    // directly, so the first edge after its rise already takes a sample.
    if (!rst_core_n)
      core_live = 0;
    else if (scan_mode)
      core_live = 3;
    else if (core_live < 3)
      core_live++;
    drive_sample();
    accept_pipe[1] = accept_pipe[0];
    accept_pipe[0] = accept_now;
  endtask

  function automatic logic pick_ready(input logic valid_seen, input logic [8:0] index_seen);
    logic ready_now;
    ready_lfsr = xorshift16(ready_lfsr);
    case (ready_mode)
      READY_LOW: ready_now = 1'b0;
      READY_STALLS: ready_now = ready_lfsr[0];
      default: ready_now = 1'b1;
    endcase
    if (waiting && ready_mode == READY_LOW)
      ready_now = 1'b1;

    // Stall the bins that the program names
    if (stall_count > 0 && valid_seen && position >= stall_first && position < stall_first + stall_count) begin
      if (stall_position != position) begin
        stall_position = position;
        stall_spent = 0;
      end
      if (stall_cycles == 0 || stall_spent < stall_cycles) begin
        ready_now = 1'b0;
        stall_spent++;
      end
    end

    // The last bin waits for the program, so that trig_armed stays low until then
    if (hold_last && valid_seen && position == BINS - 1)
      ready_now = 1'b0;
    return ready_now;
  endfunction

  task automatic check_accept(input logic accepted_seen, input logic armed_seen);
    logic [63:0] expected;
    expected = accept_pipe[1];
    if (accepted_seen !== expected[56]) begin
      if (expected[63])
        error($sformatf("trigger T=%0d: expected %s, got %s", expected[47:0],
                        expected[56] ? "accepted" : "rejected",
                        accepted_seen ? "accepted" : "rejected"));
      else
        error("trig_accepted pulse with no trigger two clocks before");
    end
    if (expected[56] && accepted_seen) begin
      if (expected[59] && armed_seen !== expected[60])
        error($sformatf("trigger T=%0d: trig_armed %b with its trig_accepted, expected %b",
                        expected[47:0], armed_seen, expected[60]));
      if (expected[58]) begin
        if (firsts < MAX_ACQUISITIONS)
          first_cycle[firsts] = cycle;
        firsts++;
      end
      if (expected[57])
        closed++;
    end
  endtask

  task automatic check_done(input logic done_seen);
    if (done_seen) begin
      if (last_done)
        error("trig_done high for two clocks");
      if (done >= closed)
        error($sformatf("trig_done with %0d acquisitions closed and %0d done already", closed, done));
      if (done < MAX_ACQUISITIONS)
        done_cycle[done] = cycle;
      done++;
    end
    last_done = done_seen;
  endtask

  // With the readout's last bin transferred at edge x, trig_armed is high after
  // edge x + 1 if enable is set, and low after edge x
  task automatic check_armed_after_readout(input logic armed_seen);
    if (!started || core_live_before < 3 || last_transfer_cycle == 0)
      return;
    if (cycle == last_transfer_cycle + 1 && armed_seen)
      fail_now($sformatf("trig_armed high after the edge that transferred the readout's last bin (bin %0d at clock %0d), one edge early",
                         last_transfer_bin, last_transfer_cycle));
    else if (cycle == last_transfer_cycle + 2 && armed_seen !== armed_due)
      fail_now($sformatf("trig_armed %b after the edge that follows the transfer of the readout's last bin (bin %0d at clock %0d), expected %b",
                         armed_seen, last_transfer_bin, last_transfer_cycle, armed_due));
  endtask

  task automatic check_readout(input logic valid_seen, input logic ready_now,
                               input logic [63:0] bin_seen, input logic [8:0] index_seen);
    logic [63:0] expected;
    logic [8:0] due;
    // Outputs hold while the bin waits for spec_ready
    if (last_valid_out && !last_ready && core_live_before >= 3) begin
      if (!valid_seen || bin_seen !== last_bin || index_seen !== last_index)
        error($sformatf("readout changed while stalled: valid %b index %0d, was index %0d",
                        valid_seen, index_seen, last_index));
    end
    last_valid_out = valid_seen;
    last_ready = ready_now;
    last_bin = bin_seen;
    last_index = index_seen;
    if (!valid_seen)
      return;
    if (!ready_now)
      stalls++;
    if (spectrum >= closed) begin
      error($sformatf("spec_valid with no acquisition complete (index %0d)", index_seen));
      return;
    end
    if (done <= spectrum) begin
      error($sformatf("spec_valid for spectrum %0d before its trig_done", spectrum));
      done = spectrum + 1;
    end
    if (!ready_now)
      return;
    transfers++;
    if (spectrum >= spectra_expected) begin
      error("more spectra than the case expects");
      return;
    end
    // Look the bin up by its index, after checking the index against the readout order
    due = readout_order[position];
    expected = spectrum_words[spectrum * BINS + int'(due)];
    if (index_seen !== due)
      error($sformatf("spectrum %0d: index %0d where bin %0d was due (readout position %0d)",
                      spectrum, index_seen, due, position));
    else if (bin_seen !== expected)
      error($sformatf("spectrum %0d bin %0d: expected I %0d Q %0d, got I %0d Q %0d", spectrum,
                      due, $signed(expected[63:32]), $signed(expected[31:0]),
                      $signed(bin_seen[63:32]), $signed(bin_seen[31:0])));
    position++;
    if (position == BINS) begin
      position = 0;
      spectrum++;
      last_transfer_cycle = cycle;
      last_transfer_bin = due;
      $display("zfft_tb: spectrum %0d of %0d read at clock %0d, ending with bin %0d",
               spectrum, spectra_expected, cycle, due);
    end
  endtask

  task automatic run_program(input logic armed_seen);
    if (waiting) begin
      if (!wait_done) begin
        if (spectrum >= closed && wait_armed && !armed_seen && cycle > last_transfer_cycle + 2)
          fail_now("trig_armed low in a wait with enable set and no readout pending");
        else if (spectrum >= closed && (!wait_armed || armed_seen))
          wait_done = 1'b1;
        else if (cycle > wait_limit)
          fail_now($sformatf("wait for the readout timed out: %0d of %0d spectra read, trig_armed %b",
                             spectrum, closed, armed_seen));
      end
      if (!wait_done || now_ps() % align_ps != 0)
        return;
      waiting = 1'b0;
      wait_done = 1'b0;
      hold_last = 1'b1;
      if (ending) begin
        end_checks();
        return;
      end
      pc++;
      delay_left = longint'(program_words[pc][123:100]);
    end else if (delay_left > 0) begin
      delay_left--;
    end
    run_steps();
  endtask

  task automatic run_steps();
    logic [127:0] word;
    while (!waiting && !finished && delay_left == 0 && pc < program_length) begin
      word = program_words[pc];
      execute(word);
      if (waiting || finished)
        return;
      pc++;
      if (pc < program_length)
        delay_left = longint'(program_words[pc][123:100]);
    end
    if (pc >= program_length && !finished)
      fail_now("program ran out without an end");
  endtask

  task automatic execute(input logic [127:0] word);
    logic [99:0] args;
    args = word[99:0];
    case (word[127:124])
      OP_SAMPLES: sample_mode = int'(args[1:0]);
      OP_READY: ready_mode = int'(args[1:0]);
      OP_TRIGGER: begin
        trig_valid <= 1'b1;
        trig_count <= args[47:0];
        trig_frac <= args[55:48];
        accept_now = {1'b1, 3'b0, args[59:0]};
        accept_now[60] = args[60];
      end
      OP_RING_GO: begin
        if (ring_job || ring_state != RING_IDLE)
          fail_now("ring driver still busy at a new ring job");
        ring_job_first = int'(args[15:0]);
        ring_job_count = int'(args[31:16]);
        ring_job = 1'b1;
      end
      OP_CORE_RESET_ON: begin
        rst_core_n = 1'b0;
        if (args[0] && spectrum < closed) begin
          $display("zfft_tb: core reset drops the readout of spectrum %0d at readout position %0d (bin %0d)",
                   spectrum, position, readout_order[position]);
          spectrum++;
          position = 0;
          if (done < spectrum)
            done = spectrum;
        end
        last_valid_out = 1'b0;
        stall_count = 0;
      end
      OP_CORE_RESET_OFF: begin
        rst_core_n = 1'b1;
        sample_number = 0;
      end
      OP_SCAN_MODE: scan_mode = args[0];
      OP_STALL: begin
        stall_first = int'(args[9:0]);
        stall_count = int'(args[19:10]);
        stall_cycles = int'(args[43:20]);
        stall_position = -1;
      end
      OP_RELEASE_LAST: begin
        hold_last = 1'b0;
        armed_due = args[0];
      end
      OP_CHECK_OFFER: begin
        if (!last_valid_out || last_ready || position != int'(args[9:0]) || last_index !== readout_order[args[9:0]])
          error($sformatf("readout position %0d not held on offer (valid %b ready %b at position %0d): index %0d where bin %0d was due",
                          args[9:0], last_valid_out, last_ready, position, last_index, readout_order[args[9:0]]));
      end
      OP_CHECK_ARMED: begin
        if (trig_armed !== args[0])
          error($sformatf("trig_armed %b, expected %b", trig_armed, args[0]));
      end
      OP_FIGURE: begin
        figure_wanted = 1'b1;
        figure_first = int'(args[15:0]);
        figure_second = int'(args[31:16]);
        figure_records = int'(args[47:32]);
      end
      OP_WAIT_READOUT, OP_END: begin
        waiting = 1'b1;
        wait_done = 1'b0;
        wait_armed = args[0];
        wait_limit = cycle + longint'(args[31:8]);
        armed_due = args[0];
        hold_last = 1'b0;
        stall_count = 0;
        sample_mode = 0;
        ending = (word[127:124] == OP_END);
      end
      default: fail_now($sformatf("unknown program step %0d at %0d", word[127:124], pc));
    endcase
  endtask

  task automatic drive_sample();
    logic valid;
    logic [31:0] value;
    if (sample_mode == SAMPLES_GAPS)
      sample_lfsr = xorshift16(sample_lfsr);
    case (sample_mode)
      SAMPLES_FULL: valid = !last_valid;
      SAMPLES_GAPS: valid = !last_valid && (sample_lfsr[1:0] != 2'b00);
      default: valid = 1'b0;
    endcase
    last_valid = valid;
    value = table_words[int'(sample_number % longint'(table_length))];
    iq_valid <= valid;
    if (valid) begin
      iq_i <= value[31:16];
      iq_q <= value[15:0];
      if (core_live >= 3)
        sample_number++;
    end
  endtask

  task automatic end_checks();
    if (ring_job || ring_state != RING_IDLE)
      error("ring driver still busy at the end");
    if (accept_pipe[0][63] || accept_pipe[1][63])
      error("trigger still being decided at the end");
    if (spectrum != spectra_expected)
      error($sformatf("%0d spectra read, %0d expected", spectrum, spectra_expected));
    if (done != closed)
      error($sformatf("%0d trig_done pulses for %0d closed acquisitions", done, closed));
    finish_run();
  endtask

  // Ring side: the model of the shift register follows every rising edge
  always @(posedge clk_ring) begin
    if (loaded) begin
      ring_edges++;
      if (!rst_ring_n) begin
        ring_live = 0;
      end else begin
        if (ring_live < 3)
          ring_live++;
        if (ring_live >= 3 && drive_shift) begin
          ring_model = {ring_model[RING_BITS-2:0], drive_data};
          ring_status_bits = {ring_status_bits[RING_BITS-2:0], 1'b0};
        end

        // An update loads bit 85 with whether it was taken, over the shift
        if (ring_live >= 3 && drive_update) begin
          ring_updates++;
          ring_model[RING_BITS-1] = drive_status;
          ring_status_bits[RING_BITS-1] = 1'b1;
          status_update = ring_updates;
        end
      end
    end
  end

  // Assert the ring reset a set time after the edge of the armed step
  initial begin
    forever begin
      @(posedge clk_ring);
      if (reset_armed) begin
        reset_armed = 1'b0;
        #(reset_delay_ns);
        rst_ring_n = 1'b0;
        ring_model = '0;
        ring_status_bits = '0;
        ring_live = 0;
      end
    end
  end

  always @(negedge clk_ring) begin
    if (loaded && !finished)
      ring_step();
  end

  task automatic ring_step();
    logic acted;
    if (ring_checking && ring_status_bits[RING_BITS-1]) begin
      status_checks++;
      if (ring_sdo !== ring_model[RING_BITS-1])
        error($sformatf("ring_sdo %b where the status of ring update %0d is due, expected %b",
                        ring_sdo, status_update, ring_model[RING_BITS-1]));
    end else if (ring_checking && ring_sdo !== ring_model[RING_BITS-1]) begin
      error($sformatf("ring_sdo %b, expected %b", ring_sdo, ring_model[RING_BITS-1]));
    end

    drive_shift = 1'b0;
    drive_data = 1'b0;
    drive_update = 1'b0;
    acted = 1'b0;
    if (ring_state == RING_IDLE && ring_job) begin
      ring_job = 1'b0;
      ring_index = ring_job_first;
      ring_last = ring_job_first + ring_job_count;
      ring_state = RING_START;
    end

    while (!acted && ring_state != RING_IDLE) begin
      case (ring_state)
        RING_START: begin
          entry = ring_words[ring_index];
          entry_actions = 0;
          gap_left = int'(entry[103:96]);
          if (entry[131]) begin
            rst_ring_n = 1'b1;
            ring_checking = 1'b1;
            after_left = 2;
            ring_state = RING_AFTER;
          end else if (entry[94]) begin
            coefficient = 0;
            load_coefficient();
            ring_state = RING_SHIFT;
          end else begin
            ring_bits = {entry[137], entry[84:0]};
            width = int'(entry[91:85]);
            bits_left = width;
            ring_state = (width > 0) ? RING_SHIFT : (entry[92] ? RING_UPDATE : RING_RESET_WAIT);
            if (width == 0 && !entry[92] && entry[104]) begin
              // no step of its own: one idle edge marks where the reset delay counts from
              arm_reset();
              acted = 1'b1;
            end else if (width == 0 && !entry[92]) begin
              ring_state = RING_GAP;
            end
          end
        end
        RING_SHIFT: begin
          drive_shift = 1'b1;
          drive_data = ring_bits[bits_left - 1];
          drive_update = !entry[94] && entry[93] && bits_left == width;
          bits_left--;
          acted = 1'b1;
          entry_actions++;
          if (bits_left == 0) begin
            if (entry[94] || entry[92])
              ring_state = RING_UPDATE;
            else if (entry[104]) begin
              arm_reset();
              ring_state = RING_RESET_WAIT;
            end else
              ring_state = RING_GAP;
          end
        end
        RING_UPDATE: begin
          drive_update = 1'b1;
          acted = 1'b1;
          entry_actions++;
          if (entry[94]) begin
            coefficient++;
            if (coefficient < BINS) begin
              load_coefficient();
              ring_state = RING_SHIFT;
            end else
              ring_state = RING_GAP;
          end else if (entry[104]) begin
            arm_reset();
            ring_state = RING_RESET_WAIT;
          end else
            ring_state = RING_GAP;
        end
        RING_RESET_WAIT: begin
          if (rst_ring_n) begin
            acted = 1'b1;
          end else begin
            hold_left = int'(entry[129:122]);
            ring_state = RING_HOLD;
          end
        end
        RING_HOLD: begin
          if (hold_left > 0) begin
            drive_shift = entry[130];
            drive_data = 1'b1;
            hold_left--;
            acted = 1'b1;
          end else begin
            rst_ring_n = 1'b1;
            after_left = 2;
            ring_state = RING_AFTER;
          end
        end
        RING_AFTER: begin
          if (after_left > 0) begin
            drive_shift = entry[130];
            drive_data = 1'b1;
            after_left--;
            acted = 1'b1;
          end else
            ring_state = RING_GAP;
        end
        RING_GAP: begin
          if (gap_left > 0) begin
            gap_left--;
            acted = 1'b1;
          end else
            ring_state = RING_NEXT;
        end
        RING_NEXT: begin
          ring_index++;
          ring_state = (ring_index < ring_last) ? RING_START : RING_IDLE;
        end
        default: ring_state = RING_IDLE;
      endcase
    end

    drive_status = entry[136];
    ring_shift = drive_shift;
    ring_sdi = drive_data;
    ring_update = drive_update;
  endtask

  task automatic arm_reset();
    reset_delay_ns = real'(entry[121:105]) / 1000.0;
    reset_armed = 1'b1;
    ring_state = RING_RESET_WAIT;
  endtask

  task automatic load_coefficient();
    logic [25:0] low;
    low = {1'b1, 9'(coefficient), window_words[int'(entry[135:132]) * BINS + coefficient]};
    if (entry[95]) begin
      ring_bits = {entry[137], entry[84:26], low};
      width = RING_BITS;
    end else begin
      ring_bits = {60'b0, low};
      width = 26;
    end
    bits_left = width;
  endtask

endmodule
