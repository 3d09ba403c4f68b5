// Outputs of the top after both resets at their minimum length, from an unknown or random start state
module reset_state_tb import attnpool_pkg::*; import reset_check_pkg::*; ();

  localparam real HCLK_PERIOD_NS = 2.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int READY_CYCLES = 128;

  // ports, every input idle and known
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic [255:0] hist_tdata = '0;
  logic [1:0] hist_tuser = '0;
  logic hist_tlast = 1'b0;
  logic hist_tvalid = 1'b0;
  logic hist_tready;
  logic [255:0] cand_tdata = '0;
  logic cand_tlast = 1'b0;
  logic cand_tvalid = 1'b0;
  logic cand_tready;
  logic [255:0] res_tdata;
  logic [3:0] res_tuser;
  logic res_tlast;
  logic res_tvalid;
  logic res_tready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [11:0] ahb_haddr = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hresetn = 1'b0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  attnpool dut (
    .clk,
    .rst_n,
    .hclk,
    .hist_tdata,
    .hist_tuser,
    .hist_tlast,
    .hist_tvalid,
    .hist_tready,
    .cand_tdata,
    .cand_tlast,
    .cand_tvalid,
    .cand_tready,
    .res_tdata,
    .res_tuser,
    .res_tlast,
    .res_tvalid,
    .res_tready,
    .ahb_hsel,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize,
    .ahb_haddr,
    .ahb_hwdata,
    .ahb_hready,
    .ahb_hresetn,
    .ahb_hrdata,
    .ahb_hreadyout,
    .ahb_hresp,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // run settings
  real clk_period_ns = 1.2987;
  int window_cycles = 200;

  output_tally tally = new;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.2987;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // rst_n starts high and falls before the first clk edge, because in simulation the asynchronous reset acts
  // only on its falling edge, and a start value of 0 or x would give none in a two-state design. rst_n is low
  // at exactly the minimum number of clk edges, and ahb_hresetn is sampled low at exactly the minimum number
  // of hclk edges unless a longer fabric reset is asked for.
  bit core_reset_seen = 1'b0;
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;
  int core_cycle = 0;
  int hclk_cycle = 0;

  // The design's assertions describe operation after reset. From a random start the slices would check their
  // start state before the pipelined reset reaches them, so assertions are off until rst_n rises.
  initial begin
    $assertoff(0, dut);
    #(clk_period_ns * 0.1);
    rst_n = 1'b0;
    @(posedge clk);
    core_reset_seen = 1'b1;
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    core_released = 1'b1;
    $asserton(0, dut);
  end

  initial begin
    int fabric_reset_cycles;
    if (!$value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles)) fabric_reset_cycles = FABRIC_RESET_CYCLES;
    repeat (fabric_reset_cycles) @(posedge hclk);
    #(HCLK_PERIOD_NS / 4.0);
    ahb_hresetn = 1'b1;
    fabric_released = 1'b1;
  end

  always @(posedge clk) if (core_released) core_cycle <= core_cycle + 1;

  always @(posedge hclk) if (fabric_released) hclk_cycle <= hclk_cycle + 1;

  //--------------------------------------------------------------------------------------------------------------
  // core-clock outputs, sampled between edges

  bit hist_ready_seen = 1'b0;
  bit cand_ready_seen = 1'b0;
  bit checking = 1'b1;

  // A netlist carries the last flop of each scan chain on scan_out, which the RTL ties low.
  bit scan_chains = 1'b0;

  initial begin
    scan_chains = $test$plusargs("scan_chains");
    tally.add("hist_tready", CONTROL, "low in reset, rises within 128 cycles, stays high");
    tally.add("cand_tready", CONTROL, "low in reset, rises within 128 cycles, stays high");
    tally.add("res_tvalid", CONTROL, "low");
    tally.add("res_tlast", CONTROL, "known");
    tally.add("res_tuser", CONTROL, "known");
    tally.add("res_tdata", DATA, "known with res_tvalid");
    tally.add("ahb_hreadyout", CONTROL, "high");
    tally.add("ahb_hresp", CONTROL, "low (OKAY)");
    tally.add("ahb_hrdata", DATA, "register value in a read data phase");
    tally.add("scan_out", DATA, scan_chains ? "last flop of each chain" : "tied low in the RTL");
  end

  // The three stream handshakes come from registers that the reset clears at its first clk edge.
  always @(negedge clk) begin
    string when;
    if (checking && core_reset_seen && !core_released) begin
      when = "during the core reset";
      tally.sample("hist_tready", $isunknown(hist_tready), when);
      tally.sample("cand_tready", $isunknown(cand_tready), when);
      tally.sample("res_tvalid", $isunknown(res_tvalid), when);
      tally.expect_value("hist_tready", hist_tready === 1'b0, when, "low");
      tally.expect_value("cand_tready", cand_tready === 1'b0, when, "low");
      tally.expect_value("res_tvalid", res_tvalid === 1'b0, when, "low");
    end
  end

  always @(negedge clk) begin
    string when;
    if (checking && core_released && core_cycle > 0) begin
      when = $sformatf("at clk cycle %0d after the core reset", core_cycle);
      tally.sample("hist_tready", $isunknown(hist_tready), when);
      tally.sample("cand_tready", $isunknown(cand_tready), when);
      tally.sample("res_tvalid", $isunknown(res_tvalid), when);
      tally.sample("res_tlast", $isunknown(res_tlast), when);
      tally.sample("res_tuser", $isunknown(res_tuser), when);
      tally.sample("res_tdata", $isunknown(res_tdata), when, res_tvalid !== 1'b0);
      tally.sample("scan_out", $isunknown(scan_out), when);

      // ready flag after the release
      tally.expect_value("hist_tready", !(hist_ready_seen && hist_tready !== 1'b1), when, "high after rising");
      tally.expect_value("cand_tready", !(cand_ready_seen && cand_tready !== 1'b1), when, "high after rising");
      if (hist_tready === 1'b1 && !hist_ready_seen) begin
        hist_ready_seen = 1'b1;
        $display("hist_tready rises %s", when);
      end
      if (cand_tready === 1'b1 && !cand_ready_seen) begin
        cand_ready_seen = 1'b1;
        $display("cand_tready rises %s", when);
      end
      tally.expect_value("hist_tready", hist_ready_seen || core_cycle < READY_CYCLES, when, "high");
      tally.expect_value("cand_tready", cand_ready_seen || core_cycle < READY_CYCLES, when, "high");

      tally.expect_value("res_tvalid", res_tvalid === 1'b0, when, "low");
      if (!scan_chains) tally.expect_value("scan_out", scan_out === '0, when, "low");
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // fabric-clock outputs

  bit read_data_phase = 1'b0;
  logic [31:0] read_expected;
  string read_name;

  always @(negedge hclk) begin
    string when;
    if (checking && fabric_released && hclk_cycle > 0) begin
      when = $sformatf("at hclk cycle %0d after the fabric reset", hclk_cycle);
      tally.sample("ahb_hreadyout", $isunknown(ahb_hreadyout), when);
      tally.sample("ahb_hresp", $isunknown(ahb_hresp), when);
      tally.expect_value("ahb_hreadyout", ahb_hreadyout === 1'b1, when, "high");
      tally.expect_value("ahb_hresp", ahb_hresp === 1'b0, when, "low");
      if (read_data_phase) begin
        when = $sformatf("in the read of %s %s", read_name, when);
        tally.sample("ahb_hrdata", $isunknown(ahb_hrdata), when, 1'b1);
        tally.expect_value("ahb_hrdata", ahb_hrdata === read_expected, when, $sformatf("0x%08h", read_expected));
      end else begin
        tally.sample("ahb_hrdata", $isunknown(ahb_hrdata), when);
      end
    end
  end

  // one single read: address phase, then the data phase sampled by the checker above
  task automatic read_register(string name, logic [11:0] address, logic [31:0] expected);
    @(posedge hclk);
    #(HCLK_PERIOD_NS / 4.0);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge hclk);
    #(HCLK_PERIOD_NS / 4.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    read_name = name;
    read_expected = expected;
    read_data_phase = 1'b1;
    @(posedge hclk);
    #(HCLK_PERIOD_NS / 4.0);
    read_data_phase = 1'b0;
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // run

  initial begin
    int failing;
    if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 200;
    if (window_cycles < READY_CYCLES) $fatal(1, "the window must cover the %0d cycles to the ready flag", READY_CYCLES);

    wait (core_released);
    while (core_cycle < window_cycles) @(posedge clk);

    // reset values; STATUS shows the ready flag alone
    read_register("ID", 12'h000, ID_VALUE);
    read_register("SCORE_SCALE", 12'h004, SCORE_SCALE_DEFAULT);
    read_register("BAG_MASK", 12'h008, 32'(BAG_MASK_DEFAULT));
    read_register("STATUS", 12'h00C, 32'h0000_0020);
    read_register("ERROR", 12'h010, 32'h0);
    read_register("DONE_COUNT", 12'h014, 32'h0);
    @(posedge clk);
    checking = 1'b0;

    failing = tally.report($sformatf("attnpool after reset: %0d core cycles, %0d fabric cycles", core_cycle,
                                     hclk_cycle));
    if (failing == 0) begin
      $display("RESET STATE PASS");
    end else begin
      $display("RESET STATE FAIL: %0d outputs", failing);
    end
    $finish;
  end

endmodule
