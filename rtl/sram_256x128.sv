// History memory wrapper around the kit's 256 x 128 macro
module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic memory_clk;

  // The macro's clock pin draws its full power on every edge, selected or not, so the clock only runs
  // in cycles that access the memory. The output then holds between accesses instead of going unknown.
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(1'b0),
    .gated_clk  (memory_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (memory_clk),
    .ce_in   (ce)
  );

endmodule
