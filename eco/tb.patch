--- a/tb/ssm_engine_tb.sv
+++ b/tb/ssm_engine_tb.sv
@@ -216,6 +216,28 @@
   int cfg_edges_since_start = 0;
   bit reader_stop = 1'b0;
 
+  // STATUS bit 2: the window of a checked read, and a clearing write in flight with the beats above the decay range
+  // that meet it
+  bit decay_read_checked = 1'b0;
+  bit decay_read_open = 1'b0;
+  bit window_decay_low = 1'b0;
+  bit window_decay_high = 1'b0;
+  bit decay_clear_open = 1'b0;
+  bit decay_clear_raced = 1'b0;
+  beat_t decay_after_ack[$];
+  event write_taken;
+  real decay_beat_time = -1.0;
+  string decay_note = "";
+  int decay_reads_set = 0;
+  int decay_reads_clear = 0;
+  int decay_reads_free = 0;
+
+  // Stimulus of the decay tests: the next request raised without waiting for a cfg_clk edge, beats with one decay
+  // above the range, and tok_valid and tok_data driven by the test itself
+  bit request_at_once = 1'b0;
+  int decay_above_percent = 0;
+  bit tokens_by_test = 1'b0;
+
   // Checks of each side, turned off while that side still runs from a random start
   bit stream_checks = 1'b1;
   bit port_checks = 1'b1;
@@ -281,8 +303,12 @@
                least_slack);
     if (ack_edges_seen)
       $display("ACKNOWLEDGE cfg_ack rose at least %0d cfg_clk edges after cfg_req was first sampled", ack_edges_least);
+    if (decay_reads_set > 0 || decay_reads_free > 0)
+      $display("DECAY STATUS bit 2 read set %0d times and clear %0d times, %0d of them where either was correct",
+               decay_reads_set, decay_reads_clear, decay_reads_free);
 `ifdef RTL_CHECKS
     report_tile_clocks();
+    report_decay_edges();
 `endif
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -349,6 +375,9 @@
     if (checks_on)
       compute_resets++;
     model.compute_reset();
+    decay_after_ack.delete();
+    decay_clear_raced = 1'b0;
+    window_decay_low = 1'b0;
     expected.delete();
     block_data.delete();
     block_beats = 0;
@@ -372,6 +401,8 @@
     cfg_reset_between = 1'b1;
     cfg_req = 1'b0;
     if (cfg_active && !cfg_acked) begin
+      if (decay_clear_open)
+        model.decay_order_free();
       cfg_abandoned = 1'b1;
       if (cfg_write)
         abandoned_write = 1'b1;
@@ -403,6 +434,8 @@
   always @(posedge cfg_ack) begin
     ack_rise_edge = release_cfg_edges;
     ack_rise_time = $realtime;
+    if (model.decay_error)
+      window_decay_high = 1'b1;
     if (race_write && cycle - request_cycle < race_window)
       race_window = int'(cycle - request_cycle);
     if (checks_on && port_checks && cfg_req && !cfg_reset_between && compute_reset_time < request_time) begin
@@ -499,6 +532,8 @@
   // Take one outcome of an open choice for the model and for the results still expected
   function automatic void settle_choice(bit seen);
     if (seen) begin
+      alternative.decay_error = model.decay_error;
+      alternative.decay_either = model.decay_either;
       model = alternative;
       foreach (expected[i])
         if (expected[i].other)
@@ -592,6 +627,19 @@
         blocks_to_send--;
     end
 
+    // A beat above the range that meets a clearing write may be cleared by it until cfg_ack rises, and after that
+    // sets bit 2 again once the model has taken the write
+    if (decay_above_range(beat)) begin
+      decay_beat_time = $realtime;
+      if (decay_clear_open) begin
+        if (ack_rise_time > request_time)
+          decay_after_ack.push_back(beat);
+        else
+          decay_clear_raced = 1'b1;
+      end
+    end
+    model.take_beat(beat);
+
     block_data.push_back(beat);
     beats_total++;
     if (data_mode == DATA_QUEUE && custom_beats.size() > 0)
@@ -830,11 +878,19 @@
         for (int lane = 0; lane < LANES; lane++)
           for (int t = 0; t < TOKENS; t++)
             beat = random_token(beat, lane, t, 2047, 127);
+        if (decay_above_percent > 0 && drive_rng.chance(decay_above_percent))
+          beat = with_decay(beat, drive_rng.range(0, LANES - 1), drive_rng.range(0, TOKENS - 1),
+                            drive_rng.range(MAX_DECAY + 1, 1023));
       end
     endcase
     return beat;
   endfunction
 
+  function automatic beat_t with_decay(beat_t beat, int lane, int token, int decay);
+    beat[field_base(lane, token) +: 10] = decay[9:0];
+    return beat;
+  endfunction
+
   function automatic void drive_tokens();
     bit boundary;
     boundary = (block_beats == 0);
@@ -891,7 +947,8 @@
   always @(posedge clk) begin
     #(0.2 * clk_period);
     if (!finished) begin
-      drive_tokens();
+      if (!tokens_by_test)
+        drive_tokens();
       drive_ready();
     end
   end
@@ -926,6 +983,10 @@
       if (cfg_ack === 1'b1 && cfg_write && cfg_rdata !== 16'h0000)
         fail($sformatf("cfg_rdata %h while cfg_ack is high for a write", cfg_rdata));
     end
+    if (cfg_ack === 1'b1 && !ack_before && decay_read_open) begin
+      decay_read_open = 1'b0;
+      check_decay_read(cfg_rdata[2]);
+    end
     ack_sample = (cfg_ack === 1'b1);
     rdata_sample = cfg_rdata;
     sample_time = $realtime;
@@ -935,6 +996,40 @@
     cfg_reset_between = !rst_n || !cfg_rst_n;
   end
 
+  // STATUS bit 2 over a read's window: set in the model when cfg_req rose, or by a beat before cfg_ack rose
+  always @(posedge cfg_req) begin
+    decay_read_open = decay_read_checked && !cfg_write && cfg_addr == ADDR_STATUS;
+    window_decay_low = model.decay_error && !model.decay_either;
+    window_decay_high = model.decay_error || model.decay_either;
+    decay_clear_open = cfg_write && cfg_addr == ADDR_STATUS && cfg_wdata[2];
+    decay_clear_raced = 1'b0;
+    decay_after_ack.delete();
+  end
+
+  function automatic void check_decay_read(bit seen);
+    if (seen ? !window_decay_high : window_decay_low)
+      fail($sformatf("STATUS bit 2 read %0d, the model gives %0d%s", seen, window_decay_low,
+                     decay_note == "" ? "" : {" ", decay_note}));
+    if (window_decay_low != window_decay_high)
+      decay_reads_free++;
+    if (seen)
+      decay_reads_set++;
+    else
+      decay_reads_clear++;
+    model.settle_decay(seen);
+  endfunction
+
+  // Beats that met a clearing write: either outcome before cfg_ack rose, set again after it
+  always @(write_taken) begin
+    if (decay_clear_open) begin
+      if (decay_clear_raced)
+        model.decay_order_free();
+      foreach (decay_after_ack[i])
+        model.take_beat(decay_after_ack[i]);
+    end
+    decay_clear_open = 1'b0;
+  end
+
   task automatic cfg_tick();
     @(posedge cfg_clk);
     #(cfg_drive_delay);
@@ -945,7 +1040,7 @@
     int expected_value;
     bit idle_ok;
     if (addr == ADDR_STATUS) begin
-      if (value[15:2] != 0 || value[1] != model.config_error)
+      if (value[15:3] != 0 || value[1] != model.config_error)
         fail($sformatf("STATUS read %h, error bit expected %0d", value, model.config_error));
       idle_ok = value[0] ? window_idle : window_busy;
       if (!idle_ok)
@@ -985,7 +1080,10 @@
     race = write && both_outcomes && model.write_reaches_blocks(addr, data);
     if (reaches_blocks)
       write_window = 1'b1;
-    cfg_tick();
+    if (request_at_once)
+      request_at_once = 1'b0;
+    else
+      cfg_tick();
     while (!cfg_rst_n)
       cfg_tick();
     while (reaches_blocks && first_pending)
@@ -996,6 +1094,7 @@
     cfg_write = write;
     cfg_addr = addr[3:0];
     cfg_wdata = data[15:0];
+    decay_read_checked = check;
     cfg_req = 1'b1;
     cfg_active = 1'b1;
     cfg_acked = 1'b0;
@@ -1054,9 +1153,10 @@
     if (write && rdata_sample !== 16'h0000)
       fail($sformatf("cfg_rdata %h during a write acknowledge", rdata_sample));
     if (compute_reset_time < sample_time) begin
-      if (write && !(race && race_taken))
+      if (write && !(race && race_taken)) begin
         model.write(addr, data);
-      else if (!write && check)
+        -> write_taken;
+      end else if (!write && check)
         check_read(addr, value);
     end
     if (race && ack_rise_time < request_time)
@@ -1250,6 +1350,61 @@
     hold_last_result = 1'b0;
   endtask
 
+  // Queue beats of random fields with decays from 1000 to 1020. Beat k then has field k modulo 32 at 1020, or for
+  // the first of them at the given decay plus k modulo 3.
+  function automatic void queue_decay_beats(int count, int above, int decay);
+    localparam int FIELDS = LANES * TOKENS;
+    beat_t beat;
+    int field;
+    int k;
+    beat = '0;
+    for (int n = 0; n < count * FIELDS; n++) begin
+      field = n % FIELDS;
+      beat = set_token(beat, field / TOKENS, field % TOKENS, rng.range(1000, MAX_DECAY), rng.range(-2048, 2047),
+                       rng.range(-128, 127));
+      if (field == FIELDS - 1) begin
+        k = n / FIELDS;
+        custom_beats.push_back(with_decay(beat, (k % FIELDS) / TOKENS, k % TOKENS,
+                                          k < above ? decay + k % 3 : MAX_DECAY));
+      end
+    end
+  endfunction
+
+  function automatic beat_t uniform_beat(int decay, int in, int coef);
+    beat_t field;
+    field = set_token('0, 0, 0, decay, in, coef);
+    return {(LANES * TOKENS){field[FIELD_W-1:0]}};
+  endfunction
+
+  // Let a held block take exactly its next beat
+  task automatic release_beat();
+    longint taken;
+    int waited;
+    taken = beats_total;
+    hold_at_beat = block_beats + 1;
+    waited = 0;
+    while (beats_total == taken && waited < 200) begin
+      tick();
+      waited++;
+    end
+    if (beats_total == taken)
+      fail("a held block did not take its next beat within 200 cycles");
+  endtask
+
+  // STATUS of the idle engine as the model gives it
+  task automatic expect_idle_status();
+    reg_expect(ADDR_STATUS, model.read(ADDR_STATUS, 1'b1, 0));
+  endtask
+
+  // One block whose first beat holds a decay above the range
+  task automatic send_decay_block(int decay);
+    custom_beats.delete();
+    queue_decay_beats(2 * model.block_len, 1, decay);
+    data_mode = DATA_QUEUE;
+    send(1);
+    drain();
+  endtask
+
   function automatic void expect_channels(string label, int first, int channels[$]);
     for (int i = 0; i < channels.size(); i++) begin
       if (first + i >= channel_log.size())
@@ -1780,17 +1935,99 @@
     reg_expect(ADDR_BLOCKS, 14);
     reg_expect(ADDR_CONTROL, 1);
 
-    // A compute reset returns every register, the error bit and the count to reset values
+    test_decay_status();
+
+    // A compute reset returns every register, both error bits and the count to reset values
     note("registers: reset values after a compute reset");
+    send_decay_block(MAX_DECAY + 2);
     reg_write(ADDR_CHAN_BASE, 77);
     reg_write(ADDR_CHAN_COUNT, 3);
     reg_write(ADDR_BLOCK_LEN, 20);
     reg_write(ADDR_CONTROL, 0);
     reg_write(ADDR_CHAN_COUNT, 129);
-    reg_expect(ADDR_STATUS, 3);
+    expect_idle_status();
     pulse_reset(1'b1, 1'b0, 0.6);
+    decay_note = "after a compute reset";
     for (int addr = 0; addr < 16; addr++)
       reg_expect(addr, reset_values[addr]);
+    decay_note = "";
+  endtask
+
+  // STATUS bit 2 set by each decay field alone, and cleared only by a write to STATUS with bit 2 set
+  localparam int STEP_WRITE = 0;
+  localparam int STEP_READ = 1;
+  localparam int STEP_BLOCK = 2;
+
+  task automatic test_decay_status();
+    int value;
+    bit done;
+    int step_kind[$];
+    int step_addr[$];
+    int step_data[$];
+
+    note("registers: STATUS bit 2 from each of the 32 decay fields alone, cleared before each");
+    reg_write(ADDR_BLOCK_LEN, 16);
+    quiet_stream();
+    custom_beats.delete();
+    queue_decay_beats(LANES * TOKENS, LANES * TOKENS, MAX_DECAY + 1);
+    data_mode = DATA_QUEUE;
+    hold_at_beat = 0;
+    send(1);
+    for (int field = 0; field < LANES * TOKENS; field++) begin
+      reg_write(ADDR_STATUS, 4);
+      release_beat();
+      decay_note = $sformatf("after a decay of %0d in lane %0d token %0d alone", MAX_DECAY + 1 + field % 3,
+                             field / TOKENS, field % TOKENS);
+      reg_read(ADDR_STATUS, value);
+    end
+    hold_at_beat = -1;
+    drain();
+
+    // The last beat stays on tok_data with tok_valid low, and must not set the bit again after a clear
+    decay_note = "after a clear, with the last beat above the range still on tok_data";
+    reg_write(ADDR_STATUS, 4);
+    ticks(8);
+    expect_idle_status();
+
+    note("registers: every register with STATUS bit 2 set");
+    send_decay_block(1023);
+    decay_note = "with the flag set and the engine idle";
+    for (int addr = 0; addr < 16; addr++)
+      reg_expect(addr, model.read(addr, 1'b1, model.blocks_done));
+
+    // Writes to STATUS without bit 2, a read with bit 2 on cfg_wdata, writes with bit 2 to every other address, then
+    // each error bit cleared alone and both together
+    note("registers: STATUS bit 2 against writes and reads of every address");
+    step_kind = '{STEP_WRITE, STEP_WRITE, STEP_WRITE, STEP_WRITE, STEP_WRITE, STEP_READ};
+    step_addr = '{ADDR_STATUS, ADDR_STATUS, ADDR_STATUS, ADDR_STATUS, ADDR_STATUS, ADDR_STATUS};
+    step_data = '{0, 1, 2, 8, 16'hFFFB, 4};
+    for (int addr = 0; addr < 16; addr++) begin
+      if (addr != ADDR_STATUS) begin
+        step_kind.push_back(STEP_WRITE);
+        step_addr.push_back(addr);
+        step_data.push_back(addr == ADDR_CONTROL ? 16'h0005 : addr == ADDR_BLOCK_LEN ? 12 : 4);
+      end
+    end
+    step_kind = {step_kind, STEP_WRITE, STEP_WRITE, STEP_WRITE, STEP_BLOCK, STEP_WRITE};
+    step_addr = {step_addr, ADDR_STATUS, ADDR_BLOCK_LEN, ADDR_STATUS, 0, ADDR_STATUS};
+    step_data = {step_data, 2, 7, 4, 0, 16'hFFFF};
+    foreach (step_kind[i]) begin
+      if (step_kind[i] == STEP_BLOCK) begin
+        decay_note = "after a block above the range";
+        send_decay_block(MAX_DECAY + 1);
+      end else if (step_kind[i] == STEP_READ) begin
+        decay_note = $sformatf("after a read of STATUS with cfg_wdata %h", step_data[i]);
+        cfg_access(1'b0, step_addr[i], step_data[i], 1'b1, value, done);
+      end else begin
+        decay_note = $sformatf("after a write of %h to register %0d", step_data[i], step_addr[i]);
+        reg_write(step_addr[i], step_data[i]);
+      end
+      expect_idle_status();
+    end
+    reg_expect(ADDR_BLOCK_LEN, 12);
+    reg_expect(ADDR_CHAN_BASE, 4);
+    reg_expect(ADDR_CHAN_COUNT, 4);
+    decay_note = "";
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2286,6 +2523,100 @@
     mixed_coef = 1'b1;
     send(2);
     drain();
+    decay_note = "after blocks with every decay at 1023";
+    expect_idle_status();
+    decay_note = "";
+
+    test_decay_range();
+  endtask
+
+  // STATUS bit 2 at the top of the decay range, with the results bit-exact while it is set
+  task automatic test_decay_range();
+    int value;
+    int decays[$];
+    int above[$];
+    int lanes[$];
+    int tokens[$];
+
+    // Decays up to 1020 with every bit around their fields at 1, single bits of 1023 cleared, and ones in the low bits
+    note("extremes: decays of 1020 and below with their neighbouring bits at 1 leave STATUS bit 2 clear");
+    reg_write(ADDR_BLOCK_LEN, 16);
+    reg_write(ADDR_STATUS, 4);
+    quiet_stream();
+    decays = '{MAX_DECAY, 0};
+    for (int bit_index = 2; bit_index < 10; bit_index++)
+      decays.push_back(1023 ^ (1 << bit_index));
+    for (int width = 1; width < 10; width++)
+      decays.push_back((1 << width) - 1);
+    custom_beats.delete();
+    foreach (decays[i])
+      custom_beats.push_back(uniform_beat(decays[i], -1, -1));
+    custom_beats.push_back(uniform_beat(MAX_DECAY, 2047, 127));
+    custom_beats.push_back(uniform_beat(MAX_DECAY, -2048, -128));
+    queue_decay_beats(32 - custom_beats.size(), 0, 0);
+    data_mode = DATA_QUEUE;
+    send(1);
+    drain();
+    decay_note = "after beats whose decays are all 1020 or below";
+    reg_read(ADDR_STATUS, value);
+
+    // 1021, 1022 and 1023 alone among decays of 1020, then 1023 and 1021 in one beat
+    note("extremes: one decay of 1021, 1022 or 1023 among decays of 1020 sets STATUS bit 2");
+    above = '{MAX_DECAY + 1, MAX_DECAY + 2, 1023, 1023};
+    lanes = '{0, 5, 7, 2};
+    tokens = '{3, 1, 0, 2};
+    custom_beats.delete();
+    foreach (above[i])
+      custom_beats.push_back(with_decay(uniform_beat(MAX_DECAY, rng.range(-2048, 2047), rng.range(-128, 127)),
+                                        lanes[i], tokens[i], above[i]));
+    custom_beats[3] = with_decay(custom_beats[3], 6, 1, MAX_DECAY + 1);
+    queue_decay_beats(32 - custom_beats.size(), 0, 0);
+    hold_at_beat = 0;
+    send(1);
+    foreach (above[i]) begin
+      reg_write(ADDR_STATUS, 4);
+      release_beat();
+      decay_note = i < 3 ? $sformatf("after one decay of %0d among decays of 1020", above[i])
+                         : "after a beat with decays of 1023 and 1021";
+      reg_read(ADDR_STATUS, value);
+    end
+    hold_at_beat = -1;
+    drain();
+
+    // Offered while CONTROL.enable is 0 at a block boundary, so never transferred, then left on tok_data
+    note("extremes: decays of 1023 on tok_data without a transfer leave STATUS bit 2 clear");
+    reg_write(ADDR_STATUS, 4);
+    reg_write(ADDR_CONTROL, 0);
+    tokens_by_test = 1'b1;
+    tok_data = uniform_beat(1023, 2047, 127);
+    ticks(10);
+    for (int offered = 1; offered >= 0; offered--) begin
+      tok_valid = offered[0];
+      ticks(10);
+      decay_note = offered ? "while a beat above the range is offered but never taken"
+                           : "with a beat above the range on tok_data and tok_valid low";
+      reg_read(ADDR_STATUS, value);
+    end
+    tokens_by_test = 1'b0;
+    reg_write(ADDR_CONTROL, 1);
+
+    // Random traffic with one decay above the range in some beats, bit 2 read and cleared beside it
+    note("extremes: random traffic with decays above 1020 in some beats, STATUS read and cleared beside it");
+    reg_write(ADDR_BLOCK_LEN, 32);
+    data_mode = DATA_RANDOM;
+    decay_above_percent = 3;
+    set_stream(15, 0, READY_RANDOM, 15, 4);
+    send(8);
+    decay_note = "beside random beats above the range";
+    while (blocks_to_send > 0 || block_beats > 0) begin
+      reg_read(ADDR_STATUS, value);
+      reg_write(ADDR_STATUS, 4);
+    end
+    drain();
+    quiet_stream();
+    decay_above_percent = 0;
+    reg_read(ADDR_STATUS, value);
+    decay_note = "";
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2568,6 +2899,285 @@
     cfg_busy = 1'b0;
   endtask
 
+  // Read STATUS with its request raised in the first cfg_clk cycle after the given resets end. A compute reset also
+  // stops the token stream, so that no beat follows it.
+  task automatic status_after_reset(bit compute, bit configuration);
+    int value;
+    bit done;
+    wait_port_free();
+    cfg_busy = 1'b1;
+    @(posedge cfg_clk);
+    #(0.3 * cfg_period);
+    if (compute)
+      rst_n = 1'b0;
+    if (configuration)
+      cfg_rst_n = 1'b0;
+    #0.01;
+    if (compute) begin
+      blocks_to_send = 0;
+      tok_valid = 1'b0;
+      first_pending = 1'b0;
+    end
+    #(RESET_NS - 0.01);
+    rst_n = 1'b1;
+    cfg_rst_n = 1'b1;
+    request_at_once = 1'b1;
+    cfg_busy = 1'b0;
+    cfg_access(1'b0, ADDR_STATUS, 0, 1'b1, value, done);
+    if (!done)
+      fail("the STATUS read after the reset was abandoned");
+  endtask
+
+  // STATUS bit 2 set by traffic above the range, then read in the first cfg_clk cycle after a compute reset in
+  // mid-traffic, a configuration reset alone once the traffic has ended, and both resets in mid-traffic
+  task automatic decay_flag_resets();
+    int first;
+    bit compute[3];
+    bit configuration[3];
+    string label[3];
+
+    note("handshake sweep: STATUS bit 2 read in the first cfg_clk cycle after each reset");
+    compute = '{1'b1, 1'b0, 1'b1};
+    configuration = '{1'b0, 1'b1, 1'b1};
+    label = '{"a compute reset in mid-traffic", "a configuration reset alone", "both resets in mid-traffic"};
+    quiet_stream();
+    data_mode = DATA_FULL;
+    full_decay = 1023;
+    full_input = 2047;
+    mixed_coef = 1'b1;
+    foreach (label[i]) begin
+      reg_write(ADDR_BLOCK_LEN, 8);
+      first = blocks_started;
+      send(40);
+      while (blocks_started < first + 2)
+        tick();
+      if (!compute[i]) begin
+        blocks_to_send = 0;
+        drain();
+      end
+      if (!model.decay_error)
+        fail($sformatf("bench: STATUS bit 2 not set in the model before %s", label[i]));
+      decay_note = $sformatf("in the first cfg_clk cycle after %s", label[i]);
+      status_after_reset(compute[i], configuration[i]);
+      decay_note = $sformatf("after %s", label[i]);
+      expect_idle_status();
+    end
+    decay_note = "";
+    data_mode = DATA_RANDOM;
+    mixed_coef = 1'b0;
+  endtask
+
+  // A clearing write against one beat above the range, the beat's transfer edge stepped one clk cycle at a time from
+  // before the rise of cfg_req to after the rise of cfg_ack. A beat before cfg_req must be cleared, one after
+  // cfg_ack must leave bit 2 set, and between the two the model takes either.
+  localparam int SWEEP_FIRST = -6;
+  localparam int SWEEP_AFTER_ACK = 4;
+
+  task automatic decay_clear_sweep();
+    int value;
+    real request_at;
+    real first_edge;
+    real target;
+    real write_request;
+    real write_ack;
+    real ack_cycles;
+    int last_cleared;
+    int first_set;
+    int beats_early;
+    int beats_free;
+    int beats_late;
+
+    note("handshake sweep: a clearing write of STATUS against one beat above the range at each clk edge of it");
+    reg_write(ADDR_BLOCK_LEN, 64);
+    quiet_stream();
+    custom_beats.delete();
+    queue_decay_beats(128, 128, MAX_DECAY + 1);
+    data_mode = DATA_QUEUE;
+    hold_at_beat = 0;
+    send(1);
+    ticks(4);
+
+    ack_cycles = 0.0;
+    last_cleared = SWEEP_FIRST - 1;
+    first_set = 1000;
+    beats_early = 0;
+    beats_free = 0;
+    beats_late = 0;
+    for (int offset = SWEEP_FIRST; offset < 100 && beats_late < SWEEP_AFTER_ACK; offset++) begin
+      // The write's request rises one cfg_clk cycle and the drive delay after this edge
+      wait_port_free();
+      @(posedge cfg_clk);
+      request_at = $realtime + cfg_period + cfg_drive_delay;
+      start_write(ADDR_STATUS, 4);
+      first_edge = clk_rise_time + clk_period * $ceil((request_at - clk_rise_time) / clk_period);
+      target = first_edge + real'(offset) * clk_period;
+
+      // Release the beat just after the edge before the target, ahead of the driver
+      #(target - 0.9 * clk_period - $realtime);
+      hold_at_beat = block_beats + 1;
+      wait_port_free();
+      write_request = request_time;
+      write_ack = ack_rise_time;
+      if (decay_beat_time < target - 0.01 || decay_beat_time > target + 0.01)
+        fail($sformatf("bench: the beat for clk edge %0d of the sweep was taken at %0.3f ns, not at %0.3f ns", offset,
+                       decay_beat_time, target));
+
+      ack_cycles = (write_ack - first_edge) / clk_period;
+      decay_note = $sformatf("after a clearing write met by a beat at clk edge %0d from its request, cfg_ack %0.1f cycles after edge 0",
+                             offset, ack_cycles);
+      reg_read(ADDR_STATUS, value);
+      if (decay_beat_time < write_request)
+        beats_early++;
+      else if (decay_beat_time > write_ack)
+        beats_late++;
+      else
+        beats_free++;
+      if (!value[2])
+        last_cleared = offset;
+      else if (offset < first_set)
+        first_set = offset;
+    end
+    note($sformatf("handshake sweep: beats at clk edges %0d to %0d from the request, cfg_ack %0.1f cycles after edge 0; %0d before cfg_req, %0d between, %0d after cfg_ack; cleared up to edge %0d, set from edge %0d",
+                   SWEEP_FIRST, SWEEP_FIRST + beats_early + beats_free + beats_late - 1, ack_cycles, beats_early,
+                   beats_free, beats_late, last_cleared, first_set));
+    if (beats_early < 3 || beats_free == 0 || beats_late < SWEEP_AFTER_ACK)
+      fail($sformatf("bench: the clearing write sweep placed %0d beats before cfg_req, %0d between and %0d after cfg_ack",
+                     beats_early, beats_free, beats_late));
+    decay_note = "";
+    hold_at_beat = -1;
+    drain();
+  endtask
+
+  // STATUS bit 2 against one beat above the range at each clk edge from A-6 to A+2, where A is the access edge of a
+  // read or a clearing write. This relies on the interface's rule for simulation without timing, in which A is
+  // always the third clk edge after the cfg_clk edge that first samples cfg_req high. With timing, the first stage
+  // of the request's synchronizer may settle late and move A one edge later.
+  localparam int ACCESS_EDGE = 3;
+  localparam int EDGE_SWEEP_FIRST = -6;
+  localparam int EDGE_SWEEP_LAST = 2;
+
+  bit access_request_before = 1'b0;
+  int access_edges_left = 0;
+  real access_sample_phase = 0.0;
+  real access_edge_time = -1.0;
+  real access_edge_planned = -1.0;
+  bit edge_beat_armed = 1'b0;
+  int edge_beat_offset = 0;
+
+  // Access edge of each request, counted at the ports
+  always @(posedge cfg_clk) begin
+    if (cfg_req && !access_request_before) begin
+      access_edges_left = ACCESS_EDGE;
+      access_sample_phase = ($realtime - clk_rise_time) / clk_period;
+    end
+    access_request_before = cfg_req;
+  end
+
+  always @(posedge clk) begin
+    if (access_edges_left > 0) begin
+      access_edges_left--;
+      if (access_edges_left == 0)
+        access_edge_time = $realtime;
+    end
+  end
+
+  // Release the held beat for the armed edge of the next request. The edge is planned from the clock periods and
+  // phases, because the earliest beats go before cfg_clk samples the request.
+  always @(posedge cfg_req) begin
+    real sample_edge;
+    real release_time;
+    if (edge_beat_armed) begin
+      edge_beat_armed = 1'b0;
+      sample_edge = cfg_phase + cfg_period * $ceil(($realtime - cfg_phase) / cfg_period);
+      access_edge_planned = clk_rise_time
+                            + clk_period * ($ceil((sample_edge - clk_rise_time) / clk_period) + ACCESS_EDGE - 1);
+      release_time = access_edge_planned + (edge_beat_offset - 0.9) * clk_period;
+      if (release_time < $realtime) begin
+        fail($sformatf("bench: the beat for clk edge %0d from the access edge is due before cfg_req rose",
+                       edge_beat_offset));
+      end else begin
+        #(release_time - $realtime);
+        hold_at_beat = block_beats + 1;
+      end
+    end
+  end
+
+  function automatic string access_edge_name(int offset);
+    if (offset == 0)
+      return "A";
+    return $sformatf("A%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  task automatic decay_access_edge_sweep();
+    int value;
+    bit done;
+    int offset;
+    bit write_test;
+    bit write;
+    bit expected_set;
+    int measured;
+    real access_at;
+    longint beats_before;
+    string reads_seen;
+    string writes_seen;
+
+    note("handshake sweep: STATUS read and clearing write against one beat above the range at clk edges A-6 to A+2 of the access");
+    quiet_stream();
+    custom_beats.delete();
+    queue_decay_beats(2 * model.block_len, 2 * model.block_len, MAX_DECAY + 1);
+    data_mode = DATA_QUEUE;
+    hold_at_beat = 0;
+    send(1);
+    ticks(4);
+
+    // Clear bit 2, then read it or clear it again with the beat at its edge, and read it back after a write
+    reads_seen = "";
+    writes_seen = "";
+    for (int step = 0; step < 2 * (EDGE_SWEEP_LAST - EDGE_SWEEP_FIRST + 1); step++) begin
+      offset = EDGE_SWEEP_FIRST + step / 2;
+      write_test = step % 2 == 1;
+      decay_note = $sformatf("with a beat above the range at clk edge %s of a %s", access_edge_name(offset),
+                             write_test ? "clearing write" : "read");
+      for (int access = 0; access < (write_test ? 3 : 2); access++) begin
+        write = access == 0 || (access == 1 && write_test);
+        if (access == 1) begin
+          edge_beat_offset = offset;
+          edge_beat_armed = 1'b1;
+          beats_before = beats_total;
+        end
+        cfg_access(write, ADDR_STATUS, write ? 4 : 0, 1'b1, value, done);
+        if (!done)
+          fail("bench: a STATUS access of the access edge sweep was abandoned");
+        if (access == 1)
+          access_at = access_edge_time;
+      end
+
+      // Check the planned edges against those seen, then the bit against the edge the beat was taken at
+      measured = int'((decay_beat_time - access_at) / clk_period);
+      if (beats_total != beats_before + 1 || access_at < access_edge_planned - 0.01
+          || access_at > access_edge_planned + 0.01 || measured != offset
+          || access_sample_phase < 0.05 || access_sample_phase > 0.95)
+        fail($sformatf("bench: beat for clk edge %s taken at %0.3f ns, access edge %0.3f ns (planned %0.3f ns), %0d beats, cfg_clk %0.2f clk cycles after clk",
+                       access_edge_name(offset), decay_beat_time, access_at, access_edge_planned,
+                       beats_total - beats_before, access_sample_phase));
+      expected_set = write_test ? measured >= -2 : measured <= -3;
+      if (value[2] != expected_set)
+        fail($sformatf("STATUS bit 2 read %0d %s taken at clk edge %s, A the access edge of the %s, expected %0d",
+                       value[2], write_test ? "after a clearing write met by a beat above the range"
+                                            : "with a beat above the range", access_edge_name(measured),
+                       write_test ? "write" : "read", expected_set));
+      if (write_test)
+        writes_seen = {writes_seen, value[2] ? "1" : "0"};
+      else
+        reads_seen = {reads_seen, value[2] ? "1" : "0"};
+    end
+    note($sformatf("handshake sweep: STATUS bit 2 for beats at A-6 to A+2 read as %s, after a clearing write %s",
+                   reads_seen, writes_seen));
+    decay_note = "";
+    hold_at_beat = -1;
+    drain();
+  endtask
+
   task automatic test_handshake_sweep();
     note("handshake sweep: requests first sampled at cfg_clk edges 1 to 4 after a configuration reset");
     for (int first_edge = 1; first_edge <= PORT_TAKE_EDGE + 1; first_edge++) begin
@@ -2593,6 +3203,10 @@
     for (int offset = 0; offset < 14; offset += 3)
       handshake_with_reset(1'b1, 1'b0, offset, 1'b0);
 
+    decay_flag_resets();
+    decay_clear_sweep();
+    decay_access_edge_sweep();
+
     // Traffic still right afterwards
     reg_write(ADDR_BLOCK_LEN, 8);
     quiet_stream();
@@ -2874,6 +3488,76 @@
       $display("idle_clock: tile %0d edges in gaps %0d of %0d idle cycles", lane, tile_idle_edges[lane],
                tile_idle_cycles[lane]);
   endfunction
+
+  // STATUS bit 2 at the edges of the specification, from its two registers: decay_high one edge after a beat above
+  // the range is transferred, decay_error set one edge later whatever a write does at that edge, low after an edge
+  // in compute reset, and cleared only at one edge of a clearing write between the rise of cfg_req and of cfg_ack
+  logic decay_high_reg;
+  logic decay_error_reg;
+  assign decay_high_reg = dut.u_token_feeder.decay_high;
+  assign decay_error_reg = dut.u_register_file.decay_error;
+
+  bit [2:0] decay_beat_edges = '0;
+  bit decay_reset_edge = 1'b0;
+  bit decay_clear_edge = 1'b0;
+  bit decay_edges_armed = 1'b0;
+  bit decay_edge_checked = 1'b0;
+  logic decay_error_before = 1'b0;
+  real decay_clear_request = -1.0;
+  int decay_clear_falls = 0;
+  int decay_edge_sets = 0;
+  int decay_edge_clears = 0;
+  int decay_edge_sets_in_write = 0;
+
+  // Events of each edge: [0] a beat above the range transferred at it, [1] and [2] at the two edges before
+  always @(posedge clk) begin
+    decay_beat_edges = {decay_beat_edges[1:0], rst_n && tok_valid === 1'b1 && tok_ready === 1'b1
+                        && decay_above_range(tok_data)};
+    decay_reset_edge = !rst_n;
+    decay_clear_edge = decay_clear_open && ack_rise_time < request_time;
+    if (decay_clear_edge && request_time != decay_clear_request) begin
+      decay_clear_request = request_time;
+      decay_clear_falls = 0;
+    end
+    decay_edge_checked = decay_edges_armed;
+    if (checks_on && stream_checks && !rst_n)
+      decay_edges_armed = 1'b1;
+  end
+
+  always @(negedge clk) begin
+    if (decay_edge_checked && !finished) begin
+      if (decay_high_reg !== decay_beat_edges[1])
+        fail($sformatf("decay_edges: decay_high is %b one edge after %s", decay_high_reg,
+                       decay_beat_edges[1] ? "a beat above the range" : "no beat above the range"));
+      if (decay_reset_edge) begin
+        if (decay_error_reg !== 1'b0)
+          fail("decay_edges: decay_error not low after an edge in compute reset");
+      end else if (decay_beat_edges[2]) begin
+        if (decay_error_reg !== 1'b1)
+          fail($sformatf("decay_edges: decay_error is %b two edges after a beat above the range%s", decay_error_reg,
+                         decay_clear_edge ? ", inside a clearing write" : ""));
+        decay_edge_sets++;
+        if (decay_clear_edge)
+          decay_edge_sets_in_write++;
+      end else if (decay_error_before !== 1'b1) begin
+        if (decay_error_reg !== 1'b0)
+          fail("decay_edges: decay_error rose without a beat above the range two edges before");
+      end else if (decay_error_reg !== 1'b1) begin
+        if (!decay_clear_edge)
+          fail("decay_edges: decay_error fell outside a clearing write");
+        else if (decay_clear_falls > 0)
+          fail("decay_edges: decay_error fell twice in one clearing write");
+        decay_clear_falls++;
+        decay_edge_clears++;
+      end
+    end
+    decay_error_before = decay_error_reg;
+  end
+
+  function automatic void report_decay_edges();
+    $display("decay_edges: decay_error set at %0d edges, %0d of them inside a clearing write, and cleared at %0d",
+             decay_edge_sets, decay_edge_sets_in_write, decay_edge_clears);
+  endfunction
 `endif
 
   // ---------------------------------------------------------------------------
--- a/tb/ssm_model_pkg.sv
+++ b/tb/ssm_model_pkg.sv
@@ -25,6 +25,9 @@
   localparam int MIN_BLOCK_LEN = 8;
   localparam int MAX_BLOCK_LEN = 64;
 
+  // Largest decay of the specification
+  localparam int MAX_DECAY = 1020;
+
   typedef logic [BEAT_W-1:0] beat_t;
   typedef logic [RESULT_W-1:0] result_t;
 
@@ -56,6 +59,15 @@
     return int'(value);
   endfunction
 
+  // Whether any decay field of a beat lies above the specification
+  function automatic bit decay_above_range(beat_t beat);
+    for (int lane = 0; lane < LANES; lane++)
+      for (int token = 0; token < TOKENS; token++)
+        if (decay_of(beat, lane, token) > MAX_DECAY)
+          return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic beat_t set_token(beat_t beat, int lane, int token, int decay, int in, int coef);
     logic [9:0] a;
     logic [11:0] u;
@@ -227,6 +239,8 @@
     int chan_base;
     int chan_count;
     bit config_error;
+    bit decay_error;
+    bit decay_either;
     int blocks_done;
     bit clear_pending;
     bit channel_reload;
@@ -244,6 +258,8 @@
       chan_base = 0;
       chan_count = RESET_CHAN_COUNT;
       config_error = 0;
+      decay_error = 0;
+      decay_either = 0;
       blocks_done = 0;
       clear_pending = 0;
       channel_reload = 1;
@@ -300,6 +316,10 @@
         ADDR_STATUS: begin
           if (data[1])
             config_error = 0;
+          if (data[2]) begin
+            decay_error = 0;
+            decay_either = 0;
+          end
         end
         default: config_error = 1;
       endcase
@@ -312,12 +332,32 @@
         ADDR_BLOCK_LEN: return block_len;
         ADDR_CHAN_BASE: return chan_base;
         ADDR_CHAN_COUNT: return chan_count;
-        ADDR_STATUS: return {config_error, idle};
+        ADDR_STATUS: return {decay_error, config_error, idle};
         ADDR_BLOCKS: return blocks & 16'hFFFF;
         default: return 0;
       endcase
     endfunction
 
+    // A transferred beat with a decay above the range sets STATUS bit 2
+    function void take_beat(beat_t beat);
+      if (decay_above_range(beat)) begin
+        decay_error = 1;
+        decay_either = 0;
+      end
+    endfunction
+
+    // A setting beat whose order against a clearing write is free leaves bit 2 at either value until a read shows it
+    function void decay_order_free();
+      decay_either = 1;
+    endfunction
+
+    function void settle_decay(bit seen);
+      if (decay_either) begin
+        decay_error = seen;
+        decay_either = 0;
+      end
+    endfunction
+
     // Channel of the next block, without taking it
     function int next_channel();
       if (channel_reload)
