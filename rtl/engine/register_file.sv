// Register file

module register_file
  import ssm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // Crossing from the configuration clock
  input  logic                    request,
  input  logic                    access_write,
  input  logic [REG_ADDR_W-1:0]   access_addr,
  input  logic [REG_DATA_W-1:0]   access_wdata,
  output logic                    ack_level,
  output logic [REG_DATA_W-1:0]   read_hold,

  // Block events
  input  logic                    block_start,
  input  logic                    block_done,
  input  logic                    decay_high,

  // Block settings, enable as this edge leaves it
  output logic                    enable_next,
  output logic [6:0]              block_len,
  output logic [CHANNEL_W-1:0]    start_channel,
  output logic                    clear_pending
);

  // Synchronize the request
  logic request_seen;

  sync_bit u_request_sync (
    .clk     (clk),
    .rst_n   (reset_n),
    .data_in (request),
    .data_out(request_seen)
  );

  // Perform each access once, on the rising request
  logic access;
  logic write;

  assign access = request_seen & ~ack_level;
  assign write = access & access_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= request_seen;
    end
  end

  // Check write values against their ranges
  logic block_len_ok;
  logic chan_base_ok;
  logic chan_count_ok;

  assign block_len_ok = (access_wdata >= REG_DATA_W'(MIN_CHUNKS)) & (access_wdata <= REG_DATA_W'(MAX_CHUNKS));
  assign chan_base_ok = access_wdata < REG_DATA_W'(CHANNELS);
  assign chan_count_ok = (access_wdata != '0) & (access_wdata <= REG_DATA_W'(CHANNELS));

  // Registers
  logic                 enable;
  logic [CHANNEL_W-1:0] chan_base;
  logic [CHANNEL_W:0]   chan_count;
  logic                 config_error;
  logic                 decay_error;
  logic [15:0]          blocks;
  logic [3:0]           blocks_open;
  logic                 idle;
  logic                 reload;
  logic                 rotation_write;

  assign rotation_write = write & (((access_addr == ADDR_CHAN_BASE) & chan_base_ok) | ((access_addr == ADDR_CHAN_COUNT) & chan_count_ok));

  // The token feeder decides tok_ready one cycle ahead, so it takes enable as
  // a write at this edge leaves it. Every field of one write then reaches
  // the same first block: a block that starts at the next edge sees the
  // write whole.
  assign enable_next = (write & (access_addr == ADDR_CONTROL)) ? access_wdata[0] : enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b1;
      clear_pending <= 1'b0;
      block_len <= 7'(MAX_CHUNKS);
      chan_base <= '0;
      chan_count <= (CHANNEL_W+1)'(CHANNELS);
      config_error <= 1'b0;
      reload <= 1'b1;
    end else begin
      if (block_start) begin
        clear_pending <= 1'b0;
        reload <= 1'b0;
      end
      if (rotation_write) begin
        reload <= 1'b1;
      end
      if (write) begin
        case (access_addr)
          ADDR_CONTROL: begin
            enable <= access_wdata[0];
            if (access_wdata[1]) begin
              clear_pending <= 1'b1;
            end
          end
          ADDR_BLOCK_LEN: begin
            if (block_len_ok) begin
              block_len <= access_wdata[6:0];
            end else begin
              config_error <= 1'b1;
            end
          end
          ADDR_CHAN_BASE: begin
            if (chan_base_ok) begin
              chan_base <= access_wdata[CHANNEL_W-1:0];
            end else begin
              config_error <= 1'b1;
            end
          end
          ADDR_CHAN_COUNT: begin
            if (chan_count_ok) begin
              chan_count <= access_wdata[CHANNEL_W:0];
            end else begin
              config_error <= 1'b1;
            end
          end
          ADDR_STATUS: begin
            if (access_wdata[1]) begin
              config_error <= 1'b0;
            end
          end
          default: begin
            config_error <= 1'b1;
          end
        endcase
      end
    end
  end

  // Hold a decay range error until a write to STATUS clears it. A beat that
  // sets it in the cycle of the clearing write wins, so no error is lost.
  logic decay_clear;

  assign decay_clear = write & (access_addr == ADDR_STATUS) & access_wdata[2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decay_error <= 1'b0;
    end else if (decay_high) begin
      decay_error <= 1'b1;
    end else if (decay_clear) begin
      decay_error <= 1'b0;
    end
  end

  // Count blocks in flight and completed
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blocks <= '0;
      blocks_open <= '0;
    end else begin
      blocks <= blocks + 16'(block_done);
      blocks_open <= blocks_open + 4'(block_start) - 4'(block_done);
    end
  end

  assign idle = blocks_open == '0;

  // Rotate the channel. The last channel is registered, because a write
  // of CHAN_BASE or CHAN_COUNT reloads before it is needed.
  logic [CHANNEL_W-1:0] last_channel;
  logic [CHANNEL_W-1:0] previous_channel;

  always_ff @(posedge clk) begin
    last_channel <= chan_base + CHANNEL_W'(chan_count) - 1'b1;
    if (block_start) begin
      previous_channel <= start_channel;
    end
  end

  always_comb begin
    if (reload | (previous_channel == last_channel)) begin
      start_channel = chan_base;
    end else begin
      start_channel = previous_channel + 1'b1;
    end
  end

  // Read
  logic [REG_DATA_W-1:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_CONTROL: read_value = REG_DATA_W'(enable);
      ADDR_BLOCK_LEN: read_value = REG_DATA_W'(block_len);
      ADDR_CHAN_BASE: read_value = REG_DATA_W'(chan_base);
      ADDR_CHAN_COUNT: read_value = REG_DATA_W'(chan_count);
      ADDR_STATUS: read_value = REG_DATA_W'({decay_error, config_error, idle});
      ADDR_BLOCKS: read_value = blocks;
      default: read_value = '0;
    endcase
  end

  // Hold read data for the configuration side, zero for a write
  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= access_write ? '0 : read_value;
    end
  end

endmodule
