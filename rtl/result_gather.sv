// Result read-out and output stream
//
// Candidates are read in the order their sweeps started, slice 0 up to the group's last slice. Once a
// slice reports the candidate's slot finished, its 16 words are read one at a time over r_read, and the
// four 64-bit beats of each word, registered on arrival beside each slice, are assembled in one register.
// The output stage, a module of its own at the result pins, takes each word from there.
module result_gather import attnpool_pkg::*; (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            stream_enable,

  input  logic            record_valid,
  input  logic [1:0]      record_size,

  output logic [3:0]      r_read,
  input  logic [3:0]      r_valid,
  input  logic [3:0][63:0] r_data,
  input  logic [3:0][3:0] st_results,
  output logic [3:0]      slot_free,

  output logic [255:0]    res_tdata,
  output logic [3:0]      res_tuser,
  output logic            res_tlast,
  output logic            res_tvalid,
  input  logic            res_tready,

  output logic            candidate_done,
  output logic            output_pending
);

  localparam int RECORD_DEPTH = RESULT_SLOTS;
  localparam int POINTER_WIDTH = $clog2(RECORD_DEPTH);

  // sweep records
  logic [1:0]               record_store [RECORD_DEPTH];
  logic [POINTER_WIDTH-1:0] record_write;
  logic [POINTER_WIDTH-1:0] record_read;
  logic [POINTER_WIDTH:0]   records;
  logic                     record_take;

  // read-out
  logic [3:0][3:0] finished_slots;
  logic [3:0][3:0] read_slots;
  logic            candidate_active;
  logic [1:0]      candidate_slice;
  logic [1:0]      candidate_size;
  logic [3:0]      word;
  logic            read_wanted;
  logic            slot_finished;
  logic            read_send;
  logic            beat_valid;
  logic [63:0]     beat_data;
  logic [1:0]      beat;
  logic            word_done;

  // assembly register
  logic [3:0]       assembly_clock;
  logic [3:0][63:0] assembly;
  logic [3:0]       assembly_word;
  logic             assembly_full;

  // output stage
  logic         word_taken;
  logic         output_busy;

  // sweep records, oldest first
  assign record_take = records != '0 && !candidate_active;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      record_store[record_write] <= record_size;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      records <= '0;
    end else begin
      if (record_valid) begin
        record_write <= record_write + 1'b1;
      end
      if (record_take) begin
        record_read <= record_read + 1'b1;
      end
      records <= records + (POINTER_WIDTH + 1)'(record_valid) - (POINTER_WIDTH + 1)'(record_take);
    end
  end

  // finished slots seen on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_slots <= '0;
    end else begin
      finished_slots <= st_results;
    end
  end

  assign slot_finished = finished_slots[candidate_slice] != read_slots[candidate_slice];
  assign read_send = candidate_active && read_wanted && slot_finished && (!assembly_full || word_taken);

  // beats of the word being read
  always_comb begin
    beat_data = '0;
    for (int k = 0; k < 4; k++) begin
      beat_data = beat_data | ({64{r_valid[k]}} & r_data[k]);
    end
  end

  assign beat_valid = r_valid != 4'd0;
  assign word_done = beat_valid && beat == 2'd3;

  // candidate sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_active <= 1'b0;
      candidate_slice <= 2'd0;
      candidate_size <= 2'd0;
      word <= 4'd0;
      read_wanted <= 1'b0;
      beat <= 2'd0;
      r_read <= 4'd0;
      slot_free <= 4'd0;
      read_slots <= '0;
    end else begin
      r_read <= 4'd0;
      slot_free <= 4'd0;
      if (record_take) begin
        candidate_active <= 1'b1;
        candidate_slice <= 2'd0;
        candidate_size <= record_store[record_read];
        word <= 4'd0;
        read_wanted <= 1'b1;
      end
      if (read_send) begin
        r_read[candidate_slice] <= 1'b1;
        read_wanted <= 1'b0;
      end
      if (beat_valid) begin
        beat <= beat + 2'd1;
      end

      // The next word is asked for only once the fourth beat of this one is in.
      if (word_done) begin
        word <= word + 4'd1;
        if (word != 4'd15) begin
          read_wanted <= 1'b1;
        end else begin
          slot_free[candidate_slice] <= 1'b1;
          read_slots[candidate_slice] <= read_slots[candidate_slice] + 4'd1;
          if (candidate_slice != candidate_size) begin
            candidate_slice <= candidate_slice + 2'd1;
            read_wanted <= 1'b1;
          end else begin
            candidate_active <= 1'b0;
          end
        end
      end
    end
  end

  // assembly register
  for (genvar i = 0; i < 4; i++) begin : g_assembly
    clock_gate u_assembly_gate (
      .clk         (clk),
      .enable      (beat_valid && beat == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (assembly_clock[i])
    );

    logic [63:0] assembly_beat;

    always_ff @(posedge assembly_clock[i]) begin
      assembly_beat <= beat_data;
    end

    assign assembly[i] = assembly_beat;
  end

  always_ff @(posedge clk) begin
    if (read_send) begin
      assembly_word <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
    end else if (word_done) begin
      assembly_full <= 1'b1;
    end else if (word_taken) begin
      assembly_full <= 1'b0;
    end
  end

  // output stage
  result_output u_result_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stream_enable  (stream_enable),
    .word_valid     (assembly_full),
    .word           ({assembly_word == 4'd15, assembly_word, assembly}),
    .word_taken     (word_taken),
    .res_tdata      (res_tdata),
    .res_tuser      (res_tuser),
    .res_tlast      (res_tlast),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .candidate_done (candidate_done),
    .busy           (output_busy)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_pending <= 1'b0;
    end else begin
      output_pending <= candidate_active || records != '0 || assembly_full || output_busy;
    end
  end

endmodule
