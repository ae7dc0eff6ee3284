// Register port, configuration side

module register_port
  import ssm_pkg::*;
(
  input  logic                    cfg_clk,
  input  logic                    cfg_reset_n,
  input  logic                    compute_reset_seen_n,

  // Port
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [REG_ADDR_W-1:0]   cfg_addr,
  input  logic [REG_DATA_W-1:0]   cfg_wdata,
  output logic                    cfg_ack,
  output logic [REG_DATA_W-1:0]   cfg_rdata,

  // Crossing to the compute clock
  output logic                    request,
  output logic                    access_write,
  output logic [REG_ADDR_W-1:0]   access_addr,
  output logic [REG_DATA_W-1:0]   access_wdata,
  input  logic                    ack_level,
  input  logic [REG_DATA_W-1:0]   read_hold
);

  // The compute reset reaches this side only as compute_reset_seen_n, the
  // output of a two-flop synchronizer on cfg_clk, so every decision below
  // reads levels that change just after a cfg_clk edge.

  // Synchronize the acknowledge, held low while the compute reset is seen.
  // It keeps following the compute side through a configuration reset, so a
  // request after that reset waits for an acknowledge that is still up.
  logic ack_seen;

  sync_bit u_ack_sync (
    .clk     (cfg_clk),
    .rst_n   (compute_reset_seen_n),
    .data_in (ack_level),
    .data_out(ack_seen)
  );

  // Handshake state. The request level falls as soon as the acknowledge is
  // seen, and done holds the acknowledge until cfg_req falls. cfg_ack comes
  // from the register ack_out, so the master samples at an edge the value
  // that ack_out held before that edge: an edge that finds ack_out high
  // shows the acknowledge, and ack_shown keeps that record until done falls.
  // While the compute reset is seen, ack_out is low, and done is cleared
  // unless the acknowledge has been shown, so an access whose acknowledge
  // was never shown is repeated after the reset on the reset values. One
  // that was shown is not repeated, and ack_out rises again after the reset
  // if cfg_req is still high.
  logic raise;
  logic done;
  logic done_next;
  logic ack_out;
  logic ack_shown;
  logic shown;

  assign raise = ~request & cfg_req & ~done & ~ack_seen;
  assign shown = ack_shown | ack_out;

  always_comb begin
    done_next = done;
    if (request & ack_seen) begin
      done_next = 1'b1;
    end else if (~cfg_req | (~compute_reset_seen_n & ~shown)) begin
      done_next = 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      request <= 1'b0;
      done <= 1'b0;
      ack_out <= 1'b0;
      ack_shown <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (raise) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
      if (request & ack_seen) begin
        cfg_rdata <= read_hold;
      end
      done <= done_next;
      ack_out <= done_next & compute_reset_seen_n;
      ack_shown <= done_next & shown;
    end
  end

  // Hold the access while the request is up
  always_ff @(posedge cfg_clk) begin
    if (raise) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // A configuration reset drops cfg_ack at once
  assign cfg_ack = ack_out & cfg_reset_n;

endmodule
