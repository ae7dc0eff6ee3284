// Register port, configuration side

module register_port
  import ssm_pkg::*;
(
  input  logic                    cfg_clk,
  input  logic                    cfg_reset_n,
  input  logic                    compute_reset_n,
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

  // The compute reset comes in twice. compute_reset_n falls at once with
  // rst_n and only gates cfg_ack, so that no access is acknowledged while the
  // registers are in reset. compute_reset_seen_n is the output of a plain
  // two-flop synchronizer, and it alone steers the handshake, so every
  // decision below reads levels that change just after a cfg_clk edge.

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
  // seen, and done holds cfg_ack until cfg_req falls. A compute reset clears
  // done once it is seen, whatever the master saw of cfg_ack, so a request
  // that cfg_req still holds then is raised again and carried out after the
  // reset on the reset values. A master that saw cfg_ack high has dropped
  // cfg_req by then, so its access is not repeated.
  logic raise;
  logic done;

  assign raise = ~request & cfg_req & ~done & ~ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      request <= 1'b0;
      done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (raise) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
      if (!compute_reset_seen_n) begin
        done <= 1'b0;
      end else if (request & ack_seen) begin
        done <= 1'b1;
        cfg_rdata <= read_hold;
      end else if (~cfg_req) begin
        done <= 1'b0;
      end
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

  // Either reset drops cfg_ack at once
  assign cfg_ack = done & cfg_reset_n & compute_reset_n;

endmodule
