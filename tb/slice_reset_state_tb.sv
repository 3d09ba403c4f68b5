// Outputs of the slice partition after its reset, from an unknown or random start state
module slice_reset_state_tb import attnpool_pkg::*; import reset_check_pkg::*; ();

  // The slice's reset is the core reset, which reaches it synchronized and at least as long as at the pins.
  localparam int CORE_RESET_CYCLES = 16;

  // ports, every input idle and known
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic bc_start = 1'b0;
  logic [31:0] cfg_scale = '0;
  logic [3:0] cfg_mask = '0;
  logic bc_key_valid = 1'b0;
  logic [1:0] bc_key_chunk = '0;
  logic [127:0] bc_key_data = '0;
  logic [1:0] bc_key_bag = '0;
  logic bc_key_first = 1'b0;
  logic bc_key_last = 1'b0;
  logic bc_val_valid = 1'b0;
  logic [1:0] bc_val_chunk = '0;
  logic [127:0] bc_val_data = '0;
  logic q_valid = 1'b0;
  logic q_half = 1'b0;
  logic [255:0] q_data = '0;
  logic r_read = 1'b0;
  logic r_valid;
  logic [63:0] r_data;
  logic [3:0] st_results;
  logic st_nan;

  attnpool_slice dut (
    .clk,
    .rst_n,
    .scan_en,
    .scan_in,
    .scan_out,
    .bc_start,
    .cfg_scale,
    .cfg_mask,
    .bc_key_valid,
    .bc_key_chunk,
    .bc_key_data,
    .bc_key_bag,
    .bc_key_first,
    .bc_key_last,
    .bc_val_valid,
    .bc_val_chunk,
    .bc_val_data,
    .q_valid,
    .q_half,
    .q_data,
    .r_read,
    .r_valid,
    .r_data,
    .st_results,
    .st_nan
  );

  // run settings
  real clk_period_ns = 1.2987;
  int window_cycles = 200;

  output_tally tally = new;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.2987;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // rst_n is low from time zero at exactly the minimum number of clk edges. The design's assertions describe
  // operation after reset, so they are off until rst_n rises.
  bit released = 1'b0;
  int core_cycle = 0;

  initial begin
    $assertoff(0, dut);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    released = 1'b1;
    $asserton(0, dut);
  end

  always @(posedge clk) if (released) core_cycle <= core_cycle + 1;

  //--------------------------------------------------------------------------------------------------------------
  // outputs, sampled between edges

  bit checking = 1'b1;

  // A netlist carries the last flop of each scan chain on scan_out, which the RTL ties low.
  bit scan_chains = 1'b0;

  initial begin
    scan_chains = $test$plusargs("scan_chains");
    tally.add("r_valid", CONTROL, "low");
    tally.add("st_results", CONTROL, "zero");
    tally.add("st_nan", CONTROL, "low");
    tally.add("r_data", DATA, "known with r_valid");
    tally.add("scan_out", DATA, scan_chains ? "last flop of each chain" : "tied low in the RTL");
  end

  always @(negedge clk) begin
    string when;
    if (checking && released && core_cycle > 0) begin
      when = $sformatf("at clk cycle %0d after the reset", core_cycle);
      tally.sample("r_valid", $isunknown(r_valid), when);
      tally.sample("st_results", $isunknown(st_results), when);
      tally.sample("st_nan", $isunknown(st_nan), when);
      tally.sample("r_data", $isunknown(r_data), when, r_valid !== 1'b0);
      tally.sample("scan_out", $isunknown(scan_out), when);
      tally.expect_value("r_valid", r_valid === 1'b0, when, "low");
      tally.expect_value("st_results", st_results === 4'd0, when, "zero");
      tally.expect_value("st_nan", st_nan === 1'b0, when, "low");
      if (!scan_chains) tally.expect_value("scan_out", scan_out === '0, when, "low");
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // run

  initial begin
    int failing;
    if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 200;

    wait (released);
    while (core_cycle < window_cycles) @(posedge clk);
    @(posedge clk);
    checking = 1'b0;

    failing = tally.report($sformatf("attnpool_slice after reset: %0d cycles", core_cycle));
    if (failing == 0) begin
      $display("RESET STATE PASS");
    end else begin
      $display("RESET STATE FAIL: %0d outputs", failing);
    end
    $finish;
  end

endmodule
