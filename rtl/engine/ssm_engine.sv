// Selective-scan engine

module ssm_engine
  import ssm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_clk,
  input  logic                     cfg_rst_n,

  // Token stream
  input  logic                     tok_valid,
  output logic                     tok_ready,
  input  logic [TOK_W-1:0]         tok_data,

  // Result stream
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [RES_W-1:0]         res_data,

  // Register port
  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [REG_ADDR_W-1:0]    cfg_addr,
  input  logic [REG_DATA_W-1:0]    cfg_wdata,
  output logic                     cfg_ack,
  output logic [REG_DATA_W-1:0]    cfg_rdata,

  // Scan, stitched in layout
  input  logic                     scan_en,
  input  logic                     test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  assign scan_out = '0;

  // Check the result latency against its limit of 24 cycles from the buffer
  // read: read and spine registers, the tile, lane sum, partial store,
  // rounding, two return stages and the FIFO head
  localparam int RESULT_LATENCY = 2 + TILE_LATENCY + 3 + 2 + 2 + 2 + 1;

  initial begin
    assert (RESULT_LATENCY <= 24);
  end

  // Reset synchronizers
  logic reset_n;
  logic cfg_reset_n;
  logic cfg_compute_reset_n;
  logic cfg_compute_reset_seen_n;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_reset_n)
  );

  reset_sync u_cfg_compute_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_compute_reset_n)
  );

  // The register port also sees the compute reset through a plain two-flop
  // synchronizer, which changes only just after a cfg_clk edge, in assertion
  // as in release. It has no reset of its own, since it must go on following
  // rst_n through a configuration reset.
  sync_bit u_cfg_compute_reset_seen (
    .clk     (cfg_clk),
    .rst_n   (1'b1),
    .data_in (rst_n),
    .data_out(cfg_compute_reset_seen_n)
  );

  // Register port and registers
  logic                   request;
  logic                   access_write;
  logic [REG_ADDR_W-1:0]  access_addr;
  logic [REG_DATA_W-1:0]  access_wdata;
  logic                   ack_level;
  logic [REG_DATA_W-1:0]  read_hold;
  logic                   enable_next;
  logic [6:0]             block_len;
  logic [CHANNEL_W-1:0]   start_channel;
  logic                   clear_pending;
  logic                   block_start;
  logic                   block_done;
  logic                   decay_high;

  register_port u_register_port (
    .cfg_clk             (cfg_clk),
    .cfg_reset_n         (cfg_reset_n),
    .compute_reset_n     (cfg_compute_reset_n),
    .compute_reset_seen_n(cfg_compute_reset_seen_n),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .request             (request),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .ack_level           (ack_level),
    .read_hold           (read_hold)
  );

  register_file u_register_file (
    .clk          (clk),
    .reset_n      (reset_n),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .ack_level    (ack_level),
    .read_hold    (read_hold),
    .block_start  (block_start),
    .block_done   (block_done),
    .decay_high   (decay_high),
    .enable_next  (enable_next),
    .block_len    (block_len),
    .start_channel(start_channel),
    .clear_pending(clear_pending)
  );

  // Feeder
  logic                              write_valid;
  logic                              write_pass;
  logic                              write_last;
  logic [CHUNK_ADDR_W-1:0]           write_beat;
  logic [TOK_W-1:0]                  write_data;
  logic [1:0][CHUNK_ADDR_W-1:0]      pass_last_beat;
  logic [1:0][CHANNEL_W-1:0]         pass_channel;
  logic                              pass_clear;
  logic [1:0]                        bank_free_next;

  token_feeder u_token_feeder (
    .clk           (clk),
    .reset_n       (reset_n),
    .tok_valid     (tok_valid),
    .tok_data      (tok_data),
    .tok_ready     (tok_ready),
    .enable_next   (enable_next),
    .block_len     (block_len),
    .start_channel (start_channel),
    .clear_pending (clear_pending),
    .block_start   (block_start),
    .bank_free_next(bank_free_next),
    .write_valid   (write_valid),
    .write_pass    (write_pass),
    .write_last    (write_last),
    .write_beat    (write_beat),
    .write_data    (write_data),
    .decay_high    (decay_high),
    .pass_last_beat(pass_last_beat),
    .pass_channel  (pass_channel),
    .pass_clear    (pass_clear)
  );

  // Sequencer
  logic                              read_valid;
  logic                              read_pass;
  logic                              read_first;
  logic                              read_last;
  logic [CHUNK_ADDR_W-1:0]           read_beat;
  logic                              credit_return;
  logic                              carry_read_en;
  logic                              carry_write_en;
  logic [CHANNEL_W:0]                carry_addr;
  logic [LANES*STATE_W-1:0]          carry_read_data;
  logic                              carry_read_valid;
  logic [LANES*STATE_W-1:0]          tile_carry;
  logic                              chunk_valid;
  logic                              chunk_first;
  logic                              chunk_last;
  logic                              chunk_pass;
  logic                              product_valid;
  logic                              product_last;
  logic                              product_pass;

  scan_sequencer u_scan_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .write_valid     (write_valid),
    .write_pass      (write_pass),
    .write_last      (write_last),
    .pass_last_beat  (pass_last_beat),
    .pass_channel    (pass_channel),
    .pass_clear      (pass_clear),
    .bank_free_next  (bank_free_next),
    .read_valid      (read_valid),
    .read_pass       (read_pass),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_beat       (read_beat),
    .credit_return   (credit_return),
    .carry_read_en   (carry_read_en),
    .carry_write_en  (carry_write_en),
    .carry_addr      (carry_addr),
    .carry_read_valid(carry_read_valid),
    .tile_valid      (chunk_valid),
    .tile_last       (chunk_last),
    .tile_pass       (chunk_pass),
    .product_valid   (product_valid),
    .product_last    (product_last),
    .product_pass    (product_pass)
  );

  // Bank ports. The feeder and the reader never meet on one bank. Every
  // macro enable is held off while the compute reset is asserted, because
  // the flip-flops behind it are unknown until the reset has acted.
  logic [1:0]                        bank_write_en;
  logic [1:0]                        bank_read_en;
  logic [1:0][CHUNK_ADDR_W-1:0]      bank_addr;
  logic [3:0][2*CHUNK_W-1:0]         bank_a_data;
  logic [3:0][2*CHUNK_W-1:0]         bank_b_data;
  logic [3:0][15:0]                  bank_a_unused;
  logic [3:0][15:0]                  bank_b_unused;

  for (genvar p = 0; p < 2; p++) begin : g_bank
    assign bank_write_en[p] = reset_n & write_valid & (write_pass == 1'(p));
    assign bank_read_en[p] = reset_n & read_valid & (read_pass == 1'(p));
    assign bank_addr[p] = bank_write_en[p] ? write_beat : read_beat;
  end

  // Chunk buffers, bank A for pass 1 and bank B for pass 2
  sram_64x256 u_chunk_a0 (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_en   (bank_read_en[0]),
    .write_en  (bank_write_en[0]),
    .addr      (bank_addr[0]),
    .write_data({16'b0, write_data[239:0]}),
    .read_data ({bank_a_unused[0], bank_a_data[0]})
  );

  sram_64x256 u_chunk_a1 (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_en   (bank_read_en[0]),
    .write_en  (bank_write_en[0]),
    .addr      (bank_addr[0]),
    .write_data({16'b0, write_data[479:240]}),
    .read_data ({bank_a_unused[1], bank_a_data[1]})
  );

  sram_64x256 u_chunk_a2 (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_en   (bank_read_en[0]),
    .write_en  (bank_write_en[0]),
    .addr      (bank_addr[0]),
    .write_data({16'b0, write_data[719:480]}),
    .read_data ({bank_a_unused[2], bank_a_data[2]})
  );

  sram_64x256 u_chunk_a3 (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_en   (bank_read_en[0]),
    .write_en  (bank_write_en[0]),
    .addr      (bank_addr[0]),
    .write_data({16'b0, write_data[959:720]}),
    .read_data ({bank_a_unused[3], bank_a_data[3]})
  );

  sram_64x256 u_chunk_b0 (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_en   (bank_read_en[1]),
    .write_en  (bank_write_en[1]),
    .addr      (bank_addr[1]),
    .write_data({16'b0, write_data[239:0]}),
    .read_data ({bank_b_unused[0], bank_b_data[0]})
  );

  sram_64x256 u_chunk_b1 (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_en   (bank_read_en[1]),
    .write_en  (bank_write_en[1]),
    .addr      (bank_addr[1]),
    .write_data({16'b0, write_data[479:240]}),
    .read_data ({bank_b_unused[1], bank_b_data[1]})
  );

  sram_64x256 u_chunk_b2 (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_en   (bank_read_en[1]),
    .write_en  (bank_write_en[1]),
    .addr      (bank_addr[1]),
    .write_data({16'b0, write_data[719:480]}),
    .read_data ({bank_b_unused[2], bank_b_data[2]})
  );

  sram_64x256 u_chunk_b3 (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_en   (bank_read_en[1]),
    .write_en  (bank_write_en[1]),
    .addr      (bank_addr[1]),
    .write_data({16'b0, write_data[959:720]}),
    .read_data ({bank_b_unused[3], bank_b_data[3]})
  );

  // Carry states, written from the tiles' output registers
  logic carry_read_gated;
  logic carry_write_gated;

  assign carry_read_gated = reset_n & carry_read_en;
  assign carry_write_gated = reset_n & carry_write_en;

  sram_256x128 u_carry_lo (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_en   (carry_read_gated),
    .write_en  (carry_write_gated),
    .addr      (carry_addr),
    .write_data(tile_carry[127:0]),
    .read_data (carry_read_data[127:0])
  );

  sram_256x64 u_carry_hi (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_en   (carry_read_gated),
    .write_en  (carry_write_gated),
    .addr      (carry_addr),
    .write_data(tile_carry[191:128]),
    .read_data (carry_read_data[191:128])
  );

  // Chunk reader and spine
  logic [LANES-1:0][CHUNK_W-1:0]     chunk_data;
  logic [LANES-1:0][STATE_W-1:0]     carry_in;

  chunk_reader u_chunk_reader (
    .clk             (clk),
    .reset_n         (reset_n),
    .read_valid      (read_valid),
    .read_pass       (read_pass),
    .read_first      (read_first),
    .read_last       (read_last),
    .bank_a_data     (bank_a_data),
    .bank_b_data     (bank_b_data),
    .carry_read_valid(carry_read_valid),
    .carry_read_data (carry_read_data),
    .chunk_valid     (chunk_valid),
    .chunk_first     (chunk_first),
    .chunk_last      (chunk_last),
    .chunk_pass      (chunk_pass),
    .chunk_data      (chunk_data),
    .carry_in        (carry_in)
  );

  // Tiles, lane l in u_tile<l>
  logic [LANES-1:0]                  tile_carry_valid;
  logic [LANES-1:0]                  tile_prod_valid;
  logic [LANES-1:0][PROD_BUS_W-1:0]  tile_product;
  logic [LANES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Join the tiles' chains. Each compute chain enters chain k of a lower tile
  // and then chain k of the upper tile in the same column, and layout
  // continues it through the top's own flops. The cfg_clk chain takes no
  // tile, and the one pair left over follows the pair before it on the last
  // port. Joining them here keeps the tiles' pins the same in RTL and layout.
  for (genvar column = 0; column < LANES / 2; column++) begin : g_scan_column
    for (genvar index = 0; index < TILE_SCAN_CHAINS; index++) begin : g_scan_pair
      localparam int PAIR = column * TILE_SCAN_CHAINS + index;
      localparam int PORT = PAIR < SCAN_CFG_CHAIN ? PAIR : PAIR + 1;

      if (PORT < SCAN_CHAINS) begin : g_head
        assign tile_scan_in[2*column+1][index] = scan_in[PORT];
      end else begin : g_follow
        assign tile_scan_in[2*column+1][index] = tile_scan_out[2*column][index-1];
      end

      assign tile_scan_in[2*column][index] = tile_scan_out[2*column+1][index];
    end
  end

  ssm_tile u_tile0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .chunk_valid(chunk_valid),
    .chunk_first(chunk_first),
    .chunk_last (chunk_last),
    .chunk_data (chunk_data[0]),
    .carry_in   (carry_in[0]),
    .carry_out  (tile_carry[23:0]),
    .carry_valid(tile_carry_valid[0]),
    .prod_valid (tile_prod_valid[0]),
    .prod_data  (tile_product[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[0]),
    .scan_out   (tile_scan_out[0])
  );

  ssm_tile u_tile1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .chunk_valid(chunk_valid),
    .chunk_first(chunk_first),
    .chunk_last (chunk_last),
    .chunk_data (chunk_data[1]),
    .carry_in   (carry_in[1]),
    .carry_out  (tile_carry[47:24]),
    .carry_valid(tile_carry_valid[1]),
    .prod_valid (tile_prod_valid[1]),
    .prod_data  (tile_product[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[1]),
    .scan_out   (tile_scan_out[1])
  );

  ssm_tile u_tile2 (
    .clk        (clk),
    .rst_n      (reset_n),
    .chunk_valid(chunk_valid),
    .chunk_first(chunk_first),
    .chunk_last (chunk_last),
    .chunk_data (chunk_data[2]),
    .carry_in   (carry_in[2]),
    .carry_out  (tile_carry[71:48]),
    .carry_valid(tile_carry_valid[2]),
    .prod_valid (tile_prod_valid[2]),
    .prod_data  (tile_product[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[2]),
    .scan_out   (tile_scan_out[2])
  );

  ssm_tile u_tile3 (
    .clk        (clk),
    .rst_n      (reset_n),
    .chunk_valid(chunk_valid),
    .chunk_first(chunk_first),
    .chunk_last (chunk_last),
    .chunk_data (chunk_data[3]),
    .carry_in   (carry_in[3]),
    .carry_out  (tile_carry[95:72]),
    .carry_valid(tile_carry_valid[3]),
    .prod_valid (tile_prod_valid[3]),
    .prod_data  (tile_product[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[3]),
    .scan_out   (tile_scan_out[3])
  );

  ssm_tile u_tile4 (
    .clk        (clk),
    .rst_n      (reset_n),
    .chunk_valid(chunk_valid),
    .chunk_first(chunk_first),
    .chunk_last (chunk_last),
    .chunk_data (chunk_data[4]),
    .carry_in   (carry_in[4]),
    .carry_out  (tile_carry[119:96]),
    .carry_valid(tile_carry_valid[4]),
    .prod_valid (tile_prod_valid[4]),
    .prod_data  (tile_product[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[4]),
    .scan_out   (tile_scan_out[4])
  );

  ssm_tile u_tile5 (
    .clk        (clk),
    .rst_n      (reset_n),
    .chunk_valid(chunk_valid),
    .chunk_first(chunk_first),
    .chunk_last (chunk_last),
    .chunk_data (chunk_data[5]),
    .carry_in   (carry_in[5]),
    .carry_out  (tile_carry[143:120]),
    .carry_valid(tile_carry_valid[5]),
    .prod_valid (tile_prod_valid[5]),
    .prod_data  (tile_product[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[5]),
    .scan_out   (tile_scan_out[5])
  );

  ssm_tile u_tile6 (
    .clk        (clk),
    .rst_n      (reset_n),
    .chunk_valid(chunk_valid),
    .chunk_first(chunk_first),
    .chunk_last (chunk_last),
    .chunk_data (chunk_data[6]),
    .carry_in   (carry_in[6]),
    .carry_out  (tile_carry[167:144]),
    .carry_valid(tile_carry_valid[6]),
    .prod_valid (tile_prod_valid[6]),
    .prod_data  (tile_product[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[6]),
    .scan_out   (tile_scan_out[6])
  );

  ssm_tile u_tile7 (
    .clk        (clk),
    .rst_n      (reset_n),
    .chunk_valid(chunk_valid),
    .chunk_first(chunk_first),
    .chunk_last (chunk_last),
    .chunk_data (chunk_data[7]),
    .carry_in   (carry_in[7]),
    .carry_out  (tile_carry[191:168]),
    .carry_valid(tile_carry_valid[7]),
    .prod_valid (tile_prod_valid[7]),
    .prod_data  (tile_product[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[7]),
    .scan_out   (tile_scan_out[7])
  );

  // Tiles and sequencer agree on every pass, once a reset has acted
  assert property (@(posedge clk) disable iff (!reset_n) $past(reset_n) |-> tile_prod_valid == {LANES{product_valid}})
    else $error("ssm_engine: tile products out of step");

  assert property (@(posedge clk) disable iff (!reset_n) $past(reset_n) |-> tile_carry_valid == {LANES{carry_write_en}})
    else $error("ssm_engine: tile carry out of step");

  // Lane sum
  logic                                 sum_valid;
  logic                                 sum_last;
  logic                                 sum_pass;
  logic [CHUNK_LEN-1:0][LANE_SUM_W-1:0] sum;

  lane_sum u_lane_sum (
    .clk          (clk),
    .reset_n      (reset_n),
    .product_valid(product_valid),
    .product_last (product_last),
    .product_pass (product_pass),
    .prod_data    (tile_product),
    .sum_valid    (sum_valid),
    .sum_last     (sum_last),
    .sum_pass     (sum_pass),
    .sum          (sum)
  );

  // Partial store
  logic                                 partial_read_en;
  logic                                 partial_write_en;
  logic [CHUNK_ADDR_W-1:0]              partial_addr;
  logic [255:0]                         partial_write_data;
  logic [CHUNK_LEN*LANE_SUM_W-1:0]      partial_read_data;
  logic [255-CHUNK_LEN*LANE_SUM_W:0]    partial_unused;
  logic                                 total_valid;
  logic                                 total_last;
  logic [CHUNK_LEN-1:0][RESULT_W-1:0]   total;

  partial_store u_partial_store (
    .clk               (clk),
    .reset_n           (reset_n),
    .sum_valid         (sum_valid),
    .sum_last          (sum_last),
    .sum_pass          (sum_pass),
    .sum               (sum),
    .partial_read_en   (partial_read_en),
    .partial_write_en  (partial_write_en),
    .partial_addr      (partial_addr),
    .partial_write_data(partial_write_data),
    .partial_read_data (partial_read_data),
    .total_valid       (total_valid),
    .total_last        (total_last),
    .total             (total)
  );

  logic partial_read_gated;
  logic partial_write_gated;

  assign partial_read_gated = reset_n & partial_read_en;
  assign partial_write_gated = reset_n & partial_write_en;

  sram_64x256 u_partial (
    .clk       (clk),
    .reset_n   (reset_n),
    .read_en   (partial_read_gated),
    .write_en  (partial_write_gated),
    .addr      (partial_addr),
    .write_data(partial_write_data),
    .read_data ({partial_unused, partial_read_data})
  );

  // Rounding
  logic                 round_valid;
  logic                 round_last;
  logic [RES_W-1:0]     round_data;

  bf16_round u_bf16_round (
    .clk        (clk),
    .reset_n    (reset_n),
    .total_valid(total_valid),
    .total_last (total_last),
    .total      (total),
    .round_valid(round_valid),
    .round_last (round_last),
    .round_data (round_data)
  );

  // Result FIFO at the west edge
  result_fifo u_result_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .round_valid(round_valid),
    .round_last (round_last),
    .round_data (round_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .popped     (credit_return),
    .popped_last(block_done)
  );

endmodule
