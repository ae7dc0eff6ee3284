// Single-port SRAM wrapper, fakeram_256x64

module sram_256x64 (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             read_en,
  input  logic             write_en,
  input  logic [7:0]       addr,
  input  logic [63:0]      write_data,
  output logic [63:0]      read_data
);

  logic chip_enable;

  assign chip_enable = read_en | write_en;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_en),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // One access per cycle on a single port. Once the compute reset has been
  // released, an unknown enable fails too: the macro would take it as an
  // access that can corrupt a word. reset_n serves these checks alone.
  always_ff @(posedge clk) begin
    assert (!(read_en === 1'b1 && write_en === 1'b1))
      else $error("sram_256x64: read and write in one cycle");
    if (reset_n === 1'b1) begin
      assert (!$isunknown({read_en, write_en}))
        else $error("sram_256x64: enable unknown after reset");
    end
  end

endmodule
