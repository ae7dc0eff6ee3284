// Token feeder

module token_feeder
  import ssm_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // Token stream
  input  logic                              tok_valid,
  input  logic [TOK_W-1:0]                  tok_data,
  output logic                              tok_ready,

  // Block settings
  input  logic                              enable_next,
  input  logic [6:0]                        block_len,
  input  logic [CHANNEL_W-1:0]              start_channel,
  input  logic                              clear_pending,
  output logic                              block_start,

  // Bank hand-over from the sequencer
  input  logic [1:0]                        bank_free_next,

  // Bank write stage
  output logic                              write_valid,
  output logic                              write_pass,
  output logic                              write_last,
  output logic [CHUNK_ADDR_W-1:0]           write_beat,
  output logic [TOK_W-1:0]                  write_data,

  // Decay range check, one cycle behind the bank write stage
  output logic                              decay_high,

  // Pass descriptors, one for each bank
  output logic [1:0][CHUNK_ADDR_W-1:0]      pass_last_beat,
  output logic [1:0][CHANNEL_W-1:0]         pass_channel,
  output logic                              pass_clear
);

  logic                    ready_q;
  logic                    fill_pass;
  logic [CHUNK_ADDR_W-1:0] fill_beat;
  logic                    accept;
  logic                    pass_start;
  logic                    beat_last;
  logic                    next_pass;
  logic                    next_start;
  logic                    ready_next;

  // Accept a beat
  assign tok_ready = ready_q & reset_n;
  assign accept = tok_valid & tok_ready;

  // Position in the block. The current block's length stays in bank A's
  // descriptor for both passes, and beat 0 is never the last.
  assign pass_start = fill_beat == '0;
  assign beat_last = fill_beat == pass_last_beat[0];
  assign block_start = accept & pass_start & ~fill_pass;

  // Find the beat expected after this edge
  assign next_pass = fill_pass ^ (accept & beat_last);
  assign next_start = accept ? beat_last : pass_start;

  // Decide one cycle ahead. A pass may start in a bank whose last read is
  // issued by the edge that accepts its beat 0, and a block needs enable as
  // this edge leaves it, since a write at this edge also sets the settings
  // that a block starting at the next edge samples.
  assign ready_next = ~next_start | (bank_free_next[next_pass] & (next_pass | enable_next));

  // Control state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      write_valid <= 1'b0;
      fill_pass <= 1'b0;
      fill_beat <= '0;
      pass_last_beat <= '1;
      pass_clear <= 1'b0;
    end else begin
      ready_q <= ready_next;
      write_valid <= accept;
      if (accept) begin
        fill_pass <= next_pass;
        fill_beat <= beat_last ? '0 : fill_beat + 1'b1;
      end
      if (block_start) begin
        pass_last_beat[0] <= CHUNK_ADDR_W'(block_len - 7'd1);
        pass_clear <= clear_pending;
      end
      if (accept & pass_start & fill_pass) begin
        pass_last_beat[1] <= pass_last_beat[0];
      end
    end
  end

  // Block channel for each bank
  always_ff @(posedge clk) begin
    if (block_start) begin
      pass_channel[0] <= start_channel;
    end
    if (accept & pass_start & fill_pass) begin
      pass_channel[1] <= pass_channel[0];
    end
  end

  // Register the beat under the pins
  always_ff @(posedge clk) begin
    write_pass <= fill_pass;
    write_beat <= fill_beat;
    write_last <= beat_last;
    write_data <= tok_data;
  end

  // Find a decay above the specified range in the registered beat
  localparam int DECAY_LIMIT = 1020;
  localparam int FIELDS = TOK_W / TOKEN_W;

  logic [FIELDS-1:0] field_high;

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      field_high[field] = write_data[field*TOKEN_W +: DECAY_W] > DECAY_W'(DECAY_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    decay_high <= write_valid & (|field_high);
  end

endmodule
