// SRAM models for scan simulation

// A memory's read data is unknown after scan shift, and a tester masks the
// registers that capture it. These models start from zero and keep their
// last read data instead, so that the capture check can demand known bits
// from every register.
module scan_sram #(
  parameter int WORDS = 64,
  parameter int BITS = 256
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic [BITS-1:0]          wd_in,
  output logic [BITS-1:0]          rd_out
);

  logic [BITS-1:0] mem [0:WORDS-1];

  initial begin
    for (int word = 0; word < WORDS; word++) begin
      mem[word] = '0;
    end
    rd_out = '0;
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  scan_sram #(.WORDS(64), .BITS(256)) u_sram (.*);

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  scan_sram #(.WORDS(256), .BITS(128)) u_sram (.*);

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  scan_sram #(.WORDS(256), .BITS(64)) u_sram (.*);

endmodule
