// Single-port 64 x 256 memory wrapper
module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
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

  fakeram7_64x256 u_macro (
    .clk    (memory_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
