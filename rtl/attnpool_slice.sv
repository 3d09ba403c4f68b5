// Slice partition: pools one candidate query per sweep against the broadcast history.
// The key side turns each row's key chunks into a weight, the lag queue holds
// the weights until the same row's value chunks arrive, and the value side
// accumulates, normalizes and stores the four pooled vectors in the sweep's
// result slot. Every port goes straight into or comes straight out of a flop.
module attnpool_slice import attnpool_pkg::*; (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         bc_start,
  input  logic [31:0]                  cfg_scale,
  input  logic [3:0]                   cfg_mask,
  input  logic                         bc_key_valid,
  input  logic [1:0]                   bc_key_chunk,
  input  logic [127:0]                 bc_key_data,
  input  logic [1:0]                   bc_key_bag,
  input  logic                         bc_key_first,
  input  logic                         bc_key_last,
  input  logic                         bc_val_valid,
  input  logic [1:0]                   bc_val_chunk,
  input  logic [127:0]                 bc_val_data,
  input  logic                         q_valid,
  input  logic                         q_half,
  input  logic [255:0]                 q_data,
  input  logic                         r_read,
  output logic                         r_valid,
  output logic [63:0]                  r_data,
  output logic [3:0]                   st_results,
  output logic                         st_nan
);

  localparam int GROUP_BITS = $clog2(64 / VALUE_LANES);

  // The chains are stitched after placement.
  assign scan_out = '0;

  // input registers
  logic         reset_n;
  logic         start;
  logic [31:0]  scale;
  logic [3:0]   mask;
  logic         key_valid;
  logic [1:0]   key_chunk;
  logic [127:0] key_data;
  logic [1:0]   key_bag;
  logic         key_first;
  logic         key_last;
  logic         val_valid;
  logic [1:0]   val_chunk;
  logic [127:0] val_data;
  logic         query_valid;
  logic         query_half;
  logic [255:0] query_beat;
  logic         read;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
      key_valid <= 1'b0;
      val_valid <= 1'b0;
      query_valid <= 1'b0;
      read <= 1'b0;
    end else begin
      start <= bc_start;
      key_valid <= bc_key_valid;
      val_valid <= bc_val_valid;
      query_valid <= q_valid;
      read <= r_read;
    end
  end

  always_ff @(posedge clk) begin
    scale <= cfg_scale;
    mask <= cfg_mask;
    key_chunk <= bc_key_chunk;
    key_data <= bc_key_data;
    key_bag <= bc_key_bag;
    key_first <= bc_key_first;
    key_last <= bc_key_last;
    val_chunk <= bc_val_chunk;
    val_data <= bc_val_data;
    query_half <= q_half;
    query_beat <= q_data;
  end

  // key side
  logic [127:0] query_data;
  logic [5:0]   key_info;
  logic         score_valid;
  logic [31:0]  score;
  logic         score_nan;
  logic [5:0]   score_info;
  logic         row_valid;
  logic [19:0]  row_weight;
  logic [5:0]   row_shift;
  logic         row_first;
  logic         row_last;
  logic         bag_valid;
  logic [27:0]  bag_sum;
  logic         bag_nan;
  logic [1:0]   bag_id;

  query_queue u_query_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .start     (start),
    .key_valid (key_valid),
    .key_chunk (key_chunk),
    .q_valid   (query_valid),
    .q_half    (query_half),
    .q_data    (query_beat),
    .query_data(query_data)
  );

  dot_product #(.INFO_WIDTH(6)) u_dot_product (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .key_valid  (key_valid),
    .key_chunk  (key_chunk),
    .key_data   (key_data),
    .key_info   (key_info),
    .query_data (query_data),
    .score_valid(score_valid),
    .score      (score),
    .score_nan  (score_nan),
    .score_info (score_info)
  );

  online_softmax u_online_softmax (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .start      (start),
    .scale      (scale),
    .key_valid  (key_valid),
    .key_bag    (key_bag),
    .key_first  (key_first),
    .key_last   (key_last),
    .key_info   (key_info),
    .score_valid(score_valid),
    .score      (score),
    .score_nan  (score_nan),
    .score_info (score_info),
    .row_valid  (row_valid),
    .row_weight (row_weight),
    .row_shift  (row_shift),
    .row_first  (row_first),
    .row_last   (row_last),
    .bag_valid  (bag_valid),
    .bag_sum    (bag_sum),
    .bag_nan    (bag_nan),
    .bag_id     (bag_id)
  );

  // result slot of each bag
  // A bag's slot is noted when its last row enters, because the next sweep
  // can start before the weight pipeline has finished the bag.
  logic [2:0] start_slot;
  logic [2:0] sweep_slot;
  logic [2:0] bag_slot [4];
  logic [2:0] bag_slot_write;
  logic [2:0] bag_slot_read;
  logic       bag_end_entered;

  assign bag_end_entered = key_valid && (key_chunk == 2'd0) && key_last;

  always_ff @(posedge clk) begin
    if (start) begin
      sweep_slot <= start_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bag_slot_write <= '0;
      bag_slot_read <= '0;
    end else begin
      if (bag_end_entered) begin
        bag_slot_write <= bag_slot_write + 1'b1;
      end

      if (bag_valid) begin
        bag_slot_read <= bag_slot_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bag_end_entered) begin
      bag_slot[bag_slot_write[1:0]] <= sweep_slot;
    end
  end

  // lag queue
  logic        head_valid;
  logic [19:0] head_weight;
  logic [5:0]  head_shift;
  logic        head_first;
  logic        head_last;
  logic        row_pop;

  // At most VALUE_LAG_ROWS + 1 rows wait for their values, one of them in the
  // head register, whatever the weight pipeline's latency.
  lag_queue #(.DEPTH(VALUE_LAG_ROWS + 2)) u_lag_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (row_valid),
    .push_weight(row_weight),
    .push_shift (row_shift),
    .push_first (row_first),
    .push_last  (row_last),
    .pop        (row_pop),
    .head_valid (head_valid),
    .head_weight(head_weight),
    .head_shift (head_shift),
    .head_first (head_first),
    .head_last  (head_last)
  );

  // value side
  logic                         bank_write;
  logic [GROUP_BITS-1:0]        bank_group;
  logic [VALUE_LANES-1:0][41:0] bank_sum;
  logic                         bag_done;
  logic                         bag_value_nan;
  logic                         word_write;
  logic [2:0]                   word_slot;
  logic [1:0]                   word_bag;
  logic [1:0]                   word_chunk;
  logic                         word_nan;
  logic [255:0]                 word_data;

  value_lanes u_value_lanes (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (val_valid),
    .in_chunk     (val_chunk),
    .in_data      (val_data),
    .row_valid    (head_valid),
    .row_weight   (head_weight),
    .row_shift    (head_shift),
    .row_first    (head_first),
    .row_last     (head_last),
    .row_pop      (row_pop),
    .bank_write   (bank_write),
    .bank_group   (bank_group),
    .bank_sum     (bank_sum),
    .bag_done     (bag_done),
    .bag_value_nan(bag_value_nan)
  );

  bag_normalizer u_bag_normalizer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .bag_push     (bag_valid),
    .bag_sum      (bag_sum),
    .bag_nan      (bag_nan),
    .bag_id       (bag_id),
    .bag_slot     (bag_slot[bag_slot_read[1:0]]),
    .bank_write   (bank_write),
    .bank_group   (bank_group),
    .bank_sum     (bank_sum),
    .bag_done     (bag_done),
    .bag_value_nan(bag_value_nan),
    .word_write   (word_write),
    .word_slot    (word_slot),
    .word_bag     (word_bag),
    .word_chunk   (word_chunk),
    .word_nan     (word_nan),
    .word_data    (word_data),
    .st_nan       (st_nan)
  );

  result_buffer u_result_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .start     (start),
    .start_mask(mask),
    .start_slot(start_slot),
    .word_write(word_write),
    .word_slot (word_slot),
    .word_bag  (word_bag),
    .word_chunk(word_chunk),
    .word_nan  (word_nan),
    .word_data (word_data),
    .read      (read),
    .read_valid(r_valid),
    .read_data (r_data),
    .st_results(st_results)
  );

  // bookkeeping checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(bag_valid && bag_slot_read == bag_slot_write))
        else $error("bag end from the weight pipeline without a key row");
      assert (!(bag_end_entered && (bag_slot_write - bag_slot_read) == 3'd4))
        else $error("too many bag ends in the weight pipeline");
    end
  end

endmodule
