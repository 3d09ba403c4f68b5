// Copy of rtl/result_buffer.sv with finish_pointer, which drives st_results, left out of the reset
//
// Result slots between the normalizer and the read-out port.
// Each sweep takes the next of eight slots at its start tag, which keeps its
// bag mask. Slot s lives in memory s[0] at words {s[2:1], bag, chunk}, so the
// slot being written and the oldest finished slot usually sit in different
// memories. Slots finish in order, and each word leaves as four 64-bit beats,
// formed without a memory access for absent and NaN bags.
module result_buffer import attnpool_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [3:0]   start_mask,
  output logic [2:0]   start_slot,
  input  logic         word_write,
  input  logic [2:0]   word_slot,
  input  logic [1:0]   word_bag,
  input  logic [1:0]   word_chunk,
  input  logic         word_nan,
  input  logic [255:0] word_data,
  input  logic         read,
  output logic         read_valid,
  output logic [63:0]  read_data,
  output logic [3:0]   st_results
);

  localparam logic [255:0] NAN_WORD = {16{BF16_CANONICAL_NAN}};

  logic [3:0]              slot_mask [RESULT_SLOTS];
  logic [3:0]              slot_nan [RESULT_SLOTS];
  logic [RESULT_SLOTS-1:0] slot_done;

  logic [3:0] allocate_pointer;
  logic [3:0] finish_pointer;
  logic [3:0] read_pointer;
  logic [3:0] read_word;

  logic [1:0] last_bag;
  logic       bag_end;
  logic       finish;

  assign start_slot = allocate_pointer[2:0];
  assign st_results = finish_pointer;

  // highest pooled bag of the slot being written
  always_comb begin
    last_bag = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (slot_mask[word_slot][b]) begin
        last_bag = 2'(b);
      end
    end
  end

  assign bag_end = word_write && (word_chunk == 2'd3);
  assign finish = (finish_pointer != allocate_pointer) && slot_done[finish_pointer[2:0]];

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      slot_done <= '0;
    end else begin
      if (start) begin
        allocate_pointer <= allocate_pointer + 1'b1;
      end

      if (finish) begin
        finish_pointer <= finish_pointer + 1'b1;
      end

      for (int s = 0; s < RESULT_SLOTS; s++) begin
        if (start && allocate_pointer[2:0] == 3'(s)) begin
          slot_done[s] <= (start_mask == 4'd0);
        end else if (bag_end && word_slot == 3'(s) && word_bag == last_bag) begin
          slot_done[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < RESULT_SLOTS; s++) begin
      if (start && allocate_pointer[2:0] == 3'(s)) begin
        slot_mask[s] <= start_mask;
        slot_nan[s] <= 4'd0;
      end else if (bag_end && word_slot == 3'(s)) begin
        slot_nan[s][word_bag] <= word_nan;
      end
    end
  end

  // read requests, one cycle behind a write to the same memory
  logic [2:0] read_slot;
  logic [1:0] read_bag;
  logic       read_present;
  logic       read_is_nan;
  logic       read_memory;
  logic       read_request;
  logic       read_conflict;
  logic       read_access;
  logic       read_held;

  assign read_slot = read_pointer[2:0];
  assign read_bag = read_word[3:2];
  assign read_present = slot_mask[read_slot][read_bag];
  assign read_is_nan = slot_nan[read_slot][read_bag];
  assign read_memory = read_present && !read_is_nan;
  assign read_request = read || read_held;
  assign read_conflict = word_write && read_memory && (word_slot[0] == read_slot[0]);
  assign read_access = read_request && !read_conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      read_pointer <= '0;
      read_word <= '0;
    end else begin
      read_held <= read_request && read_conflict;

      if (read_access) begin
        read_word <= read_word + 1'b1;
      end

      if (read_access && read_word == 4'd15) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // memories
  logic [1:0][255:0] memory_data;

  for (genvar m = 0; m < 2; m++) begin : g_memory
    logic       write_here;
    logic       read_here;
    logic [5:0] address;

    assign write_here = word_write && (word_slot[0] == 1'(m));
    assign read_here = read_access && read_memory && (read_slot[0] == 1'(m));
    assign address = write_here ? {word_slot[2:1], word_bag, word_chunk} : {read_slot[2:1], read_word};

    sram_64x256 u_memory (
      .clk  (clk),
      .ce   (write_here || read_here),
      .we   (write_here),
      .addr (address),
      .wdata(word_data),
      .rdata(memory_data[m])
    );
  end

  // capture of the read word on arrival
  logic         capture;
  logic [1:0]   capture_source;
  logic         capture_memory;
  logic [255:0] capture_word;
  logic         out_clk;
  logic [255:0] out_word;
  logic [1:0]   beat;

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_NAN = 2'd1;
  localparam logic [1:0] SOURCE_MEMORY = 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    if (read_access) begin
      capture_memory <= read_slot[0];
      if (read_memory) begin
        capture_source <= SOURCE_MEMORY;
      end else if (read_present) begin
        capture_source <= SOURCE_NAN;
      end else begin
        capture_source <= SOURCE_ZERO;
      end
    end
  end

  always_comb begin
    case (capture_source)
      SOURCE_MEMORY: capture_word = memory_data[capture_memory];
      SOURCE_NAN:    capture_word = NAN_WORD;
      default:       capture_word = '0;
    endcase
  end

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (capture || read_valid),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (capture) begin
      out_word <= capture_word;
    end else begin
      out_word <= {64'd0, out_word[255:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      beat <= '0;
    end else begin
      if (capture) begin
        read_valid <= 1'b1;
        beat <= '0;
      end else if (read_valid) begin
        read_valid <= (beat != 2'd3);
        beat <= beat + 1'b1;
      end
    end
  end

  assign read_data = out_word[63:0];

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && (allocate_pointer - read_pointer) == 4'd8))
        else $error("result slot taken while all eight are in use");
      assert (!(read && read_pointer == finish_pointer))
        else $error("result read with no finished slot");
      assert (!(read && read_held))
        else $error("result read while the previous one waits");
      assert (!(read_held && read_conflict))
        else $error("result read delayed twice");
      assert (!(capture && read_valid))
        else $error("result word captured while beats are still going out");
    end
  end

endmodule
