// Selective-scan reference model

package ssm_model_pkg;

  // Engine shape
  localparam int LANES = 8;
  localparam int TOKENS = 4;
  localparam int STATES = 16;
  localparam int CHANNELS = 128;
  localparam int FIELD_W = 30;
  localparam int BEAT_W = LANES * TOKENS * FIELD_W;
  localparam int RESULT_W = TOKENS * 16;

  // Register map
  localparam int ADDR_CONTROL = 0;
  localparam int ADDR_BLOCK_LEN = 1;
  localparam int ADDR_CHAN_BASE = 2;
  localparam int ADDR_CHAN_COUNT = 3;
  localparam int ADDR_STATUS = 4;
  localparam int ADDR_BLOCKS = 5;

  // Register reset values and ranges
  localparam int RESET_BLOCK_LEN = 64;
  localparam int RESET_CHAN_COUNT = 128;
  localparam int MIN_BLOCK_LEN = 8;
  localparam int MAX_BLOCK_LEN = 64;

  typedef logic [BEAT_W-1:0] beat_t;
  typedef logic [RESULT_W-1:0] result_t;

  // Rounding events seen by to_bf16, for stimulus checks
  int unsigned rounded_ties_down = 0;
  int unsigned rounded_ties_up = 0;
  int unsigned rounded_carries = 0;

  // Token fields
  function automatic int field_base(int lane, int token);
    return FIELD_W * (TOKENS * lane + token);
  endfunction

  function automatic int decay_of(beat_t beat, int lane, int token);
    logic [9:0] value;
    value = beat[field_base(lane, token) +: 10];
    return int'(value);
  endfunction

  function automatic int input_of(beat_t beat, int lane, int token);
    logic signed [11:0] value;
    value = beat[field_base(lane, token) + 10 +: 12];
    return int'(value);
  endfunction

  function automatic int coef_of(beat_t beat, int lane, int token);
    logic signed [7:0] value;
    value = beat[field_base(lane, token) + 22 +: 8];
    return int'(value);
  endfunction

  function automatic beat_t set_token(beat_t beat, int lane, int token, int decay, int in, int coef);
    logic [9:0] a;
    logic [11:0] u;
    logic [7:0] c;
    a = decay[9:0];
    u = in[11:0];
    c = coef[7:0];
    beat[field_base(lane, token) +: FIELD_W] = {c, u, a};
    return beat;
  endfunction

  // Wrap to the 24-bit state
  function automatic longint wrap24(longint value);
    logic signed [23:0] narrow;
    narrow = value[23:0];
    return longint'(narrow);
  endfunction

  // Combine operator, earlier pair first
  function automatic void combine(input longint a1, input longint b1, input longint a2, input longint b2,
                                  output longint a, output longint b);
    a = (a1 * a2) >>> 10;
    b = ((a2 * b1) >>> 10) + b2;
  endfunction

  // Scan tree and expansion of one chunk in one lane
  function automatic void lane_chunk(inout longint state, input int decay[TOKENS], input int in[TOKENS],
                                     input int coef[TOKENS], output longint product[TOKENS]);
    longint prefix_a[TOKENS];
    longint prefix_b[TOKENS];
    longint pair_a[TOKENS];
    longint pair_b[TOKENS];
    longint q_a;
    longint q_b;
    longint h;

    for (int t = 0; t < TOKENS; t++) begin
      pair_a[t] = decay[t];
      pair_b[t] = 16 * longint'(in[t]);
    end

    // Two-level tree
    prefix_a[0] = pair_a[0];
    prefix_b[0] = pair_b[0];
    combine(pair_a[0], pair_b[0], pair_a[1], pair_b[1], prefix_a[1], prefix_b[1]);
    combine(pair_a[2], pair_b[2], pair_a[3], pair_b[3], q_a, q_b);
    combine(prefix_a[1], prefix_b[1], q_a, q_b, prefix_a[3], prefix_b[3]);
    combine(prefix_a[1], prefix_b[1], pair_a[2], pair_b[2], prefix_a[2], prefix_b[2]);

    // Carry, expansion and coefficients
    h = 0;
    for (int t = 0; t < TOKENS; t++) begin
      h = wrap24(((prefix_a[t] * state) >>> 10) + prefix_b[t]);
      product[t] = longint'(coef[t]) * h;
    end
    state = h;
  endfunction

  // Signed 36-bit result with four fraction bits to BF16, nearest even
  function automatic logic [15:0] to_bf16(longint r);
    logic sign;
    longint magnitude;
    longint kept;
    longint rest;
    longint half;
    int msb;
    int shift;
    int exponent;
    logic [7:0] exponent_bits;
    logic [6:0] mantissa_bits;

    if (r == 0)
      return 16'h0000;
    sign = (r < 0);
    magnitude = sign ? -r : r;
    msb = 0;
    for (int i = 0; i < 62; i++)
      if (magnitude[i])
        msb = i;
    exponent = msb - 4 + 127;

    if (msb <= 7) begin
      kept = magnitude << (7 - msb);
    end else begin
      shift = msb - 7;
      kept = magnitude >> shift;
      rest = magnitude & ((longint'(1) << shift) - 1);
      half = longint'(1) << (shift - 1);
      if (rest == half) begin
        if (kept[0])
          rounded_ties_up++;
        else
          rounded_ties_down++;
      end
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 1;
      if (kept == 256) begin
        kept = 128;
        exponent = exponent + 1;
        rounded_carries++;
      end
    end

    exponent_bits = exponent[7:0];
    mantissa_bits = kept[6:0];
    return {sign, exponent_bits, mantissa_bits};
  endfunction

  // Same rounding through a double, for the model's own check
  function automatic logic [15:0] to_bf16_by_real(longint r);
    logic [63:0] bits;
    logic [10:0] exponent;
    logic [51:0] fraction;
    logic [8:0] mantissa;
    logic [44:0] rest;
    logic [7:0] bf_exponent;

    if (r == 0)
      return 16'h0000;
    bits = $realtobits(real'(r) / 16.0);
    exponent = bits[62:52];
    fraction = bits[51:0];
    bf_exponent = 8'(int'(exponent) - 1023 + 127);
    mantissa = {2'b01, fraction[51:45]};
    rest = fraction[44:0];
    if (rest > 45'h1000_0000_0000 || (rest == 45'h1000_0000_0000 && mantissa[0]))
      mantissa = mantissa + 1;
    if (mantissa[8]) begin
      mantissa = mantissa >> 1;
      bf_exponent = bf_exponent + 1;
    end
    return {bits[63], bf_exponent, mantissa[6:0]};
  endfunction

  // Small deterministic generator, identical in every simulator
  class ssm_random;
    longint unsigned x;

    function new(longint unsigned seed);
      x = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (x == 0)
        x = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      return x;
    endfunction

    // Uniform in lo..hi
    function int range(int lo, int hi);
      longint unsigned span;
      span = longint'(hi - lo + 1);
      return lo + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Registers, channel counter and carry states
  class ssm_model;
    bit enable;
    int block_len;
    int chan_base;
    int chan_count;
    bit config_error;
    int blocks_done;
    bit clear_pending;
    bit channel_reload;
    int last_channel;
    longint carry[CHANNELS][STATES];

    function new();
      compute_reset();
    endfunction

    // Reset of the compute domain, registers included
    function void compute_reset();
      enable = 1;
      block_len = RESET_BLOCK_LEN;
      chan_base = 0;
      chan_count = RESET_CHAN_COUNT;
      config_error = 0;
      blocks_done = 0;
      clear_pending = 0;
      channel_reload = 1;
      last_channel = 0;
      clear_states();
    endfunction

    function void clear_states();
      for (int ch = 0; ch < CHANNELS; ch++)
        for (int s = 0; s < STATES; s++)
          carry[ch][s] = 0;
    endfunction

    // Whether a write would be carried out (not ignored)
    function bit write_accepted(int addr, int data);
      case (addr)
        ADDR_CONTROL: return 1;
        ADDR_BLOCK_LEN: return data >= MIN_BLOCK_LEN && data <= MAX_BLOCK_LEN;
        ADDR_CHAN_BASE: return data >= 0 && data < CHANNELS;
        ADDR_CHAN_COUNT: return data >= 1 && data <= CHANNELS;
        default: return 0;
      endcase
    endfunction

    // Whether a write changes what the next block samples
    function bit write_reaches_blocks(int addr, int data);
      if (addr == ADDR_CONTROL)
        return data[1];
      if (addr >= ADDR_BLOCK_LEN && addr <= ADDR_CHAN_COUNT)
        return write_accepted(addr, data);
      return 0;
    endfunction

    function void write(int addr, int data);
      case (addr)
        ADDR_CONTROL: begin
          enable = data[0];
          if (data[1])
            clear_pending = 1;
        end
        ADDR_BLOCK_LEN, ADDR_CHAN_BASE, ADDR_CHAN_COUNT: begin
          if (!write_accepted(addr, data)) begin
            config_error = 1;
          end else if (addr == ADDR_BLOCK_LEN) begin
            block_len = data;
          end else begin
            if (addr == ADDR_CHAN_BASE)
              chan_base = data;
            else
              chan_count = data;
            channel_reload = 1;
          end
        end
        ADDR_STATUS: begin
          if (data[1])
            config_error = 0;
        end
        default: config_error = 1;
      endcase
    endfunction

    // Read value; idle and the block count come from the caller's window
    function int read(int addr, bit idle, int blocks);
      case (addr)
        ADDR_CONTROL: return int'(enable);
        ADDR_BLOCK_LEN: return block_len;
        ADDR_CHAN_BASE: return chan_base;
        ADDR_CHAN_COUNT: return chan_count;
        ADDR_STATUS: return {config_error, idle};
        ADDR_BLOCKS: return blocks & 16'hFFFF;
        default: return 0;
      endcase
    endfunction

    // Channel of the next block, without taking it
    function int next_channel();
      if (channel_reload)
        return chan_base;
      if (last_channel == (chan_base + chan_count - 1) % CHANNELS)
        return chan_base;
      return (last_channel + 1) % CHANNELS;
    endfunction

    // Sample the settings of a block at its first beat
    function void start_block(output int length, output int channel, output bit clear);
      channel = next_channel();
      last_channel = channel;
      channel_reload = 0;
      length = block_len;
      clear = clear_pending;
      clear_pending = 0;
    endfunction

    // Both passes of one block, results in beat order
    function void run_block(int channel, bit clear, int length, ref beat_t beats[$], ref result_t results[$]);
      longint pass_sum[2][MAX_BLOCK_LEN][TOKENS];
      longint state;
      longint product[TOKENS];
      int decay[TOKENS];
      int in[TOKENS];
      int coef[TOKENS];
      longint total;
      result_t word;

      if (clear)
        clear_states();

      for (int p = 0; p < 2; p++)
        for (int k = 0; k < length; k++)
          for (int t = 0; t < TOKENS; t++)
            pass_sum[p][k][t] = 0;

      for (int p = 0; p < 2; p++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          state = carry[channel][8 * p + lane];
          for (int k = 0; k < length; k++) begin
            for (int t = 0; t < TOKENS; t++) begin
              decay[t] = decay_of(beats[p * length + k], lane, t);
              in[t] = input_of(beats[p * length + k], lane, t);
              coef[t] = coef_of(beats[p * length + k], lane, t);
            end
            lane_chunk(state, decay, in, coef, product);
            for (int t = 0; t < TOKENS; t++)
              pass_sum[p][k][t] += product[t];
          end
          carry[channel][8 * p + lane] = state;
        end
      end

      for (int k = 0; k < length; k++) begin
        for (int t = 0; t < TOKENS; t++) begin
          if (!fits(pass_sum[0][k][t], 35) || !fits(pass_sum[1][k][t], 35))
            $error("model lane sum outside 35 bits: channel %0d beat %0d token %0d", channel, k, t);
          total = pass_sum[0][k][t] + pass_sum[1][k][t];
          word[16 * t +: 16] = to_bf16(total);
        end
        results.push_back(word);
      end
    endfunction

    static function bit fits(longint value, int width);
      longint limit;
      limit = longint'(1) << (width - 1);
      return value >= -limit && value < limit;
    endfunction
  endclass

  // Model checks against figures of the specification
  function automatic int self_check(ssm_random rng);
    int failures;
    longint r;
    longint state;
    longint lowest;
    longint highest;
    longint product[TOKENS];
    int decay[TOKENS];
    int in[TOKENS];
    int coef[TOKENS];
    int unsigned ties_down;
    int unsigned ties_up;
    int unsigned carries;

    failures = 0;
    ties_down = rounded_ties_down;
    ties_up = rounded_ties_up;
    carries = rounded_carries;

    // Compare rounding with the double path
    for (int i = 0; i < 4000; i++) begin
      r = longint'(rng.range(-32768, 32767));
      if (i % 4 == 1)
        r = r * longint'(rng.range(1, 1 << 19));
      if (i % 4 == 2)
        r = (r << 14) + longint'(rng.range(-3, 3));
      if (to_bf16(r) != to_bf16_by_real(r)) begin
        $display("MODEL rounding differs for %0d: %h against %h", r, to_bf16(r), to_bf16_by_real(r));
        failures++;
      end
    end

    // Known words
    if (to_bf16(16) != 16'h3F80) failures++;
    if (to_bf16(-16) != 16'hBF80) failures++;
    if (to_bf16(1) != 16'h3D80) failures++;
    if (to_bf16(16 * 257) != 16'h4380) failures++;
    if (to_bf16(16 * 259) != 16'h4382) failures++;
    if (to_bf16(16 * 511) != 16'h4400) failures++;
    if (to_bf16(-16 * 2047) != 16'hC500) failures++;

    // State bound at full scale
    for (int sign = 0; sign < 2; sign++) begin
      state = 0;
      lowest = 0;
      highest = 0;
      for (int t = 0; t < TOKENS; t++) begin
        decay[t] = 1020;
        in[t] = sign ? 2047 : -2048;
        coef[t] = 1;
      end
      for (int n = 0; n < 2000; n++) begin
        lane_chunk(state, decay, in, coef, product);
        for (int t = 0; t < TOKENS; t++) begin
          if (product[t] < lowest) lowest = product[t];
          if (product[t] > highest) highest = product[t];
        end
      end
      if (sign == 0 && lowest != -8339776) begin
        $display("MODEL lowest state %0d", lowest);
        failures++;
      end
      if (sign == 1 && highest != 8335616) begin
        $display("MODEL highest state %0d", highest);
        failures++;
      end
    end

    rounded_ties_down = ties_down;
    rounded_ties_up = ties_up;
    rounded_carries = carries;
    return failures;
  endfunction

endpackage
