// Selective-scan engine testbench

`timescale 1ns/1ps

module ssm_engine_tb;
  import ssm_model_pkg::*;

  // Data modes of the token driver
  localparam int DATA_RANDOM = 0;
  localparam int DATA_FULL = 1;
  localparam int DATA_QUEUE = 2;
  localparam int DATA_SMALL = 3;

  // Modes of the result receiver
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;

  localparam int MAX_ERRORS = 30;
  localparam int FIFO_ENTRIES = 26;
  localparam real RESET_NS = 40.0;

  // Points of a clk cycle at which resets are asserted, clear of every bench event
  localparam int RESET_POINTS = 6;

  typedef struct {
    result_t data;
    result_t other_data;
    bit other;
    int block;
    int beat;
    int channel;
    longint deadline;
    longint last_beat_edge;
    bit clear;
    bit last;
  } expected_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic tok_valid = 1'b0;
  logic tok_ready;
  logic [BEAT_W-1:0] tok_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [RESULT_W-1:0] res_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [15:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  ssm_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tok_valid(tok_valid),
    .tok_ready(tok_ready),
    .tok_data(tok_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period = 1.25;
  real cfg_period = 10.0;
  real cfg_phase = 0.0;
  real cfg_drive_delay = 1.5;
  real clk_rise_time = 0.0;
  ssm_random rng;
  ssm_random drive_rng;
  ssm_random reader_rng;
  ssm_model model;

  // Counters
  int errors = 0;
  longint cycle = 0;
  int results_checked = 0;
  int register_accesses = 0;
  int compute_resets = 0;
  int config_resets = 0;
  bit checks_on = 1'b0;
  bit finished = 1'b0;

  // Token driver controls
  int blocks_to_send = 0;
  int tok_gap_percent = 0;
  int tok_drop_percent = 0;
  int pass_gap = 0;
  int block_gap = 0;
  int gap_left = 0;
  int hold_at_beat = -1;
  int data_mode = DATA_RANDOM;
  int full_input = 0;
  int full_coef = 0;
  bit mixed_coef = 1'b0;
  int full_decay = 1020;
  beat_t custom_beats[$];
  bit tok_taken = 1'b0;

  // Result receiver controls
  int ready_mode = READY_HIGH;
  int ready_low_percent = 0;
  int ready_burst = 0;
  int ready_low_left = 0;
  bit ready_force_low = 1'b0;
  bit hold_last_result = 1'b0;

  // Token monitor and block in progress
  int block_beats = 0;
  int block_length = 0;
  int block_channel = 0;
  bit block_clear = 1'b0;
  beat_t block_data[$];
  int blocks_started = 0;
  int blocks_accepted = 0;
  longint beats_total = 0;
  int offered_stalls = 0;
  int channel_log[$];
  int length_log[$];

  // Expected results
  expected_t expected[$];
  result_t model_results[$];
  longint first_result_edge[$];
  bit log_first_results = 1'b0;

  // Result stream checks
  bit result_held = 1'b0;
  logic [RESULT_W-1:0] result_held_data = '0;
  bit reset_since_edge = 1'b0;
  int release_edges = 0;

  // Latency and stall bounds, armed while res_ready has stayed high since the engine was empty
  localparam int CLEAR_WAIT = 10;
  bit armed = 1'b0;
  bit block_armed = 1'b0;
  longint read_free = 0;
  longint pass_read = 0;
  longint latest_free = 0;
  longint latest_read = 0;
  longint bank_free[2] = '{0, 0};
  longint clear_end = -1;
  int pass_lengths[$];
  bit short_used = 1'b0;
  int stalled_cycles = 0;
  int short_stalls = 0;
  int clear_stalls = 0;
  int clear_window_stalls = 0;
  int clear_stalls_longest = 0;
  longint clear_latency = 0;
  int bounded_results = 0;
  longint least_slack = 1000;

  // Register port state shared with the token driver
  bit write_window = 1'b0;
  bit free_order = 1'b0;
  bit first_pending = 1'b0;
  bit control_in_flight = 1'b0;
  bit start_request = 1'b0;
  bit cfg_busy = 1'b0;
  bit cfg_active = 1'b0;
  bit cfg_abandoned = 1'b0;
  bit cfg_acked = 1'b0;
  bit abandoned_write = 1'b0;
  int abandoned_addr = 0;
  int abandoned_data = 0;
  bit window_open = 1'b0;
  bit window_idle = 1'b0;
  bit window_busy = 1'b0;
  int window_blocks = 0;
  bit ack_sample = 1'b0;
  real sample_time = 0.0;
  real compute_reset_time = -1.0;
  real request_time = 0.0;

  // Acknowledge bound of the register port, in cfg_clk cycles
  localparam int ACK_EDGES_MAX = 8;

  // The port first samples cfg_req at the third rising cfg_clk edge after cfg_rst_n rises, and cfg_ack rises
  // three edges after the edge that takes a request at the earliest
  localparam int PORT_TAKE_EDGE = 3;
  localparam int ACK_EDGES_MIN = 3;
  int release_cfg_edges = 0;
  int ack_rise_edge = -1;
  int request_first_edge = 0;
  real ack_rise_time = -1.0;
  bit ack_edges_seen = 1'b0;
  int ack_edges_least = 1000;
  logic [15:0] rdata_sample = '0;
  bit ack_before = 1'b0;
  bit req_before = 1'b0;
  logic [15:0] rdata_before = '0;
  bit cfg_reset_between = 1'b0;
  int cfg_edges_since_start = 0;
  bit reader_stop = 1'b0;

  // Checks of each side, turned off while that side still runs from a random start
  bit stream_checks = 1'b1;
  bit port_checks = 1'b1;

  // A write that a block may see or not, from its request until the model holds it
  bit both_outcomes = 1'b0;
  bit race_write = 1'b0;
  int race_addr = 0;
  int race_data = 0;
  bit race_taken = 1'b0;
  longint request_cycle = 0;

  // The two outcomes of a block started inside such a write, until its results tell them apart
  ssm_model alternative;
  bit choice_open = 1'b0;
  int choice_length = 0;
  int choice_channel = 0;
  bit choice_clear = 1'b0;
  int primary_length = 0;
  bit length_open = 1'b0;
  bit length_result = 1'b0;
  result_t alternative_results[$];

  // Block starts inside a write, by clk cycle after cfg_req rose
  localparam int RACE_CYCLES = 64;
  bit race_cycles[RACE_CYCLES];
  int race_window = RACE_CYCLES;
  int races_inside = 0;
  int races_seen = 0;

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == MAX_ERRORS)
      $display("ERROR further errors are not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Print the verdict and stop
  function automatic void end_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test %s seed %0d: %0d blocks, %0d result beats checked, %0d register accesses, %0d compute resets, %0d configuration resets",
             test_name, seed, blocks_accepted, results_checked, register_accesses, compute_resets, config_resets);
    if (stalled_cycles > 5) begin
      $display("ERROR tok_ready was low in %0d cycles where the engine must accept a beat", stalled_cycles);
      errors += stalled_cycles - 5;
    end
    if (short_stalls > 0 || clear_stalls > 0)
      $display("STALLS %0d single cycles at a pass start at BLOCK_LEN 8, %0d cycles after blocks that took a clear, at most %0d after one",
               short_stalls, clear_stalls, clear_stalls_longest);
    if (clear_latency > 0)
      $display("LATENCY after a clear: result beat k valid at most %0d + k cycles after the block's last beat",
               clear_latency);
    if (bounded_results > 0)
      $display("LATENCY %0d result beats under the bound, the closest %0d cycles inside it", bounded_results,
               least_slack);
    if (ack_edges_seen)
      $display("ACKNOWLEDGE cfg_ack rose at least %0d cfg_clk edges after cfg_req was first sampled", ack_edges_least);
`ifdef RTL_CHECKS
    report_tile_clocks();
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic real reset_phase(int index);
    case (index % RESET_POINTS)
      0: return 0.15;
      1: return 0.6;
      2: return 0.7;
      3: return 0.8;
      4: return 0.9;
      default: return 0.95;
    endcase
  endfunction

  function automatic bit engine_idle();
    return block_beats == 0 && expected.size() == 0;
  endfunction

  // Whether the model holds CONTROL.enable, with no CONTROL write in flight and no request left from the start
  function automatic bit control_settled();
    return !control_in_flight && !start_request;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        if (!clk)
          clk_rise_time = $realtime;
        clk = ~clk;
      end
      begin
        #(cfg_phase);
        forever begin
          cfg_clk = 1'b1;
          #(cfg_period / 2.0);
          cfg_clk = 1'b0;
          #(cfg_period / 2.0);
        end
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Take the compute reset into the model and the bench
  always @(negedge rst_n) begin
    compute_reset_time = $realtime;
    reset_since_edge = 1'b1;
    cfg_reset_between = 1'b1;
    release_edges = 0;
    clear_end = -1;
    if (checks_on)
      compute_resets++;
    model.compute_reset();
    expected.delete();
    block_data.delete();
    block_beats = 0;
    gap_left = 0;
    result_held = 1'b0;
    disarm();
    first_pending = tok_valid;
    if (window_open) begin
      window_idle = 1'b1;
      window_blocks = 0;
    end

    // Check that the stream outputs fall before any edge
    #0.001;
    if (checks_on && stream_checks && (tok_ready !== 1'b0 || res_valid !== 1'b0))
      fail("tok_ready or res_valid still high just after rst_n fell");
  end

  // Abandon a register request, as the port's own master would
  always @(negedge cfg_rst_n) begin
    cfg_reset_between = 1'b1;
    cfg_req = 1'b0;
    if (cfg_active && !cfg_acked) begin
      cfg_abandoned = 1'b1;
      if (cfg_write)
        abandoned_write = 1'b1;
      abandoned_addr = int'(cfg_addr);
      abandoned_data = int'(cfg_wdata);
    end
    if (checks_on)
      config_resets++;
    #0.001;
    if (checks_on && port_checks && cfg_ack !== 1'b0)
      fail("cfg_ack still high just after cfg_rst_n fell");
  end

  always @(posedge cfg_rst_n)
    release_cfg_edges = 0;

  // Stream outputs and the acknowledge never rise while a reset is asserted
  always @(tok_ready or res_valid) begin
    if (checks_on && !rst_n && (tok_ready !== 1'b0 || res_valid !== 1'b0))
      fail("tok_ready or res_valid rose while rst_n is low");
  end

  always @(cfg_ack) begin
    if (checks_on && (port_checks || !rst_n) && cfg_edges_since_start > 2 && (!rst_n || !cfg_rst_n) && cfg_ack !== 1'b0)
      fail("cfg_ack rose while a reset is asserted");
  end

  // Edge at which cfg_ack rises, counted from the release of the configuration reset and from the request
  always @(posedge cfg_ack) begin
    ack_rise_edge = release_cfg_edges;
    ack_rise_time = $realtime;
    if (race_write && cycle - request_cycle < race_window)
      race_window = int'(cycle - request_cycle);
    if (checks_on && port_checks && cfg_req && !cfg_reset_between && compute_reset_time < request_time) begin
      ack_edges_seen = 1'b1;
      if (cfg_edges_since_start - request_first_edge < ack_edges_least)
        ack_edges_least = cfg_edges_since_start - request_first_edge;
      if (cfg_edges_since_start - request_first_edge < ACK_EDGES_MIN)
        fail($sformatf("cfg_ack rose %0d cfg_clk edges after cfg_req was first sampled, fewer than %0d",
                       cfg_edges_since_start - request_first_edge, ACK_EDGES_MIN));
    end
  end

  // ---------------------------------------------------------------------------
  // Token and result monitor, sampling at the edge

  function automatic void disarm();
    armed = 1'b0;
    block_armed = 1'b0;
    foreach (expected[i])
      expected[i].deadline = -1;
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // Whether BLOCK_LEN 8 may delay this pass start: the pass itself or one of the three before it is that short
  function automatic bit short_pass_near(int length);
    if (length == MIN_BLOCK_LEN)
      return 1'b1;
    foreach (pass_lengths[i])
      if (pass_lengths[i] == MIN_BLOCK_LEN)
        return 1'b1;
    return 1'b0;
  endfunction

  // Whether tok_ready may be low at an edge with res_ready held high. A pass start waits for its bank's
  // last read (free_edge) and may lose one more cycle near BLOCK_LEN 8, and any beat may wait in the
  // cycles after a block that took a clear (up to clear_edge).
  localparam int STALL_WRONG = 0;
  localparam int STALL_CLEAR = 1;
  localparam int STALL_BANK = 2;
  localparam int STALL_SHORT = 3;

  function automatic int stall_kind(int beat_in_pass, longint at, longint free_edge, longint clear_edge,
                                    bit short_pass, bit short_taken);
    if (at <= clear_edge)
      return STALL_CLEAR;
    if (beat_in_pass != 0)
      return STALL_WRONG;
    if (at < free_edge)
      return STALL_BANK;
    if (short_pass && !short_taken)
      return STALL_SHORT;
    return STALL_WRONG;
  endfunction

  // Plain and latest read of a pass's beat 0, at the end of the pass
  function automatic void end_pass(int pass, bit clear);
    pass_read = later(cycle + 2, read_free);
    read_free = pass_read + block_length;
    bank_free[pass] = pass_read + block_length - 1;
    latest_read = later(cycle + 2, latest_free);
    if (clear && pass == 0)
      latest_read += CLEAR_WAIT;
    latest_free = latest_read + block_length;
    pass_lengths.push_back(block_length);
    if (pass_lengths.size() > 3)
      void'(pass_lengths.pop_front());
  endfunction

  // A block that starts inside a write that it may see or not. Once cfg_ack has risen it must see the write,
  // and before that the bench follows both outcomes until the block's results tell them apart.
  function automatic bit start_race_block();
    if (choice_open)
      fail("bench: a block started before the outcome of the last one was known");
    if (ack_rise_time > request_time) begin
      model.write(race_addr, race_data);
      race_taken = 1'b1;
      return 1'b0;
    end
    if (expected.size() != 0)
      fail("bench: a block started inside a write before the engine was empty");
    alternative = new model;
    alternative.write(race_addr, race_data);
    choice_open = 1'b1;
    disarm();
    races_inside++;
    if (cycle - request_cycle < RACE_CYCLES)
      race_cycles[cycle - request_cycle] = 1'b1;
    return 1'b1;
  endfunction

  // Take one outcome of an open choice for the model and for the results still expected
  function automatic void settle_choice(bit seen);
    if (seen) begin
      model = alternative;
      foreach (expected[i])
        if (expected[i].other)
          expected[i].data = expected[i].other_data;
      channel_log[channel_log.size() - 1] = choice_channel;
      length_log[length_log.size() - 1] = choice_length;
      block_channel = choice_channel;
      block_clear = choice_clear;
      if (race_write)
        race_taken = 1'b1;
      races_seen++;
    end
    foreach (expected[i])
      expected[i].other = 1'b0;
    choice_open = 1'b0;
  endfunction

  // Decide an open block length from whether results came after the shorter length's beats
  function automatic void settle_length();
    int shorter;
    if (!length_open)
      return;
    length_open = 1'b0;
    shorter = primary_length < choice_length ? primary_length : choice_length;
    settle_choice(length_result == (choice_length == shorter));
    block_length = length_result ? shorter : (primary_length > choice_length ? primary_length : choice_length);
    note($sformatf("sequence: the block took BLOCK_LEN %0d", block_length));
    if (length_result)
      close_block();
  endfunction

  // End of pass 2; a block that took a clear may hold up the next beats
  function automatic void close_block();
    end_pass(1, block_clear);
    if (block_clear) begin
      clear_end = cycle + CLEAR_WAIT;
      clear_window_stalls = 0;
    end
    model_results.delete();
    model.run_block(block_channel, block_clear, block_length, block_data, model_results);
    if (choice_open) begin
      alternative_results.delete();
      alternative.run_block(choice_channel, choice_clear, block_length, block_data, alternative_results);
    end
    for (int k = 0; k < block_length; k++) begin
      expected_t entry;
      entry.data = model_results[k];
      entry.other = choice_open;
      entry.other_data = choice_open ? alternative_results[k] : '0;
      entry.block = blocks_started - 1;
      entry.beat = k;
      entry.channel = block_channel;
      entry.deadline = block_armed ? latest_read + k + 24 + (short_pass_near(block_length) ? 1 : 0) : -1;
      entry.last = (k == block_length - 1);
      entry.last_beat_edge = cycle;
      entry.clear = block_clear;
      expected.push_back(entry);
    end
    block_beats = 0;
    blocks_accepted++;
    gap_left = block_gap;
  endfunction

  function automatic void accept_beat(beat_t beat);
    bit opened;
    short_used = 1'b0;
    if (block_beats == 0) begin
      if (!model.enable && control_settled())
        fail("a block started while CONTROL.enable is 0");
      if (write_window && cfg_req && cfg_write)
        fail("bench: a block started during a register write that it samples");
      opened = race_write && !race_taken ? start_race_block() : 1'b0;
      model.start_block(block_length, block_channel, block_clear);
      if (opened) begin
        alternative.start_block(choice_length, choice_channel, choice_clear);
        primary_length = block_length;
        if (choice_length != block_length) begin
          length_open = 1'b1;
          length_result = 1'b0;
          if (choice_length > block_length)
            block_length = choice_length;
        end
      end
      channel_log.push_back(block_channel);
      length_log.push_back(block_length);
      first_pending = 1'b0;
      block_data.delete();
      block_armed = armed;
      blocks_started++;
      if (blocks_to_send > 0)
        blocks_to_send--;
    end

    block_data.push_back(beat);
    beats_total++;
    if (data_mode == DATA_QUEUE && custom_beats.size() > 0)
      void'(custom_beats.pop_front());
    block_beats++;

    // End of pass 1
    if (block_beats == block_length) begin
      end_pass(0, block_clear);
      gap_left = pass_gap;
    end

    if (block_beats == 2 * block_length)
      close_block();
  endfunction

  function automatic void take_result(logic [RESULT_W-1:0] data);
    expected_t entry;
    if (expected.size() == 0) begin
      fail($sformatf("result beat %h with none expected", data));
      return;
    end
    entry = expected.pop_front();

    // The first beat that differs between two open outcomes settles them
    if (entry.other && choice_open) begin
      if (data === entry.other_data && data !== entry.data) begin
        settle_choice(1'b1);
        entry.data = entry.other_data;
      end else if (data === entry.data && data !== entry.other_data) begin
        settle_choice(1'b0);
      end else if (data !== entry.data) begin
        fail($sformatf("result beat %0d of block %0d is %h, neither %h without the write nor %h with it", entry.beat,
                       entry.block, data, entry.data, entry.other_data));
        settle_choice(1'b0);
        entry.data = data;
      end else if (entry.last) begin
        fail("bench: the block gave the same results with and without the write");
        settle_choice(1'b0);
      end
    end

    if (data !== entry.data) begin
      string detail;
      detail = "";
      for (int t = 0; t < TOKENS; t++)
        if (data[16 * t +: 16] !== entry.data[16 * t +: 16])
          detail = {detail, $sformatf(" token %0d: expected %h seen %h;", 4 * entry.beat + t,
                                      entry.data[16 * t +: 16], data[16 * t +: 16])};
      fail($sformatf("result mismatch, block %0d channel %0d beat %0d:%s", entry.block, entry.channel,
                     entry.beat, detail));
    end
    results_checked++;
    if (entry.deadline >= 0) begin
      bounded_results++;
      if (entry.deadline - cycle < least_slack)
        least_slack = entry.deadline - cycle;
      if (entry.clear && cycle - entry.last_beat_edge - entry.beat > clear_latency)
        clear_latency = cycle - entry.last_beat_edge - entry.beat;
    end
    if (log_first_results && entry.beat == 0)
      first_result_edge.push_back(cycle);
    if (entry.last)
      model.blocks_done++;
  endfunction

  // Check tok_ready where the engine must take a beat, offered or not, since tok_ready never waits for tok_valid
  function automatic void check_ready();
    int length;
    int beat_in_pass;
    int pass;
    bit short_pass;
    int kind;

    length = block_beats == 0 ? model.block_len : block_length;
    short_pass = short_pass_near(length);
    pass = block_beats >= length ? 1 : 0;
    beat_in_pass = block_beats - pass * length;
    if (tok_ready === 1'b1)
      return;
    kind = stall_kind(beat_in_pass, cycle, bank_free[pass], clear_end, short_pass, short_used);
    if (kind == STALL_CLEAR) begin
      clear_stalls++;
      clear_window_stalls++;
      if (clear_window_stalls > clear_stalls_longest)
        clear_stalls_longest = clear_window_stalls;
    end else if (kind == STALL_SHORT) begin
      short_stalls++;
      short_used = 1'b1;
    end
    if (kind != STALL_WRONG)
      return;
    stalled_cycles++;
    if (stalled_cycles <= 5)
      fail($sformatf("tok_ready low with res_ready held high, at beat %0d of pass %0d of block %0d (BLOCK_LEN %0d)%s",
                     beat_in_pass, pass + 1, blocks_started - (block_beats == 0 ? 0 : 1), length,
                     tok_valid ? "" : ", no beat offered"));
  endfunction

  always @(posedge clk) begin
    bit tok_fire;
    bit res_fire;

    cycle++;
    tok_taken = 1'b0;
    if (rst_n && release_edges < 1000000)
      release_edges++;

    if (checks_on && stream_checks) begin
      // Known outputs once reset has acted
      if ($isunknown(tok_ready) || $isunknown(res_valid))
        fail("tok_ready or res_valid unknown");

      // Low in every cycle of reset and until the synchronizer has released it
      if (!rst_n && (tok_ready !== 1'b0 || res_valid !== 1'b0))
        fail("tok_ready or res_valid high while rst_n is low");
      if (rst_n && release_edges <= 2 && (tok_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("tok_ready or res_valid high at edge %0d after rst_n rose", release_edges));

      // A result only when one is due, unless the block's length is still open
      if (rst_n && res_valid === 1'b1 && expected.size() == 0 && !length_open)
        fail("res_valid high with no result beat due");
      if (length_open && res_valid === 1'b1)
        length_result = 1'b1;

      // A presented result stays until taken
      if (result_held && !reset_since_edge) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before the beat was taken");
        else if (res_data !== result_held_data)
          fail($sformatf("res_data changed from %h to %h before the beat was taken", result_held_data, res_data));
      end

      // Result deadline
      if (armed && expected.size() > 0 && expected[0].deadline >= 0 && cycle >= expected[0].deadline) begin
        if (res_valid !== 1'b1)
          fail($sformatf("result beat %0d of block %0d not valid by cycle %0d, 24 cycles after its latest buffer read",
                         expected[0].beat, expected[0].block, expected[0].deadline));
        expected[0].deadline = -1;
      end

      // Beats without a break while res_ready has stayed high, within a block even when disabled
      if (armed && rst_n && release_edges >= 8 && (block_beats > 0 || (model.enable && control_settled())))
        check_ready();

      // No new block while disabled
      if (block_beats == 0 && !model.enable && control_settled() && rst_n && tok_ready)
        fail("tok_ready high at a block boundary while CONTROL.enable is 0");

      if (rst_n && tok_valid && tok_ready !== 1'b1)
        offered_stalls++;
      tok_fire = rst_n && tok_valid && tok_ready;
      res_fire = rst_n && res_valid && res_ready;
      if (tok_fire) begin
        tok_taken = 1'b1;
        accept_beat(tok_data);
      end
      if (res_fire && length_open)
        fail("bench: a result beat was taken before its block's length was known");
      else if (res_fire)
        take_result(res_data);

      result_held = rst_n && res_valid && !res_ready;
      result_held_data = res_data;

      // Arm the bounds only from an empty engine, which has no read or carry write left
      if (engine_idle()) begin
        pass_lengths.delete();
        bank_free = '{0, 0};
      end
      if (!res_ready || !rst_n) begin
        if (armed)
          disarm();
      end else if (!armed && engine_idle() && !choice_open) begin
        armed = 1'b1;
        read_free = cycle;
        latest_free = cycle;
      end

      // Window of a STATUS or BLOCKS read
      if (window_open) begin
        if (engine_idle())
          window_idle = 1'b1;
        else
          window_busy = 1'b1;
      end

      if (errors >= MAX_ERRORS)
        end_run();
    end
    reset_since_edge = 1'b0;
  end

  // tok_ready comes from a register, so it moves only at an edge or as reset begins
  always @(tok_ready) begin
    if (checks_on && stream_checks && rst_n && $realtime != clk_rise_time)
      fail("tok_ready changed between clk edges");
  end

  // ---------------------------------------------------------------------------
  // Token driver and result receiver, a fifth of a cycle after the edge

  // Draw the fields one call at a time, so that every simulator draws them in the same order
  function automatic beat_t random_token(beat_t beat, int lane, int token, int input_max, int coef_max);
    int decay;
    int in;
    int coef;
    decay = drive_rng.range(0, 1020);
    in = drive_rng.range(-input_max - 1, input_max);
    coef = drive_rng.range(-coef_max - 1, coef_max);
    return set_token(beat, lane, token, decay, in, coef);
  endfunction

  function automatic beat_t make_beat();
    beat_t beat;
    int coef;
    beat = '0;
    case (data_mode)
      DATA_FULL: begin
        for (int lane = 0; lane < LANES; lane++)
          for (int t = 0; t < TOKENS; t++) begin
            coef = mixed_coef ? (drive_rng.chance(50) ? 127 : -128) : full_coef;
            beat = set_token(beat, lane, t, full_decay, full_input, coef);
          end
      end
      DATA_QUEUE: begin
        if (custom_beats.size() > 0)
          beat = custom_beats[0];
      end
      DATA_SMALL: begin
        for (int lane = 0; lane < LANES; lane++)
          for (int t = 0; t < TOKENS; t++)
            beat = random_token(beat, lane, t, 8, 2);
      end
      default: begin
        for (int lane = 0; lane < LANES; lane++)
          for (int t = 0; t < TOKENS; t++)
            beat = random_token(beat, lane, t, 2047, 127);
      end
    endcase
    return beat;
  endfunction

  function automatic void drive_tokens();
    bit boundary;
    boundary = (block_beats == 0);

    // A beat that was not taken stays, unless the sender withdraws it
    if (tok_valid && !tok_taken) begin
      if (boundary && write_window) begin
        tok_valid = 1'b0;
        first_pending = 1'b0;
      end else if (tok_drop_percent > 0 && drive_rng.chance(tok_drop_percent)) begin
        tok_valid = 1'b0;
        if (boundary)
          first_pending = 1'b0;
      end
      return;
    end

    tok_valid = 1'b0;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (boundary && (blocks_to_send == 0 || write_window))
      return;
    if (block_beats == hold_at_beat)
      return;
    if (tok_gap_percent > 0 && drive_rng.chance(tok_gap_percent))
      return;

    if (boundary)
      first_pending = 1'b1;
    tok_data = make_beat();
    tok_valid = 1'b1;
  endfunction

  function automatic void drive_ready();
    if (ready_force_low || (hold_last_result && expected.size() > 0 && expected[0].last)) begin
      res_ready = 1'b0;
    end else if (ready_mode == READY_RANDOM) begin
      if (ready_low_left > 0) begin
        ready_low_left--;
        res_ready = 1'b0;
      end else if (drive_rng.chance(ready_low_percent)) begin
        ready_low_left = drive_rng.range(0, ready_burst);
        res_ready = 1'b0;
      end else begin
        res_ready = 1'b1;
      end
    end else begin
      res_ready = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    #(0.2 * clk_period);
    if (!finished) begin
      drive_tokens();
      drive_ready();
    end
  end

  // ---------------------------------------------------------------------------
  // Register port monitor, sampling at the cfg_clk edge

  always @(posedge cfg_clk) begin
    if (cfg_rst_n)
      release_cfg_edges++;
    if (checks_on) begin
      cfg_edges_since_start++;
      if (cfg_req && !req_before)
        request_first_edge = cfg_edges_since_start;
    end
    // A compute reset holds cfg_ack low even while the port has had no reset of its own
    if (checks_on && !port_checks && cfg_edges_since_start > 2 && !rst_n && cfg_ack !== 1'b0)
      fail("cfg_ack not low while rst_n is asserted");
    if (checks_on && port_checks) begin
      if (cfg_edges_since_start > 2 && $isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (cfg_edges_since_start > 2 && cfg_ack !== 1'b0 && (!rst_n || !cfg_rst_n))
        fail("cfg_ack not low while a reset is asserted");
      if (cfg_ack === 1'b1 && !ack_before && !req_before)
        fail("cfg_ack rose without a request");
      if (cfg_ack === 1'b0 && ack_before && req_before && !cfg_reset_between)
        fail("cfg_ack fell while cfg_req was still high");
      if (cfg_ack === 1'b1 && ack_before && cfg_rdata !== rdata_before)
        fail("cfg_rdata changed while cfg_ack was high");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail("cfg_rdata unknown while cfg_ack is high");
      if (cfg_ack === 1'b1 && cfg_write && cfg_rdata !== 16'h0000)
        fail($sformatf("cfg_rdata %h while cfg_ack is high for a write", cfg_rdata));
    end
    ack_sample = (cfg_ack === 1'b1);
    rdata_sample = cfg_rdata;
    sample_time = $realtime;
    ack_before = (cfg_ack === 1'b1);
    req_before = cfg_req;
    rdata_before = cfg_rdata;
    cfg_reset_between = !rst_n || !cfg_rst_n;
  end

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(cfg_drive_delay);
  endtask

  // Expected read value; STATUS and BLOCKS from the request's window
  function automatic void check_read(int addr, int value);
    int expected_value;
    bit idle_ok;
    if (addr == ADDR_STATUS) begin
      if (value[15:2] != 0 || value[1] != model.config_error)
        fail($sformatf("STATUS read %h, error bit expected %0d", value, model.config_error));
      idle_ok = value[0] ? window_idle : window_busy;
      if (!idle_ok)
        fail($sformatf("STATUS idle bit read %0d, engine was %s for the whole read", value[0],
                       window_idle ? "idle" : "busy"));
    end else if (addr == ADDR_BLOCKS) begin
      // Modulo 65536, so the window may span the wrap
      if (((value - window_blocks) & 16'hFFFF) > model.blocks_done - window_blocks)
        fail($sformatf("BLOCKS read %0d, expected %0d to %0d modulo 65536", value, window_blocks & 16'hFFFF,
                       model.blocks_done & 16'hFFFF));
    end else begin
      expected_value = model.read(addr, 1'b0, 0);
      if (value != expected_value)
        fail($sformatf("register %0d read %h, expected %h", addr, value, expected_value));
    end
  endfunction

  // One four-phase access; done is 0 when a configuration reset abandoned it
  task automatic cfg_access(input bit write, input int addr, input int data, input bit check,
                            output int value, output bit done);
    bit reaches_blocks;
    bit race;
    int wait_edges;

    // Wait for the port half a nanosecond after the others let it go, so that the order is fixed
    while (cfg_busy) begin
      cfg_tick();
      #0.5;
    end
    cfg_busy = 1'b1;
    value = 0;
    done = 1'b0;

    // Keep block starts out of a write that they would sample, from the moment it is asked for, unless the
    // test lets them in
    reaches_blocks = write && !free_order && !both_outcomes && model.write_reaches_blocks(addr, data);
    race = write && both_outcomes && model.write_reaches_blocks(addr, data);
    if (reaches_blocks)
      write_window = 1'b1;
    cfg_tick();
    while (!cfg_rst_n)
      cfg_tick();
    while (reaches_blocks && first_pending)
      cfg_tick();
    control_in_flight = write && addr == ADDR_CONTROL;

    // Request
    cfg_write = write;
    cfg_addr = addr[3:0];
    cfg_wdata = data[15:0];
    cfg_req = 1'b1;
    cfg_active = 1'b1;
    cfg_acked = 1'b0;
    cfg_abandoned = 1'b0;
    abandoned_write = 1'b0;
    window_open = 1'b1;
    window_idle = engine_idle();
    window_busy = !engine_idle();
    window_blocks = model.blocks_done;
    register_accesses++;
    if (race) begin
      race_write = 1'b1;
      race_addr = addr;
      race_data = data;
      race_taken = 1'b0;
    end

    // Acknowledge
    request_time = $realtime;
    request_cycle = cycle;
    wait_edges = 0;
    do begin
      cfg_tick();
      wait_edges++;
    end while (!ack_sample && !cfg_abandoned && wait_edges < 80);
    window_open = 1'b0;

    if (cfg_abandoned) begin
      cfg_active = 1'b0;
      control_in_flight = 1'b0;
      race_write = 1'b0;
      if (reaches_blocks && !abandoned_write)
        write_window = 1'b0;
      cfg_busy = 1'b0;
      return;
    end
    if (!ack_sample) begin
      fail($sformatf("no cfg_ack within 80 cfg_clk cycles, %s of register %0d", write ? "write" : "read", addr));
      cfg_req = 1'b0;
      cfg_active = 1'b0;
      race_write = 1'b0;
      if (reaches_blocks)
        write_window = 1'b0;
      control_in_flight = 1'b0;
      cfg_busy = 1'b0;
      return;
    end

    // Acknowledge within its bound unless a compute reset held it back
    if (compute_reset_time < request_time && wait_edges > ACK_EDGES_MAX)
      fail($sformatf("cfg_ack after %0d cfg_clk cycles, more than %0d", wait_edges, ACK_EDGES_MAX));

    // An access acknowledged just before a compute reset is complete, and the reset then undoes it
    cfg_acked = 1'b1;
    value = int'(rdata_sample);
    if (write && rdata_sample !== 16'h0000)
      fail($sformatf("cfg_rdata %h during a write acknowledge", rdata_sample));
    if (compute_reset_time < sample_time) begin
      if (write && !(race && race_taken))
        model.write(addr, data);
      else if (!write && check)
        check_read(addr, value);
    end
    if (race && ack_rise_time < request_time)
      fail("bench: cfg_ack rose without its rising edge being seen");
    race_write = 1'b0;
    if (reaches_blocks)
      write_window = 1'b0;
    control_in_flight = 1'b0;
    done = 1'b1;

    // Release
    cfg_req = 1'b0;
    wait_edges = 0;
    do begin
      cfg_tick();
      wait_edges++;
    end while (ack_sample && !cfg_abandoned && wait_edges < 80);
    if (ack_sample && !cfg_abandoned)
      fail("cfg_ack stayed high after cfg_req fell");
    if (!cfg_abandoned && compute_reset_time < request_time && wait_edges > ACK_EDGES_MAX)
      fail($sformatf("cfg_ack fell %0d cfg_clk cycles after cfg_req, more than %0d", wait_edges, ACK_EDGES_MAX));
    cfg_active = 1'b0;
    cfg_busy = 1'b0;
  endtask

  task automatic reg_write(int addr, int data);
    int value;
    bit done;
    cfg_access(1'b1, addr, data, 1'b1, value, done);
  endtask

  task automatic reg_read(int addr, output int value);
    bit done;
    cfg_access(1'b0, addr, 0, 1'b1, value, done);
  endtask

  task automatic reg_expect(int addr, int expected_value);
    int value;
    bit done;
    cfg_access(1'b0, addr, 0, 1'b1, value, done);
    if (done && value != expected_value)
      fail($sformatf("register %0d read %h, test expects %h", addr, value, expected_value));
  endtask

  // Settle a write that a configuration reset abandoned, from a read-back
  task automatic settle_abandoned();
    int value;
    bit done;
    int held;
    if (!abandoned_write)
      return;
    abandoned_write = 1'b0;
    held = model.read(abandoned_addr, 1'b0, 0);
    cfg_access(1'b0, abandoned_addr, 0, 1'b0, value, done);
    if (!done) begin
      fail("read-back of an abandoned write was abandoned too");
    end else if (value == held) begin
      note($sformatf("abandoned write of register %0d was not carried out", abandoned_addr));
    end else if (value == abandoned_data) begin
      note($sformatf("abandoned write of register %0d was carried out", abandoned_addr));
      model.write(abandoned_addr, abandoned_data);
    end else begin
      fail($sformatf("register %0d reads %h after an abandoned write of %h, it held %h", abandoned_addr, value,
                     abandoned_data, held));
    end
    write_window = 1'b0;
  endtask

  // Random reads beside the traffic, until told to stop
  task automatic background_reads();
    int value;
    int choice;
    while (!reader_stop) begin
      repeat (reader_rng.range(2, 20)) cfg_tick();
      if (reader_stop)
        break;
      choice = reader_rng.range(0, 3);
      if (choice == 0)
        reg_read(ADDR_BLOCKS, value);
      else if (choice == 1)
        reg_read(ADDR_STATUS, value);
      else
        reg_read(ADDR_BLOCK_LEN, value);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test helpers

  task automatic tick();
    @(posedge clk);
    #(0.1 * clk_period);
  endtask

  // Wait until the driver has set the inputs for the next edge
  task automatic tick_after_drive();
    @(posedge clk);
    #(0.3 * clk_period);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic send(int blocks);
    blocks_to_send += blocks;
  endtask

  // Wait until every requested block has been accepted
  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while ((blocks_to_send > 0 || block_beats > 0) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("blocks not accepted within %0d cycles (%0d to send, %0d beats in progress)", limit,
                     blocks_to_send, block_beats));
  endtask

  // Wait until every expected result has been taken
  task automatic drain(int limit = 20000);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d result beats still expected after %0d cycles", expected.size(), limit));
  endtask

  task automatic wait_beats(int beats, int limit = 20000);
    int waited;
    waited = 0;
    while (block_beats != beats && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("beat %0d of a block not reached", beats));
  endtask

  // Assert a reset at the next given point of a clk cycle
  task automatic pulse_reset(bit compute, bit configuration, real phase, real length = RESET_NS);
    real delay;
    delay = phase - ($realtime - clk_rise_time) / clk_period;
    if (delay < 0.01)
      delay = delay + 1.0;
    #(delay * clk_period);
    if (compute)
      rst_n = 1'b0;
    if (configuration)
      cfg_rst_n = 1'b0;
    #(length);
    if (compute)
      rst_n = 1'b1;
    if (configuration)
      cfg_rst_n = 1'b1;
  endtask

  task automatic set_stream(int gap_percent, int drop_percent, int mode, int low_percent, int burst);
    tok_gap_percent = gap_percent;
    tok_drop_percent = drop_percent;
    ready_mode = mode;
    ready_low_percent = low_percent;
    ready_burst = burst;
  endtask

  // Random stalls on both streams within the given bounds
  task automatic random_stream(int gap_max, int drop_max, int low_max, int burst_max);
    int gap_percent;
    int drop_percent;
    int low_percent;
    int burst;
    gap_percent = rng.range(gap_max / 3, gap_max);
    drop_percent = rng.range(drop_max / 3, drop_max);
    low_percent = rng.range(low_max / 3, low_max);
    burst = rng.range(1, burst_max);
    set_stream(gap_percent, drop_percent, READY_RANDOM, low_percent, burst);
  endtask

  task automatic quiet_stream();
    set_stream(0, 0, READY_HIGH, 0, 0);
    pass_gap = 0;
    block_gap = 0;
    hold_at_beat = -1;
    ready_force_low = 1'b0;
    hold_last_result = 1'b0;
  endtask

  function automatic void expect_channels(string label, int first, int channels[$]);
    for (int i = 0; i < channels.size(); i++) begin
      if (first + i >= channel_log.size())
        fail($sformatf("%s: block %0d never started", label, first + i));
      else if (channel_log[first + i] != channels[i])
        fail($sformatf("%s: block %0d took channel %0d, expected %0d", label, first + i, channel_log[first + i],
                       channels[i]));
    end
  endfunction

  function automatic bit channel_has_state(int channel);
    for (int s = 0; s < STATES; s++)
      if (model.carry[channel][s] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Power up with both resets
  task automatic power_up();
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    checks_on = 1'b1;
    #60.0;
    @(posedge clk);
    #(0.6 * clk_period);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    compute_resets = 0;
    config_resets = 0;
    ticks(8);
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload, 32 updates a cycle (R6)

  task automatic test_workload();
    int blocks;
    real cycles;
    real updates;
    int value;
    int length;

    // Block length 64 unless +block_len asks for another
    blocks = 12;
    length = 64;
    void'($value$plusargs("block_len=%d", length));
    note($sformatf("workload: BLOCK_LEN %0d, four channels, res_ready high, random data", length));
    if (length != 64)
      reg_write(ADDR_BLOCK_LEN, length);
    reg_write(ADDR_CHAN_BASE, 40);
    reg_write(ADDR_CHAN_COUNT, 4);
    quiet_stream();
    data_mode = DATA_RANDOM;
    log_first_results = 1'b1;
    first_result_edge.delete();
    reader_stop = 1'b0;
    fork
      background_reads();
    join_none
    send(blocks);
    drain();
    reader_stop = 1'b1;

    // Updates from the first result of block 0 to the first result of the last block
    if (first_result_edge.size() != blocks) begin
      fail($sformatf("workload saw %0d blocks' first results", first_result_edge.size()));
    end else begin
      cycles = real'(first_result_edge[blocks - 1] - first_result_edge[0]);
      updates = 64.0 * real'((blocks - 1) * model.block_len) / cycles;
      note($sformatf("workload: %0d result beats in %0.0f cycles", (blocks - 1) * model.block_len, cycles));
      $display("FIGURE updates_per_cycle %0.3f", updates);
      $display("FIGURE steady_start_ns %0.1f", (real'(first_result_edge[0]) - 0.5) * clk_period);
      $display("FIGURE steady_end_ns %0.1f", (real'(first_result_edge[blocks - 1]) - 0.5) * clk_period);
      if (updates < 32.0)
        fail($sformatf("throughput %0.3f updates per cycle, below 32", updates));
    end
    expect_channels("workload", 0, '{40, 41, 42, 43, 40, 41, 42, 43, 40, 41, 42, 43});
    reg_expect(ADDR_BLOCKS, blocks);
    reg_read(ADDR_STATUS, value);
  endtask

  // ---------------------------------------------------------------------------
  // Random stalls on both streams, register traffic beside them

  task automatic test_stalls();
    int length;
    note($sformatf("stalls: seed %0d", seed));
    reg_write(ADDR_BLOCK_LEN, 12);
    reg_write(ADDR_CHAN_BASE, 3);
    reg_write(ADDR_CHAN_COUNT, 5);
    random_stream(35, 20, 30, 16);
    data_mode = DATA_RANDOM;

    reader_stop = 1'b0;
    fork
      background_reads();
    join_none

    for (int phase = 0; phase < 10; phase++) begin
      send(rng.range(2, 4));
      ticks(rng.range(10, 60));

      // Change the next blocks' settings while a block is under way
      length = rng.range(8, 20);
      reg_write(ADDR_BLOCK_LEN, length);
      if (rng.chance(50))
        reg_write(ADDR_CHAN_COUNT, rng.range(1, 6));
      if (rng.chance(30))
        reg_write(ADDR_CONTROL, 3);

      // A long result stall fills the FIFO and both chunk buffers
      if (phase == 2) begin
        note("stalls: res_ready held low for 200 cycles");
        ready_force_low = 1'b1;
        ticks(200);
        ready_force_low = 1'b0;
      end
      wait_sent();
    end

    reader_stop = 1'b1;
    drain();
    quiet_stream();
    reg_expect(ADDR_BLOCKS, blocks_accepted);
  endtask

  // ---------------------------------------------------------------------------
  // Back-pressure at every beat of a pass

  // Beats taken with res_ready low from an empty engine. Every pass-2 read takes a free FIFO entry,
  // reads keep pass order, and a bank takes its next pass only once its last one has been read.
  function automatic int beats_to_fill(int length);
    int credits;
    bit read_done[$];
    bit reading;
    credits = FIFO_ENTRIES;
    reading = 1'b1;
    for (int pass = 0; pass < 1000; pass++) begin
      if (pass >= 2 && !read_done[pass - 2])
        return pass * length;
      if (reading && (pass % 2 == 0 || credits >= length)) begin
        if (pass % 2 == 1)
          credits -= length;
        read_done.push_back(1'b1);
      end else begin
        reading = 1'b0;
        read_done.push_back(1'b0);
      end
    end
    return -1;
  endfunction

  // Fill the FIFO and both banks with res_ready low, then check the beats taken and release
  task automatic fill_without_ready(int length);
    int fill;
    int passes;
    longint first_beat;
    int first_stall;
    int waited;

    fill = beats_to_fill(length);
    passes = fill / length;
    note($sformatf("backpressure: res_ready low from an empty engine, BLOCK_LEN %0d, %0d beats to fill", length,
                   fill));
    reg_write(ADDR_BLOCK_LEN, length);
    ready_force_low = 1'b1;
    ticks(4);
    first_beat = beats_total;
    first_stall = offered_stalls;
    send(passes / 2 + 1);
    waited = 0;
    while (beats_total - first_beat < fill && waited < 4 * fill + 200) begin
      tick();
      waited++;
    end

    // Only BLOCK_LEN 8 may lose one cycle at a pass start before the banks are full
    if (beats_total - first_beat < fill)
      fail($sformatf("only %0d beats taken with res_ready low, %0d expected", beats_total - first_beat, fill));
    else if (offered_stalls - first_stall > (length == MIN_BLOCK_LEN ? passes : 0))
      fail($sformatf("tok_ready low in %0d cycles before the banks were full", offered_stalls - first_stall));
    ticks(300);
    if (beats_total - first_beat != fill)
      fail($sformatf("%0d beats taken with res_ready low, %0d expected", beats_total - first_beat, fill));
    if (tok_ready !== 1'b0)
      fail("tok_ready high with both banks full and res_ready low");
    ready_force_low = 1'b0;
    drain();
  endtask

  task automatic test_backpressure();
    int length;
    int durations[4];
    int waited;
    int lengths[$];

    quiet_stream();
    data_mode = DATA_RANDOM;
    lengths = '{64, 20, 9, 8};
    foreach (lengths[i])
      fill_without_ready(lengths[i]);

    length = 8;
    durations = '{1, 2, 6, 40};
    note("backpressure: res_ready low at every result beat of a pass, BLOCK_LEN 8");
    reg_write(ADDR_BLOCK_LEN, length);
    reg_write(ADDR_CHAN_COUNT, 3);
    quiet_stream();
    data_mode = DATA_RANDOM;
    send(1000);

    // Hold each result beat position
    for (int position = 0; position < length; position++) begin
      foreach (durations[d]) begin
        waited = 0;
        while (!(res_valid === 1'b1 && expected.size() > 0 && expected[0].beat == position) && waited < 400) begin
          tick();
          waited++;
        end
        if (waited >= 400)
          fail($sformatf("result beat %0d not seen", position));
        ready_force_low = 1'b1;
        ticks(durations[d]);
        ready_force_low = 1'b0;
      end
    end

    // Stall from each beat of the input block, long enough to stop tokens
    note("backpressure: res_ready low from each beat of a block");
    for (int position = 0; position < 2 * length; position += 1) begin
      wait_beats(position);
      ready_force_low = 1'b1;
      waited = 0;
      while (tok_ready === 1'b1 && waited < 300) begin
        tick();
        waited++;
      end
      if (waited >= 300)
        fail("tok_ready stayed high with res_ready low for 300 cycles");
      ticks(position % 5);
      ready_force_low = 1'b0;
      ticks(rng.range(0, 20));
    end

    blocks_to_send = 0;
    drain();
    reg_expect(ADDR_BLOCKS, blocks_accepted);
  endtask

  // ---------------------------------------------------------------------------
  // Every gap at the pass boundary (R8)

  // The stall rule itself, on made-up cycles: a pass start may wait for its bank, then one cycle more
  // near BLOCK_LEN 8, and any beat may wait within the cycles after a block that took a clear
  task automatic check_stall_rule();
    int wrong;
    wrong = 0;
    if (stall_kind(3, 100, 0, -1, 1'b1, 1'b0) != STALL_WRONG) wrong++;
    if (stall_kind(1, 100, 200, -1, 1'b1, 1'b0) != STALL_WRONG) wrong++;
    if (stall_kind(0, 100, 0, -1, 1'b0, 1'b0) != STALL_WRONG) wrong++;
    if (stall_kind(0, 100, 101, -1, 1'b0, 1'b0) != STALL_BANK) wrong++;
    if (stall_kind(0, 101, 101, -1, 1'b0, 1'b0) != STALL_WRONG) wrong++;
    if (stall_kind(0, 100, 0, -1, 1'b1, 1'b0) != STALL_SHORT) wrong++;
    if (stall_kind(0, 101, 0, -1, 1'b1, 1'b1) != STALL_WRONG) wrong++;
    if (stall_kind(5, 110, 0, 110, 1'b0, 1'b0) != STALL_CLEAR) wrong++;
    if (stall_kind(5, 111, 0, 110, 1'b0, 1'b0) != STALL_WRONG) wrong++;
    if (stall_kind(0, 111, 0, 110, 1'b1, 1'b0) != STALL_SHORT) wrong++;
    if (stall_kind(0, 112, 0, 110, 1'b1, 1'b1) != STALL_WRONG) wrong++;
    if (wrong != 0)
      fail($sformatf("the bench's stall rule gave %0d wrong answers", wrong));
  endtask

  task automatic test_gaps();
    int length;
    int waited;
    int longer[$];

    check_stall_rule();
    reader_stop = 1'b0;
    fork
      background_reads();
    join_none

    length = 8;
    note("gaps: BLOCK_LEN 8, one channel, gaps 0 to 30 between passes");
    reg_write(ADDR_BLOCK_LEN, length);
    reg_write(ADDR_CHAN_BASE, 17);
    reg_write(ADDR_CHAN_COUNT, 1);
    quiet_stream();
    data_mode = DATA_RANDOM;

    for (int gap = 0; gap <= 30; gap++) begin
      pass_gap = gap;
      block_gap = 0;
      send(1);
      wait_sent();
    end

    note("gaps: gaps 0 to 30 between blocks of one channel");
    for (int gap = 0; gap <= 30; gap++) begin
      pass_gap = 0;
      block_gap = gap;
      send(1);
      wait_sent();
    end

    note("gaps: two channels, both gaps swept against each other");
    reg_write(ADDR_CHAN_COUNT, 2);
    for (int gap = 0; gap <= 30; gap++) begin
      pass_gap = gap;
      block_gap = 30 - gap;
      send(1);
      wait_sent();
    end
    pass_gap = 0;
    block_gap = 0;
    drain();

    // Longer blocks take a beat every cycle at any gap, one channel and then two
    longer = '{9, 12};
    foreach (longer[i]) begin
      note($sformatf("gaps: BLOCK_LEN %0d, gaps 0 to 20 between passes against 20 to 0 between blocks", longer[i]));
      reg_write(ADDR_BLOCK_LEN, longer[i]);
      reg_write(ADDR_CHAN_COUNT, i + 1);
      for (int gap = 0; gap <= 20; gap++) begin
        pass_gap = gap;
        block_gap = 20 - gap;
        send(1);
        wait_sent();
      end
      pass_gap = 0;
      block_gap = 0;
      send(3);
      drain();
    end
    reg_write(ADDR_BLOCK_LEN, length);

    // A result stall ending at each cycle around the pass boundary
    note("gaps: result stall released at every cycle around the pass boundary");
    reg_write(ADDR_CHAN_COUNT, 1);
    send(1000);
    for (int offset = 0; offset <= 30; offset++) begin
      wait_beats(length);
      ticks(offset % 17);
      ready_force_low = 1'b1;
      waited = 0;
      while (tok_ready === 1'b1 && waited < 400) begin
        tick();
        waited++;
      end
      if (waited >= 400)
        fail("tok_ready stayed high with res_ready low for 400 cycles");
      ticks(offset % 5);
      ready_force_low = 1'b0;
    end
    blocks_to_send = 0;
    reader_stop = 1'b1;
    drain();
    wait_port_free();
    reg_expect(ADDR_BLOCKS, blocks_accepted);
  endtask

  // ---------------------------------------------------------------------------
  // Register map

  // Write a value that must be ignored, then check the error bit and that the register kept its value
  task automatic bad_write(int addr, int data);
    int held;
    held = model.read(addr, 1'b0, 0);
    reg_write(addr, data);
    reg_expect(ADDR_STATUS, 3);
    if (addr != ADDR_BLOCKS)
      reg_expect(addr, held);
    reg_write(ADDR_STATUS, 2);
    reg_expect(ADDR_STATUS, 1);
  endtask

  // Write an in-range value and read it back without an error
  task automatic good_write(int addr, int data);
    reg_write(addr, data);
    reg_expect(addr, data);
    reg_expect(ADDR_STATUS, 1);
  endtask

  task automatic test_registers();
    int value;
    int reset_values[16];
    int good_data[$];
    int bad_data[$];

    note("registers: reset values");
    reset_values = '{1, 64, 0, 128, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int addr = 0; addr < 16; addr++)
      reg_expect(addr, reset_values[addr]);

    note("registers: in-range writes over the whole word");
    good_data = '{8, 64, 9, 63, 37};
    foreach (good_data[i])
      good_write(ADDR_BLOCK_LEN, good_data[i]);
    good_data = '{127, 0, 64, 1, 85};
    foreach (good_data[i])
      good_write(ADDR_CHAN_BASE, good_data[i]);
    good_data = '{1, 128, 127, 64, 42};
    foreach (good_data[i])
      good_write(ADDR_CHAN_COUNT, good_data[i]);

    note("registers: CONTROL ignores bits 15 to 2");
    reg_write(ADDR_CONTROL, 0);
    reg_expect(ADDR_CONTROL, 0);
    reg_write(ADDR_CONTROL, 16'hFFFD);
    reg_expect(ADDR_CONTROL, 1);
    reg_write(ADDR_CONTROL, 16'hFFFC);
    reg_expect(ADDR_CONTROL, 0);
    reg_write(ADDR_CONTROL, 16'h0005);
    reg_expect(ADDR_CONTROL, 1);
    reg_write(ADDR_CONTROL, 3);
    reg_expect(ADDR_CONTROL, 1);
    reg_expect(ADDR_STATUS, 1);

    note("registers: out-of-range words are ignored and set STATUS bit 1");
    bad_data = '{7, 65, 0, 16'h0108, 16'h0048, 16'h8008, 16'hFFFF};
    foreach (bad_data[i])
      bad_write(ADDR_BLOCK_LEN, bad_data[i]);
    bad_data = '{128, 200, 255, 16'h0108, 16'h0100, 16'h8000, 16'hFFFF};
    foreach (bad_data[i])
      bad_write(ADDR_CHAN_BASE, bad_data[i]);
    bad_data = '{0, 129, 16'h0101, 16'h0100, 16'h0180, 16'h8001, 16'hFFFF};
    foreach (bad_data[i])
      bad_write(ADDR_CHAN_COUNT, bad_data[i]);
    bad_write(ADDR_BLOCKS, 5);
    for (int addr = 6; addr < 16; addr++)
      bad_write(addr, addr == 6 ? 16'h1234 : 16'hFFFF);
    reg_expect(ADDR_BLOCK_LEN, 37);
    reg_expect(ADDR_CHAN_BASE, 85);
    reg_expect(ADDR_CHAN_COUNT, 42);
    reg_expect(ADDR_BLOCKS, 0);
    for (int addr = 6; addr < 16; addr++)
      reg_expect(addr, 0);

    // Only a write with bit 1 set clears the error, and no STATUS write is an error itself
    note("registers: STATUS writes");
    reg_write(ADDR_BLOCK_LEN, 7);
    good_data = '{0, 1, 16'hFFFD, 16'h0004};
    foreach (good_data[i]) begin
      reg_write(ADDR_STATUS, good_data[i]);
      reg_expect(ADDR_STATUS, 3);
    end
    reg_write(ADDR_STATUS, 16'hFFFE);
    reg_expect(ADDR_STATUS, 1);
    reg_write(ADDR_STATUS, 16'hFFFF);
    reg_expect(ADDR_STATUS, 1);

    note("registers: BLOCKS counts and STATUS idle with traffic");
    reg_write(ADDR_BLOCK_LEN, 8);
    reg_write(ADDR_CHAN_BASE, 0);
    reg_write(ADDR_CHAN_COUNT, 128);
    quiet_stream();
    for (int i = 1; i <= 3; i++) begin
      send(1);
      drain();
      reg_expect(ADDR_BLOCKS, i);
      reg_expect(ADDR_STATUS, 1);
    end

    // Busy while a block is paused part way
    hold_at_beat = 5;
    send(1);
    wait_beats(5);
    reg_expect(ADDR_STATUS, 0);
    reg_expect(ADDR_BLOCKS, 3);
    hold_at_beat = -1;
    drain();
    reg_expect(ADDR_BLOCKS, 4);

    // Busy while results wait in the FIFO, and counted only when the last one is taken
    note("registers: STATUS and BLOCKS with results held");
    ready_force_low = 1'b1;
    send(1);
    wait_sent();
    ticks(40);
    reg_expect(ADDR_STATUS, 0);
    reg_expect(ADDR_BLOCKS, 4);
    hold_last_result = 1'b1;
    ready_force_low = 1'b0;
    while (expected.size() > 1)
      tick();
    ticks(10);
    reg_expect(ADDR_STATUS, 0);
    reg_expect(ADDR_BLOCKS, 4);
    hold_last_result = 1'b0;
    drain();
    reg_expect(ADDR_BLOCKS, 5);
    reg_expect(ADDR_STATUS, 1);

    // Reads beside traffic
    set_stream(20, 0, READY_RANDOM, 20, 6);
    send(6);
    for (int i = 0; i < 6; i++) begin
      reg_read(ADDR_BLOCKS, value);
      reg_read(ADDR_STATUS, value);
    end
    drain();
    quiet_stream();
    reg_expect(ADDR_BLOCKS, 11);

    note("registers: enable");
    reg_write(ADDR_CONTROL, 0);
    send(1);
    ticks(80);
    if (blocks_to_send != 1)
      fail("a block was accepted while CONTROL.enable was 0");
    reg_expect(ADDR_STATUS, 1);
    reg_write(ADDR_CONTROL, 1);
    drain();

    // Disabled during a block: it completes, the next waits
    hold_at_beat = 3;
    send(2);
    wait_beats(3);
    reg_write(ADDR_CONTROL, 0);
    hold_at_beat = -1;
    ticks(80);
    if (blocks_to_send != 1 || block_beats != 0)
      fail("the block under way did not finish, or the next one started, with CONTROL.enable 0");
    reg_write(ADDR_CONTROL, 1);
    drain();
    reg_expect(ADDR_BLOCKS, 14);
    reg_expect(ADDR_CONTROL, 1);

    // A compute reset returns every register, the error bit and the count to reset values
    note("registers: reset values after a compute reset");
    reg_write(ADDR_CHAN_BASE, 77);
    reg_write(ADDR_CHAN_COUNT, 3);
    reg_write(ADDR_BLOCK_LEN, 20);
    reg_write(ADDR_CONTROL, 0);
    reg_write(ADDR_CHAN_COUNT, 129);
    reg_expect(ADDR_STATUS, 3);
    pulse_reset(1'b1, 1'b0, 0.6);
    for (int addr = 0; addr < 16; addr++)
      reg_expect(addr, reset_values[addr]);
  endtask

  // ---------------------------------------------------------------------------
  // Blocks, channels and clear (R7, N1, N2)

  task automatic sequence_write(int blocks_before, int addr, int data, int beat);
    // Write once the given block of the batch is at the given beat
    while (blocks_started < blocks_before)
      tick();
    wait_beats(beat);
    reg_write(addr, data);
  endtask

  task automatic held_write(int blocks_before, int addr, int data);
    // Write with the given block of the batch held at beat 2
    while (blocks_started < blocks_before)
      tick();
    hold_at_beat = 2;
    wait_beats(2);
    reg_write(addr, data);
    hold_at_beat = -1;
  endtask

  // Start one block at the given clk cycle after cfg_req of a write rises, with both outcomes allowed. At offset -1
  // the beat is offered at the cfg_clk edge before the request, so that the first clk edge after it takes the beat.
  task automatic race_block(int addr, int data, int offset);
    both_outcomes = 1'b1;
    start_write(addr, data);
    if (offset < 0) begin
      @(posedge cfg_clk);
      send(1);
      return;
    end
    while (!cfg_req)
      tick();
    ticks(offset);
    send(1);
  endtask

  task automatic end_race();
    wait_port_free();
    both_outcomes = 1'b0;
    drain();
    if (choice_open)
      fail("bench: the outcome of a block inside a write was never settled");
  endtask

  // Check that blocks started in every clk cycle from the request to the acknowledge
  task automatic check_race_cycles(string label);
    int missing;
    missing = 0;
    for (int c = 1; c <= race_window && c < RACE_CYCLES; c++)
      if (!race_cycles[c])
        missing++;
    note($sformatf("sequence: %s: %0d blocks started inside the write and %0d of them saw it, %0d clk cycles from cfg_req to cfg_ack",
                   label, races_inside, races_seen, race_window));
    if (missing != 0 || races_inside == 0 || race_window >= RACE_CYCLES)
      fail($sformatf("%s: no block started in %0d of the %0d clk cycles of the write", label, missing, race_window));
    races_inside = 0;
    races_seen = 0;
    race_window = RACE_CYCLES;
    race_cycles = '{default: 1'b0};
  endtask

  localparam int RACE_OFFSETS = 40;

  // A block whose first beat is taken between the rise of cfg_req and of cfg_ack may see the write or not. Each
  // case below starts one block in every clk cycle of a write, on channels with saved states so that the two
  // outcomes give different results, and the bench follows both until the results show which one occurred.
  task automatic test_write_races();
    // BLOCK_LEN: the block closes after 16 beats or 24, which the results show before the last 8 beats are sent
    note("sequence: a block started in every clk cycle of a BLOCK_LEN write from 8 to 12");
    reg_write(ADDR_CHAN_BASE, 40);
    reg_write(ADDR_CHAN_COUNT, 3);
    race_window = RACE_CYCLES;
    for (int offset = -1; offset < RACE_OFFSETS; offset++) begin
      reg_write(ADDR_BLOCK_LEN, 8);
      ready_force_low = 1'b1;
      hold_at_beat = 16;
      race_block(ADDR_BLOCK_LEN, 12, offset);
      while (!(block_beats == 16 || (block_beats == 0 && blocks_to_send == 0)))
        tick();
      if (length_open) begin
        ticks(60);
        settle_length();
      end
      hold_at_beat = -1;
      ready_force_low = 1'b0;
      end_race();
    end
    check_race_cycles("BLOCK_LEN");

    // CHAN_COUNT: the block takes the next channel of the rotation, or CHAN_BASE after the reload
    note("sequence: a block started in every clk cycle of a CHAN_COUNT write from 3 to 2");
    reg_write(ADDR_BLOCK_LEN, 8);
    for (int offset = -1; offset < RACE_OFFSETS; offset++) begin
      reg_write(ADDR_CHAN_COUNT, 3);
      send(1);
      drain();
      race_block(ADDR_CHAN_COUNT, 2, offset);
      end_race();
      send(1);
      drain();
      expect_channels("CHAN_COUNT write", channel_log.size() - 3,
                      channel_log[channel_log.size() - 2] == 40 ? '{40, 40, 41} : '{40, 41, 40});
    end
    check_race_cycles("CHAN_COUNT");

    // CONTROL.clear: the block starts from the channel's state or from zero, and a clear left pending goes to the
    // next block
    note("sequence: a block started in every clk cycle of a CONTROL write with clear");
    reg_write(ADDR_CHAN_BASE, 44);
    reg_write(ADDR_CHAN_COUNT, 1);
    for (int offset = -1; offset < RACE_OFFSETS; offset++) begin
      send(1);
      drain();
      if (!channel_has_state(44))
        fail("channel 44 holds no state before the clear");
      race_block(ADDR_CONTROL, 3, offset);
      end_race();
      send(1);
      drain();
    end
    check_race_cycles("CONTROL.clear");
  endtask

  task automatic test_sequence();
    int first;
    int base;
    int value;

    reg_write(ADDR_BLOCK_LEN, 8);
    quiet_stream();
    data_mode = DATA_RANDOM;

    // N1: CHAN_BASE written in a pause, channel 5 never written
    note("sequence: block on channel 0, then CHAN_BASE 5 in a pause");
    reg_write(ADDR_CHAN_COUNT, 1);
    first = channel_log.size();
    send(2);
    drain();
    ticks(20);
    reg_write(ADDR_CHAN_BASE, 5);
    send(1);
    drain();
    expect_channels("CHAN_BASE in a pause", first, '{0, 0, 5});

    // N1: clear in a pause on a channel with saved state, then two clears that act as one
    note("sequence: clear in a pause");
    send(2);
    drain();
    if (!channel_has_state(5))
      fail("channel 5 holds no state before the clear");
    reg_write(ADDR_CONTROL, 3);
    send(1);
    drain();
    reg_write(ADDR_CONTROL, 3);
    reg_write(ADDR_CONTROL, 3);
    send(2);
    drain();

    // Give channels 0 to 23 their own states
    note("sequence: 24 channels in rotation");
    reg_write(ADDR_CHAN_BASE, 0);
    reg_write(ADDR_CHAN_COUNT, 24);
    send(24);
    drain();

    // R7: CHAN_BASE 10 written during the third block of a batch
    note("sequence: CHAN_BASE and CHAN_COUNT written in mid-sequence");
    first = channel_log.size();
    base = blocks_started;
    send(8);
    sequence_write(base + 3, ADDR_CHAN_BASE, 10, 6);
    wait_sent();
    expect_channels("CHAN_BASE in mid-sequence", first, '{0, 1, 2, 10, 11, 12, 13, 14});

    first = channel_log.size();
    base = blocks_started;
    send(6);
    sequence_write(base + 2, ADDR_CHAN_COUNT, 3, 11);
    wait_sent();
    expect_channels("CHAN_COUNT in mid-sequence", first, '{15, 16, 10, 11, 12, 10});

    // Rewriting CHAN_BASE reloads the counter; ignored writes of either do not
    first = channel_log.size();
    base = blocks_started;
    send(6);
    sequence_write(base + 1, ADDR_CHAN_BASE, 10, 2);
    sequence_write(base + 3, ADDR_CHAN_COUNT, 0, 2);
    wait_sent();
    expect_channels("CHAN_BASE rewritten", first, '{11, 10, 11, 12, 10, 11});
    reg_write(ADDR_STATUS, 2);

    // Words out of range only in their upper bits, written while a block waits
    first = channel_log.size();
    base = blocks_started;
    send(6);
    held_write(base + 2, ADDR_CHAN_BASE, 16'h0108);
    held_write(base + 3, ADDR_CHAN_COUNT, 16'h0101);
    wait_sent();
    expect_channels("ignored CHAN_BASE and CHAN_COUNT", first, '{12, 10, 11, 12, 10, 11});
    reg_read(ADDR_STATUS, value);
    if (!value[1])
      fail("ignored writes of CHAN_BASE and CHAN_COUNT did not set STATUS bit 1");
    reg_write(ADDR_STATUS, 2);

    // Rotation across channel 127, both written between two blocks
    first = channel_log.size();
    base = blocks_started;
    send(6);
    while (blocks_started < base + 1)
      tick();
    hold_at_beat = 0;
    wait_beats(0);
    reg_write(ADDR_CHAN_BASE, 126);
    reg_write(ADDR_CHAN_COUNT, 4);
    hold_at_beat = -1;
    wait_sent();
    expect_channels("rotation across 127", first, '{12, 126, 127, 0, 1, 126});

    // Rotation of a single channel
    note("sequence: rotation of one channel");
    first = channel_log.size();
    reg_write(ADDR_CHAN_BASE, 7);
    reg_write(ADDR_CHAN_COUNT, 1);
    send(4);
    drain();
    expect_channels("one channel", first, '{7, 7, 7, 7});

    // Bits 15 to 2 of CONTROL start no clear, so channel 7 goes on from its state
    note("sequence: CONTROL written with bits 15 to 2 set");
    if (!channel_has_state(7))
      fail("channel 7 holds no state before CONTROL is written");
    reg_write(ADDR_CONTROL, 16'hFFFD);
    send(1);
    drain();

    // Mid-block BLOCK_LEN: the block under way keeps its length
    note("sequence: BLOCK_LEN written during a block");
    first = length_log.size();
    base = blocks_started;
    send(3);
    sequence_write(base + 1, ADDR_BLOCK_LEN, 12, 4);
    wait_sent();
    if (length_log[first] != 8 || length_log[first + 1] != 12 || length_log[first + 2] != 12)
      fail("BLOCK_LEN written during a block did not wait for the next block");
    drain();
    reg_write(ADDR_BLOCK_LEN, 8);

    // N2: clear written while a block with saved state is received
    note("sequence: clear written during a block with saved state");
    reg_write(ADDR_CHAN_BASE, 0);
    reg_write(ADDR_CHAN_COUNT, 3);
    for (int ch = 0; ch < 3; ch++)
      if (!channel_has_state(ch))
        fail($sformatf("channel %0d holds no state before the clear", ch));
    first = channel_log.size();
    base = blocks_started;
    send(5);
    sequence_write(base + 1, ADDR_CONTROL, 3, 5);
    wait_sent();
    expect_channels("clear during a block", first, '{0, 1, 2, 0, 1});
    drain();

    // N2 again with the clear taken while pass 1 is read from its buffer
    note("sequence: clear written while pass 1 of a long block is read");
    reg_write(ADDR_BLOCK_LEN, 64);
    reg_write(ADDR_CHAN_BASE, 3);
    reg_write(ADDR_CHAN_COUNT, 2);
    send(2);
    wait_sent();
    if (!channel_has_state(3))
      fail("channel 3 holds no state before the clear");
    base = blocks_started;
    send(3);
    sequence_write(base + 1, ADDR_CONTROL, 3, 70);
    drain();
    reg_write(ADDR_BLOCK_LEN, 8);

    // Clear during a paused block
    note("sequence: clear during a paused block");
    hold_at_beat = 10;
    send(2);
    wait_beats(10);
    reg_write(ADDR_CONTROL, 3);
    ticks(30);
    hold_at_beat = -1;
    drain();

    // Blocks with random gaps and stalls across all of it
    note("sequence: random traffic over the rotation");
    reg_write(ADDR_CHAN_COUNT, 5);
    set_stream(20, 10, READY_RANDOM, 20, 8);
    send(8);
    drain();
    quiet_stream();

    test_write_races();

    // A block that starts while CHAN_BASE is written may see the write or not. On channels that hold no state
    // both orders give the same results, so the model takes either. A block that started between two
    // performances of one write would send the next block to the same channel, from a state that is not zero.
    // This part stays last, because afterwards the model may place those states on other channels than the
    // engine does.
    note("sequence: a block started in every other cycle of a CHAN_BASE write");
    reg_write(ADDR_CHAN_COUNT, 2);
    for (int offset = 0; offset <= 30; offset += 2) begin
      base = 64 + 2 * offset;
      if (channel_has_state(base) || channel_has_state(base + 2) || channel_has_state(base + 3))
        fail($sformatf("channels %0d to %0d hold state before the write", base, base + 3));
      reg_write(ADDR_CHAN_BASE, base);
      free_order = 1'b1;
      start_write(ADDR_CHAN_BASE, base + 2);
      while (!cfg_req)
        tick();
      ticks(offset);
      send(1);
      wait_port_free();
      free_order = 1'b0;
      send(1);
      drain();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Full-scale arithmetic and rounding

  // Beats whose results fall on rounding ties and carries
  task automatic build_tie_blocks(int length);
    int in_values[$];
    beat_t beat;
    longint state;
    longint product[TOKENS];
    longint best_product[TOKENS];
    int decay[TOKENS];
    int in[TOKENS];
    int coef[TOKENS];
    int best_decay[TOKENS];
    int best_in[TOKENS];
    int best_coef[TOKENS];
    int score;
    int best_score;
    longint trial;
    longint magnitude;
    int msb;

    // Exact ties from decay 0, where a state is 16 times its input
    in_values = '{257, 259, 511, -257, -259, -511, 2047, -2047, 129, 131, 255, -255, 1, -1, 385, 383};
    for (int k = 0; k < length; k++) begin
      beat = '0;
      for (int t = 0; t < TOKENS; t++)
        beat = set_token(beat, (k + t) % LANES, t, 0, in_values[(4 * k + t) % in_values.size()], 1);
      custom_beats.push_back(beat);
    end
    for (int k = 0; k < length; k++)
      custom_beats.push_back('0);

    // Lane 0 of pass 1 only, searched for ties with fraction bits
    state = 0;
    for (int k = 0; k < length; k++) begin
      best_score = -1;
      for (int attempt = 0; attempt < 300; attempt++) begin
        trial = state;
        for (int t = 0; t < TOKENS; t++) begin
          if (rng.chance(30))
            decay[t] = rng.range(1000, 1020);
          else
            decay[t] = rng.range(0, 1020);
          in[t] = rng.range(-300, 300);
          coef[t] = rng.range(-5, 5);
        end
        lane_chunk(trial, decay, in, coef, product);
        score = 0;
        for (int t = 0; t < TOKENS; t++) begin
          magnitude = product[t] < 0 ? -product[t] : product[t];
          msb = 0;
          for (int i = 0; i < 40; i++)
            if (magnitude[i])
              msb = i;
          if (msb > 7 && (magnitude & ((longint'(1) << (msb - 7)) - 1)) == (longint'(1) << (msb - 8)))
            score++;
        end
        if (score > best_score) begin
          best_score = score;
          best_decay = decay;
          best_in = in;
          best_coef = coef;
        end
      end
      beat = '0;
      for (int t = 0; t < TOKENS; t++)
        beat = set_token(beat, 0, t, best_decay[t], best_in[t], best_coef[t]);
      lane_chunk(state, best_decay, best_in, best_coef, best_product);
      custom_beats.push_back(beat);
    end
    for (int k = 0; k < length; k++)
      custom_beats.push_back('0);
  endtask

  task automatic test_extremes();
    int failures;
    int unsigned ties_down;
    int unsigned ties_up;
    int unsigned carries;
    longint lowest;
    longint highest;

    note("extremes: model checks");
    failures = self_check(rng);
    if (failures != 0)
      fail($sformatf("reference model failed %0d of its own checks", failures));

    note("extremes: every decay 1020, inputs -2048, coefficients -128 then 127");
    reg_write(ADDR_CHAN_BASE, 9);
    reg_write(ADDR_CHAN_COUNT, 1);
    quiet_stream();
    data_mode = DATA_FULL;
    full_decay = 1020;
    full_input = -2048;
    mixed_coef = 1'b0;
    full_coef = -128;
    send(5);
    wait_sent();
    full_coef = 127;
    send(2);
    wait_sent();
    lowest = 0;
    for (int s = 0; s < STATES; s++)
      if (model.carry[9][s] < lowest)
        lowest = model.carry[9][s];
    note($sformatf("extremes: lowest state %0d", lowest));
    if (lowest > -8300000)
      fail("full-scale negative inputs did not bring the state near its bound");

    note("extremes: inputs +2047, coefficients 127 then -128, then mixed");
    full_input = 2047;
    full_coef = 127;
    send(5);
    wait_sent();
    full_coef = -128;
    send(2);
    wait_sent();
    highest = 0;
    for (int s = 0; s < STATES; s++)
      if (model.carry[9][s] > highest)
        highest = model.carry[9][s];
    note($sformatf("extremes: highest state %0d", highest));
    if (highest < 8300000)
      fail("full-scale positive inputs did not bring the state near its bound");
    mixed_coef = 1'b1;
    send(1);
    full_input = -2048;
    send(1);
    wait_sent();
    drain();

    note("extremes: rounding ties and carries");
    ties_down = rounded_ties_down;
    ties_up = rounded_ties_up;
    carries = rounded_carries;
    reg_write(ADDR_BLOCK_LEN, 16);
    reg_write(ADDR_CONTROL, 3);
    custom_beats.delete();
    build_tie_blocks(16);
    data_mode = DATA_QUEUE;
    send(2);
    wait_sent();
    data_mode = DATA_SMALL;
    send(3);
    drain();
    note($sformatf("extremes: %0d ties kept even, %0d ties rounded up, %0d mantissa carries",
                   rounded_ties_down - ties_down, rounded_ties_up - ties_up, rounded_carries - carries));
    if (rounded_ties_down - ties_down < 10 || rounded_ties_up - ties_up < 10 || rounded_carries - carries < 4)
      fail("the rounding stimulus hit too few ties or carries");

    // Exact zeros, which round to +0 in every token
    note("extremes: coefficients 0, every result exactly zero");
    data_mode = DATA_FULL;
    full_decay = 1020;
    full_input = 2047;
    mixed_coef = 1'b0;
    full_coef = 0;
    send(1);
    drain();

    // Decays above the promise wrap the state, and the model wraps alike
    note("extremes: decay 1023, the state wraps");
    reg_write(ADDR_BLOCK_LEN, 64);
    data_mode = DATA_FULL;
    full_decay = 1023;
    full_input = 2047;
    mixed_coef = 1'b1;
    send(2);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Resets alone and together, in mid-traffic (R3, R5)

  task automatic random_traffic(int blocks);
    random_stream(30, 15, 25, 10);
    send(blocks);
    wait_sent();
  endtask

  task automatic start_write(int addr, int data);
    fork
      reg_write(addr, data);
    join_none
  endtask

  task automatic wait_port_free();
    int waited;
    waited = 0;
    while ((cfg_busy || cfg_active) && waited < 4000) begin
      tick();
      waited++;
    end
    if (waited >= 4000)
      fail("register port still busy");
  endtask

  // Reset in mid-traffic, then a beat and a request at once
  task automatic compute_reset_in_traffic(real phase);
    int value;
    if (!channel_has_state(0))
      fail("channel 0 holds no state before the compute reset");
    send(2);
    ticks(rng.range(5, 40));
    note("resets: compute reset in mid-traffic");
    pulse_reset(1'b1, 1'b0, phase);

    // A block from the first cycle on channel 0, which must start from zero
    quiet_stream();
    blocks_to_send = 1;
    reg_read(ADDR_BLOCK_LEN, value);
    if (value != 64)
      fail("BLOCK_LEN not at its reset value after the compute reset");
    reg_expect(ADDR_CHAN_BASE, 0);
    reg_expect(ADDR_CHAN_COUNT, 128);
    reg_expect(ADDR_CONTROL, 1);
    reg_read(ADDR_STATUS, value);
    drain();
    expect_channels("first block after reset", channel_log.size() - 1, '{0});
  endtask

  task automatic test_resets();
    int value;
    real phase;

    reg_write(ADDR_BLOCK_LEN, 8);
    reg_write(ADDR_CHAN_COUNT, 4);
    data_mode = DATA_RANDOM;
    random_traffic(rng.range(4, 8));
    drain();
    ticks(rng.range(0, 7));

    // Compute reset alone, twice at different points
    for (int i = 0; i < 2; i++) begin
      phase = reset_phase(rng.range(0, RESET_POINTS - 1));
      reg_write(ADDR_BLOCK_LEN, 8);
      reg_write(ADDR_CHAN_COUNT, 4);
      random_traffic(rng.range(1, 5));
      compute_reset_in_traffic(phase);
    end

    // Configuration reset alone with a write under way: traffic goes on
    note("resets: configuration reset in mid-traffic with a write under way");
    reg_write(ADDR_BLOCK_LEN, 8);
    random_traffic(2);
    send(4);
    start_write(ADDR_CHAN_COUNT, 3);
    repeat (rng.range(1, 6)) @(posedge cfg_clk);
    pulse_reset(1'b0, 1'b1, reset_phase(rng.range(0, RESET_POINTS - 1)));
    wait_port_free();
    settle_abandoned();
    drain();
    reg_expect(ADDR_BLOCK_LEN, 8);
    reg_expect(ADDR_BLOCKS, model.blocks_done);

    // Request in the first cfg_clk cycle after a configuration reset
    note("resets: configuration reset in a pause, request in the next cycle");
    pulse_reset(1'b0, 1'b1, reset_phase(rng.range(0, RESET_POINTS - 1)));
    reg_expect(ADDR_CHAN_BASE, model.chan_base);
    reg_expect(ADDR_BLOCK_LEN, 8);

    // A register write that meets a compute reset is carried out after it
    note("resets: compute reset during a register write");
    start_write(ADDR_CHAN_BASE, 33);
    repeat (2) @(posedge cfg_clk);
    pulse_reset(1'b1, 1'b0, reset_phase(rng.range(0, RESET_POINTS - 1)));
    wait_port_free();
    reg_expect(ADDR_CHAN_BASE, 33);
    reg_expect(ADDR_BLOCK_LEN, 64);

    // Both resets together at their minimum length, from random traffic
    note("resets: both resets together in mid-traffic");
    reg_write(ADDR_BLOCK_LEN, 8);
    random_traffic(rng.range(2, 5));
    send(3);
    ticks(rng.range(0, 30));
    pulse_reset(1'b1, 1'b1, reset_phase(rng.range(0, RESET_POINTS - 1)));
    quiet_stream();
    blocks_to_send = 1;
    reg_expect(ADDR_BLOCK_LEN, 64);
    reg_read(ADDR_STATUS, value);
    drain();
    reg_expect(ADDR_BLOCKS, 1);

    // Configuration reset while a compute reset is held
    note("resets: configuration reset inside a compute reset");
    fork
      pulse_reset(1'b1, 1'b0, 0.6, 3.0 * RESET_NS);
      begin
        #(RESET_NS);
        pulse_reset(1'b0, 1'b1, 0.9);
      end
    join
    reg_expect(ADDR_CONTROL, 1);
    reg_write(ADDR_BLOCK_LEN, 8);
    random_traffic(3);
    drain();
    quiet_stream();
  endtask

  // ---------------------------------------------------------------------------
  // Reset at each point of token and result transfers (R3, R4, R5)

  task automatic test_reset_sweep();
    int waited;
    int positions[$];

    data_mode = DATA_RANDOM;
    quiet_stream();

    // Compute reset with a token beat about to transfer, at each point of the cycle
    note("reset sweep: compute reset while token beats transfer");
    positions = '{0, 1, 5, 63, 64, 65, 100, 127};
    foreach (positions[i]) begin
      for (int p = 0; p < RESET_POINTS; p += 2) begin
        set_stream(rng.range(0, 20), 0, READY_HIGH, 0, 0);
        blocks_to_send = 1;
        wait_beats(positions[i]);
        waited = 0;
        do begin
          tick_after_drive();
          waited++;
        end while (!(tok_valid && tok_ready === 1'b1) && waited < 200);
        pulse_reset(1'b1, 1'b0, reset_phase(p + i));
      end
    end
    quiet_stream();
    drain();

    // Compute reset with a result beat about to transfer
    note("reset sweep: compute reset while result beats transfer");
    positions = '{0, 1, 31, 62};
    foreach (positions[i]) begin
      for (int p = 0; p < RESET_POINTS; p += 2) begin
        blocks_to_send = 1;
        wait_sent();
        waited = 0;
        do begin
          tick_after_drive();
          waited++;
        end while (!(res_valid === 1'b1 && res_ready && expected.size() > 0 && expected[0].beat == positions[i])
                   && waited < 400);
        if (waited >= 400)
          fail($sformatf("result beat %0d not seen", positions[i]));
        pulse_reset(1'b1, 1'b0, reset_phase(p + i + 1));
      end
    end

    // A configuration reset leaves the traffic alone
    note("reset sweep: configuration reset through a block");
    blocks_to_send = 1;
    wait_beats(20);
    pulse_reset(1'b0, 1'b1, 0.7);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Reset in every cfg_clk cycle of a register handshake (R4)

  task automatic handshake_with_reset(bit compute, bit configuration, int offset, bit write);
    int value;
    bit done;
    int data;

    // Start the access, then reset after the given cfg_clk cycles
    data = 8 + (offset % 50);
    fork
      if (write)
        cfg_access(1'b1, ADDR_BLOCK_LEN, data, 1'b1, value, done);
      else
        cfg_access(1'b0, ADDR_BLOCKS, 0, 1'b1, value, done);
      begin
        while (!cfg_active)
          @(posedge cfg_clk);
        repeat (offset) @(posedge cfg_clk);
        pulse_reset(compute, configuration, reset_phase(offset));
      end
    join
    wait_port_free();
    settle_abandoned();

    // Registers after the reset: the write stands unless the reset undid it
    reg_read(ADDR_BLOCK_LEN, value);
    reg_expect(ADDR_STATUS, 1);
  endtask

  // Raise a request that the given cfg_clk edge after a configuration reset is the first to see high, and check the
  // edge at which cfg_ack rises. The port samples cfg_req from edge PORT_TAKE_EDGE on, so an earlier request is
  // taken there, and one taken at that edge or later is acknowledged with the least latency.
  task automatic request_after_release(int first_edge, bit write, int addr, int data);
    int wait_edges;
    int taken_edge;
    int value;

    wait_port_free();
    cfg_busy = 1'b1;
    @(posedge cfg_clk);
    #(0.3 * cfg_period);
    cfg_rst_n = 1'b0;
    #(RESET_NS);
    cfg_rst_n = 1'b1;
    if (first_edge > 1)
      repeat (first_edge - 1) @(posedge cfg_clk);
    #(cfg_drive_delay);

    cfg_write = write;
    cfg_addr = addr[3:0];
    cfg_wdata = data[15:0];
    cfg_req = 1'b1;
    request_time = $realtime;
    register_accesses++;
    wait_edges = 0;
    do begin
      cfg_tick();
      wait_edges++;
    end while (!ack_sample && wait_edges < 20);

    taken_edge = first_edge > PORT_TAKE_EDGE ? first_edge : PORT_TAKE_EDGE;
    if (write)
      note($sformatf("handshake sweep: write first seen at cfg_clk edge %0d after the configuration reset, cfg_ack at edge %0d",
                     first_edge, ack_rise_edge));
    else
      note($sformatf("handshake sweep: read first seen at cfg_clk edge %0d after the configuration reset, cfg_ack at edge %0d",
                     first_edge, ack_rise_edge));
    if (!ack_sample)
      fail($sformatf("no cfg_ack for a request first seen at cfg_clk edge %0d after the configuration reset",
                     first_edge));
    else if (first_edge >= PORT_TAKE_EDGE && ack_rise_edge != taken_edge + ACK_EDGES_MIN)
      fail($sformatf("request first seen at cfg_clk edge %0d after the configuration reset: cfg_ack rose at edge %0d, not %0d",
                     first_edge, ack_rise_edge, taken_edge + ACK_EDGES_MIN));
    else if (ack_rise_edge < taken_edge + ACK_EDGES_MIN || ack_rise_edge > taken_edge + ACK_EDGES_MAX)
      fail($sformatf("request first seen at cfg_clk edge %0d after the configuration reset: cfg_ack rose at edge %0d, outside %0d to %0d",
                     first_edge, ack_rise_edge, taken_edge + ACK_EDGES_MIN, taken_edge + ACK_EDGES_MAX));
    value = int'(rdata_sample);
    if (write)
      model.write(addr, data);
    else if (value != model.read(addr, 1'b0, 0))
      fail($sformatf("request first seen at cfg_clk edge %0d after the configuration reset: register %0d read %h, expected %h",
                     first_edge, addr, value, model.read(addr, 1'b0, 0)));

    cfg_req = 1'b0;
    wait_edges = 0;
    do begin
      cfg_tick();
      wait_edges++;
    end while (ack_sample && wait_edges < 20);
    if (ack_sample)
      fail("cfg_ack stayed high after cfg_req fell");
    cfg_busy = 1'b0;
  endtask

  task automatic test_handshake_sweep();
    note("handshake sweep: requests first sampled at cfg_clk edges 1 to 4 after a configuration reset");
    for (int first_edge = 1; first_edge <= PORT_TAKE_EDGE + 1; first_edge++) begin
      request_after_release(first_edge, 1'b1, ADDR_BLOCK_LEN, 20 + first_edge);
      reg_expect(ADDR_BLOCK_LEN, 20 + first_edge);
      request_after_release(first_edge, 1'b0, ADDR_BLOCK_LEN, 0);
    end
    reg_expect(ADDR_STATUS, 1);

    note("handshake sweep: compute reset in each cycle of a write");
    for (int offset = 0; offset < 14; offset++)
      handshake_with_reset(1'b1, 1'b0, offset, 1'b1);

    note("handshake sweep: configuration reset in each cycle of a write");
    for (int offset = 0; offset < 14; offset++)
      handshake_with_reset(1'b0, 1'b1, offset, 1'b1);

    note("handshake sweep: both resets in every other cycle of a read and a write");
    for (int offset = 0; offset < 14; offset += 2)
      handshake_with_reset(1'b1, 1'b1, offset, offset % 4 == 0);

    note("handshake sweep: compute reset in every third cycle of a read");
    for (int offset = 0; offset < 14; offset += 3)
      handshake_with_reset(1'b1, 1'b0, offset, 1'b0);

    // Traffic still right afterwards
    reg_write(ADDR_BLOCK_LEN, 8);
    quiet_stream();
    send(2);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // BLOCKS across its wrap at 65536 with the shortest blocks, outside the sign-off list for its 1.1 million cycles

  localparam int BLOCKS_WRAP = 65536;
  localparam int WRAP_BATCH = 8192;

  task automatic test_blocks_wrap();
    int batch;

    note("blocks wrap: BLOCK_LEN 8, four channels, 65,534 blocks up to the wrap");
    reg_write(ADDR_BLOCK_LEN, MIN_BLOCK_LEN);
    reg_write(ADDR_CHAN_COUNT, 4);
    quiet_stream();
    data_mode = DATA_SMALL;
    reader_stop = 1'b0;
    fork
      background_reads();
    join_none
    for (int sent = 0; sent < BLOCKS_WRAP - 2; sent += batch) begin
      batch = BLOCKS_WRAP - 2 - sent < WRAP_BATCH ? BLOCKS_WRAP - 2 - sent : WRAP_BATCH;
      send(batch);
      wait_sent(20 * batch);
      note($sformatf("blocks wrap: %0d blocks accepted, %0d completed", blocks_accepted, model.blocks_done));
    end
    drain();
    reader_stop = 1'b1;
    wait_port_free();
    reg_expect(ADDR_BLOCKS, BLOCKS_WRAP - 2);

    // One block at a time across the wrap
    note("blocks wrap: one block at a time from 65,535 to 65,538");
    for (int i = 1; i <= 4; i++) begin
      send(1);
      drain();
      reg_expect(ADDR_BLOCKS, (BLOCKS_WRAP - 2 + i) % BLOCKS_WRAP);
      reg_expect(ADDR_STATUS, 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets from a random start, which the simulator draws for every register of the design (own runs)

  string start_resets = "both";

  // Assert the resets that +start= names at their minimum length, with the design still in its start state
  task automatic random_power_up();
    bit compute;
    bit configuration;
    void'($value$plusargs("start=%s", start_resets));
    if (start_resets != "both" && start_resets != "compute" && start_resets != "config")
      fail($sformatf("+start= takes both, compute or config, not %s", start_resets));
    compute = start_resets != "config";
    configuration = start_resets != "compute";
    note($sformatf("random start: %s at %0.0f ns from the start state",
                   compute && configuration ? "both resets" : compute ? "rst_n alone" : "cfg_rst_n alone", RESET_NS));

    // A side that no reset has reached is not judged, and the design's own assertions hold only after a compute
    // reset. A port that no reset has reached may hold a request, which the registers carry out after the compute
    // reset as they would one that met it, so the bench treats it as a CONTROL write in flight until it has read
    // the registers back.
    stream_checks = compute;
    port_checks = configuration;
    ready_force_low = !compute;
    start_request = !configuration;
    if (!compute)
      $assertoff;
    #0.1;
    if (compute)
      rst_n = 1'b0;
    if (configuration)
      cfg_rst_n = 1'b0;
    checks_on = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    compute_resets = 0;
    config_resets = 0;
    ticks(8);
  endtask

  // Assert one reset alone at its minimum length and judge its side from the moment it falls
  task automatic reset_unjudged_side(bit compute);
    fork
      pulse_reset(compute, !compute, 0.6);
      begin
        if (compute) begin
          wait (!rst_n);
          stream_checks = 1'b1;
          $asserton;
        end else begin
          wait (!cfg_rst_n);
          port_checks = 1'b1;
        end
      end
    join
    ready_force_low = 1'b0;
  endtask

  // Read the registers back after a compute reset that the unreset port may have followed with one access of its
  // own, and take what that access did into the model and the expected values
  task automatic settle_start_registers(inout int reset_values[16]);
    int value;
    bit done;
    int changed;
    int changed_addr;
    int changed_value;
    bit error_bit;

    changed = 0;
    changed_addr = 0;
    changed_value = 0;
    for (int addr = ADDR_CONTROL; addr <= ADDR_CHAN_COUNT; addr++) begin
      cfg_access(1'b0, addr, 0, 1'b0, value, done);
      if (value != reset_values[addr]) begin
        changed++;
        changed_addr = addr;
        changed_value = value;
      end
    end
    cfg_access(1'b0, ADDR_STATUS, 0, 1'b0, value, done);
    error_bit = value[1];

    if (changed + int'(error_bit) > 1) begin
      fail($sformatf("random start: %0d registers and STATUS bit 1 changed after the compute reset, one access changes one",
                     changed));
    end else if (changed == 1) begin
      note($sformatf("random start: the port's own request wrote %0d to register %0d after the compute reset",
                     changed_value, changed_addr));
      if (changed_addr != ADDR_CONTROL && !model.write_accepted(changed_addr, changed_value))
        fail($sformatf("random start: register %0d holds %h, out of its range", changed_addr, changed_value));
      model.write(changed_addr, changed_value);
      reset_values[changed_addr] = changed_value;
    end else if (error_bit) begin
      note("random start: the port's own request was an ignored write, which set STATUS bit 1");
      reg_write(ADDR_STATUS, 2);
    end

    // Such a write of CONTROL may also have left a clear pending, which reads as 0, so the bench writes one itself
    reg_write(ADDR_CONTROL, 3);
    reset_values[ADDR_CONTROL] = 1;
    start_request = 1'b0;
  endtask

  task automatic test_random_start();
    int reset_values[16];
    int value;
    bit done;
    int first;
    int second;

    reset_values = '{1, 64, 0, 128, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    quiet_stream();
    data_mode = DATA_RANDOM;

    // Configuration reset alone: only the handshake can be judged, then the compute side gets its own reset
    if (start_resets == "config") begin
      note("random start: register port after the configuration reset, values not judged");
      for (int addr = 0; addr < 6; addr++)
        cfg_access(1'b0, addr, 0, 1'b0, value, done);
      note("random start: compute reset alone");
      reset_unjudged_side(1'b1);
    end

    // Compute reset alone: the streams are judged from the reset on, then the port gets its own reset
    if (start_resets == "compute") begin
      note("random start: streams after the compute reset, register port not used");
      repeat (40) cfg_tick();
      note("random start: configuration reset alone");
      reset_unjudged_side(1'b0);
      settle_start_registers(reset_values);
    end

    note("random start: registers after the resets");
    for (int addr = 0; addr < 16; addr++)
      reg_expect(addr, reset_values[addr]);

    // Two blocks from zero states, on the first two channels of the rotation
    note("random start: blocks on the registers after the resets");
    first = model.chan_base;
    second = model.chan_count == 1 ? first : (first + 1) % CHANNELS;
    send(2);
    drain();
    expect_channels("first blocks after the start", 0, '{first, second});

    note("random start: registers after the blocks");
    reset_values[ADDR_BLOCKS] = 2;
    for (int addr = 0; addr < 16; addr++)
      reg_expect(addr, reset_values[addr]);

    note("random start: traffic and resets");
    test_resets();
  endtask

`ifdef RTL_CHECKS
  // ---------------------------------------------------------------------------
  // Checks of the RTL alone, left out of the sign-off runs. They reach the tiles' gated clocks inside the design,
  // which its netlists name otherwise, and layout stitches scan_out to the chains.

`define TILE_PINS(pin) {dut.u_tile7.pin, dut.u_tile6.pin, dut.u_tile5.pin, dut.u_tile4.pin, \
                        dut.u_tile3.pin, dut.u_tile2.pin, dut.u_tile1.pin, dut.u_tile0.pin}

  logic [LANES-1:0] tile_clock;
  logic [LANES-1:0] tile_chunk;
  logic [LANES-1:0] tile_reset_n;

  assign tile_clock = `TILE_PINS(tile_clk);
  assign tile_chunk = `TILE_PINS(chunk_valid);
  assign tile_reset_n = `TILE_PINS(rst_n);

`undef TILE_PINS

  // Reference of each tile's clock gate from its pins: chunks in its ten stages, and its reset pin at the last edge
  localparam int TILE_STAGES = 10;
  logic [LANES-1:0][TILE_STAGES-1:0] tile_stages = '0;
  logic [LANES-1:0] tile_reset_before = '0;
  logic [LANES-1:0] tile_needs_edge = '0;
  logic [LANES-1:0] tile_edge = '0;
  bit tile_checks_armed = 1'b0;
  bit tile_edge_checked = 1'b0;
  longint tile_idle_cycles[LANES] = '{default: 0};
  longint tile_idle_edges[LANES] = '{default: 0};

  // A tile needs an edge while a chunk arrives or is in it, and while its reset is asserted or not yet taken
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      tile_needs_edge[lane] = tile_chunk[lane] !== 1'b0 || tile_stages[lane] != '0 || tile_reset_n[lane] !== 1'b1
                              || !tile_reset_before[lane];
      tile_stages[lane] = !tile_reset_before[lane] ? '0 : {tile_stages[lane][TILE_STAGES-2:0], tile_chunk[lane] === 1'b1};
      tile_reset_before[lane] = tile_reset_n[lane] === 1'b1;
    end
    tile_edge_checked = tile_checks_armed;
    if (checks_on && !rst_n)
      tile_checks_armed = 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tile_clock
    always @(posedge tile_clock[lane]) begin
      tile_edge[lane] = 1'b1;
      if (tile_checks_armed && $realtime != clk_rise_time)
        fail($sformatf("idle_clock: tile %0d clock rose between clk edges", lane));
    end
  end

  // Compare half a cycle later, once every edge of this cycle has happened
  always @(negedge clk) begin
    if (tile_edge_checked && !finished) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!tile_needs_edge[lane]) begin
          tile_idle_cycles[lane]++;
          if (tile_edge[lane]) begin
            tile_idle_edges[lane]++;
            fail($sformatf("idle_clock: tile %0d clocked while it holds no chunk and its reset is neither asserted nor pending",
                           lane));
          end
        end else if (!tile_edge[lane]) begin
          fail($sformatf("idle_clock: tile %0d not clocked while it holds a chunk or its reset is asserted or pending",
                         lane));
        end
      end
    end
    tile_edge = '0;
  end

  // Tied low in the RTL, with scan_en and test_mode low
  always @(posedge clk) begin
    if (checks_on && scan_out !== '0)
      fail($sformatf("scan_out is %h in function mode", scan_out));
  end

  function automatic void report_tile_clocks();
    for (int lane = 0; lane < LANES; lane++)
      $display("idle_clock: tile %0d edges in gaps %0d of %0d idle cycles", lane, tile_idle_edges[lane],
               tile_idle_cycles[lane]);
  endfunction
`endif

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    int variant;
    int value;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    // Separate generators for processes that can wake at the same time
    rng = new(longint'(seed) * 1000 + test_name.len());
    drive_rng = new(longint'(seed) * 1000 + 500 + test_name.len());
    reader_rng = new(longint'(seed) * 1000 + 700 + test_name.len());
    model = new();

    // Rise cfg_clk a quarter to a third of a clk cycle after a clk edge, which edge set by the run
    variant = seed * 7 + test_name.len() * 13 + int'(test_name.getc(0));
    cfg_phase = clk_period * (0.5 + real'(variant % 8) + 0.27 + 0.01 * real'((variant / 8) % 10));
    note($sformatf("test %s, seed %0d, clk %0.3f ns, cfg_clk %0.1f ns from %0.3f ns", test_name, seed, clk_period,
                   cfg_period, cfg_phase));
    run_clocks();
    if (test_name == "random_start")
      random_power_up();
    else
      power_up();

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "backpressure": test_backpressure();
      "gaps": test_gaps();
      "registers": test_registers();
      "sequence": test_sequence();
      "extremes": test_extremes();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "handshake_sweep": test_handshake_sweep();
      "blocks_wrap": test_blocks_wrap();
      "random_start": test_random_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ticks(20);
    if (expected.size() != 0)
      fail($sformatf("%0d result beats never arrived", expected.size()));

    // Count and idle state once every block is out
    reader_stop = 1'b1;
    wait_port_free();
    reg_expect(ADDR_BLOCKS, model.blocks_done & 16'hFFFF);
    reg_read(ADDR_STATUS, value);
    end_run();
  end

  // Watchdog, longer for the run across the BLOCKS wrap
  initial begin
    real limit_us;
    limit_us = $test$plusargs("test=blocks_wrap") ? 3000.0 : 200.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish within %0.0f us", limit_us));
    end_run();
  end

endmodule
