// Result stream output stage
//
// A word moves from the gather's assembly register into the output register, or into the skid register
// beside it while the output register is held. res_tready reaches only the output register's clock gate and
// the two valid registers, and the stage sits at the result pins. A last beat that was taken is recognized
// one cycle later from the state it left behind.
module result_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stream_enable,

  input  logic         word_valid,
  input  logic [260:0] word,
  output logic         word_taken,

  output logic [255:0] res_tdata,
  output logic [3:0]   res_tuser,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,

  output logic         candidate_done,
  output logic         busy
);

  logic         push;
  logic         output_valid;
  logic         output_enable;
  logic         output_clock;
  logic [255:0] output_data;
  logic [4:0]   output_sideband;
  logic         skid_valid;
  logic         skid_clock;
  logic [260:0] skid_word;
  logic         watch_last;
  logic         watch_refill;
  logic         last_taken;

  // The gather's assembly register and this stage sit apart, so each side decides from its own registers and
  // one register of the other. word_valid stays high in the cycle after a push, and word_taken masks it there.
  assign push = word_valid && !skid_valid && !word_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_taken <= 1'b0;
    end else begin
      word_taken <= push;
    end
  end

  // output and skid registers
  assign output_enable = (push || skid_valid) && (!output_valid || res_tready);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_data <= skid_valid ? skid_word[255:0] : word[255:0];
  end

  // last and user are reset, so that they are never unknown at the port, even before the first word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_sideband <= '0;
    end else if (output_enable) begin
      output_sideband <= skid_valid ? skid_word[260:256] : word[260:256];
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word <= word;
  end

  // The synchronized reset clears both valid registers at the first clock edge of a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      output_valid <= stream_enable && (skid_valid || push || (output_valid && !res_tready));
      skid_valid <= stream_enable && (skid_valid || (push && output_valid)) && !res_tready;
    end
  end

  assign res_tvalid = output_valid;
  assign res_tlast = output_sideband[4];
  assign res_tuser = output_sideband[3:0];
  assign res_tdata = output_data;

  // A held output register with a word waiting keeps the skid register full, and one without stays valid,
  // so the next state shows whether the beat was taken and res_tready needs no register of its own here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_last <= 1'b0;
      watch_refill <= 1'b0;
    end else begin
      watch_last <= stream_enable && output_valid && res_tlast;
      watch_refill <= skid_valid || (word_valid && !word_taken);
    end
  end

  assign last_taken = watch_last && (watch_refill ? !skid_valid : !output_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_done <= 1'b0;
    end else begin
      candidate_done <= last_taken;
    end
  end

  assign busy = output_valid || skid_valid;

endmodule
