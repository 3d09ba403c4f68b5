// Unit bench of the key side, connected as in the slice
module slice_key_tb;
  import attnpool_pkg::*;

  localparam int MAX_STARTS = 256;
  localparam int MAX_KEYS = 4096;
  localparam int MAX_BEATS = 512;
  localparam int MAX_ROWS = 1024;
  localparam int MAX_BAGS = 512;
  localparam int DRAIN_CYCLES = 64;
  localparam int LATENCY_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // registered slice inputs
  logic         bc_start_q = 1'b0;
  logic [31:0]  cfg_scale_q = '0;
  logic         bc_key_valid_q = 1'b0;
  logic [1:0]   bc_key_chunk_q = '0;
  logic [127:0] bc_key_data_q = '0;
  logic [1:0]   bc_key_bag_q = '0;
  logic         bc_key_first_q = 1'b0;
  logic         bc_key_last_q = 1'b0;
  logic         q_valid_q = 1'b0;
  logic         q_half_q = 1'b0;
  logic [255:0] q_data_q = '0;

  // key side as the slice connects it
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
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (bc_start_q),
    .key_valid (bc_key_valid_q),
    .key_chunk (bc_key_chunk_q),
    .q_valid   (q_valid_q),
    .q_half    (q_half_q),
    .q_data    (q_data_q),
    .query_data(query_data)
  );

  dot_product #(
    .INFO_WIDTH(6)
  ) u_dot_product (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .key_valid  (bc_key_valid_q),
    .key_chunk  (bc_key_chunk_q),
    .key_data   (bc_key_data_q),
    .key_info   (key_info),
    .query_data (query_data),
    .score_valid(score_valid),
    .score      (score),
    .score_nan  (score_nan),
    .score_info (score_info)
  );

  online_softmax u_online_softmax (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .start      (bc_start_q),
    .scale      (cfg_scale_q),
    .key_valid  (bc_key_valid_q),
    .key_bag    (bc_key_bag_q),
    .key_first  (bc_key_first_q),
    .key_last   (bc_key_last_q),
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

  // case files
  logic [51:0]  starts [MAX_STARTS];
  logic [155:0] keys [MAX_KEYS];
  logic [279:0] beats [MAX_BEATS];
  logic [511:0] expect_query [MAX_STARTS];
  logic [32:0]  expect_score [MAX_ROWS];
  logic [27:0]  expect_row [MAX_ROWS];
  logic [30:0]  expect_bag [MAX_BAGS];
  logic [31:0]  counts [8];

  string folder;
  int    cycle = -1;
  int    errors = 0;
  int    sweep_index = -1;
  int    row_index = 0;
  int    score_index = 0;
  int    row_out_index = 0;
  int    bag_index = 0;
  int    query_checks = 0;
  int    chunk0_cycle [MAX_ROWS];
  int    chunk3_cycle [MAX_ROWS];
  int    latency_first_max = 0;
  int    latency_first_min = 1 << 30;
  int    latency_last_max = 0;
  int    latency_last_min = 1 << 30;
  int    hold_blocked = 0;
  int    hold_blocked_max = 0;
  int    hold_loads = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // expected query chunk, two cycles behind its key chunk
  logic [127:0] query_expect_d1;
  logic [127:0] query_expect_d2;
  logic         query_check_d1 = 1'b0;
  logic         query_check_d2 = 1'b0;

  always @(posedge clk) begin
    query_check_d1 <= bc_key_valid_q;
    query_check_d2 <= query_check_d1;
    query_expect_d1 <= expect_query[sweep_index < 0 ? 0 : sweep_index][128*bc_key_chunk_q +: 128];
    query_expect_d2 <= query_expect_d1;
  end

  // result checks
  always @(negedge clk) begin
    if (rst_n) begin
      if (query_check_d2) begin
        query_checks++;
        if (query_data !== query_expect_d2) begin
          fail($sformatf("query chunk %h, expected %h", query_data, query_expect_d2));
        end
      end

      if (score_valid) begin
        if ({score_nan, score} !== expect_score[score_index]) begin
          fail($sformatf("row %0d score %b %h, expected %h", score_index, score_nan, score, expect_score[score_index]));
        end
        score_index++;
      end

      if (row_valid) begin
        if ({row_weight, row_shift, row_first, row_last} !== expect_row[row_out_index]) begin
          fail($sformatf("row %0d weight %h shift %0d first %b last %b, expected %h", row_out_index,
                         row_weight, row_shift, row_first, row_last, expect_row[row_out_index]));
        end

        if (cycle - chunk0_cycle[row_out_index] > latency_first_max) begin
          latency_first_max = cycle - chunk0_cycle[row_out_index];
        end

        if (cycle - chunk0_cycle[row_out_index] < latency_first_min) begin
          latency_first_min = cycle - chunk0_cycle[row_out_index];
        end

        if (cycle - chunk3_cycle[row_out_index] > latency_last_max) begin
          latency_last_max = cycle - chunk3_cycle[row_out_index];
        end

        if (cycle - chunk3_cycle[row_out_index] < latency_last_min) begin
          latency_last_min = cycle - chunk3_cycle[row_out_index];
        end

        if (chunk3_cycle[row_out_index] - chunk0_cycle[row_out_index] == 3
            && cycle - chunk0_cycle[row_out_index] > LATENCY_LIMIT) begin
          fail($sformatf("row %0d took %0d cycles from chunk 0", row_out_index, cycle - chunk0_cycle[row_out_index]));
        end

        if (bag_valid !== row_last) begin
          fail("bag_valid differs from row_last");
        end

        row_out_index++;
      end else if (bag_valid) begin
        fail("bag_valid without row_valid");
      end

      if (bag_valid) begin
        if ({bag_id, bag_nan, bag_sum} !== expect_bag[bag_index]) begin
          fail($sformatf("bag %0d id %0d nan %b sum %h, expected %h", bag_index, bag_id, bag_nan, bag_sum,
                         expect_bag[bag_index]));
        end
        bag_index++;
      end

      // A query write waits at most two cycles: it is blocked in its own cycle and at most one more.
      if (u_query_queue.hold_valid && !u_query_queue.hold_write) begin
        hold_blocked++;
      end else begin
        hold_blocked = 0;
      end

      if (hold_blocked > hold_blocked_max) begin
        hold_blocked_max = hold_blocked;
      end

      if (hold_blocked > 1) begin
        fail("query write waited more than two cycles");
      end

      if (u_query_queue.hold_load) begin
        hold_loads++;
      end
    end
  end

  // stimulus
  int start_next = 0;
  int key_next = 0;
  int beat_next = 0;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "missing +case=FOLDER");
    end

    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/starts.hex"}, starts);
    $readmemh({folder, "/keys.hex"}, keys);
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/expect_query.hex"}, expect_query);
    $readmemh({folder, "/expect_score.hex"}, expect_score);
    $readmemh({folder, "/expect_row.hex"}, expect_row);
    $readmemh({folder, "/expect_bag.hex"}, expect_bag);

    if (counts[1] > MAX_KEYS || counts[0] > MAX_STARTS || counts[2] > MAX_BEATS || counts[5] > MAX_ROWS
        || counts[6] > MAX_BAGS) begin
      $fatal(1, "case too large for the bench");
    end

    // Inputs change just after each rising edge, as if they came from the slice's input registers.
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int i = 0; i < int'(counts[7]) + DRAIN_CYCLES; i++) begin
      @(posedge clk);
      #1;
      cycle = i;

      bc_start_q = 1'b0;
      bc_key_valid_q = 1'b0;
      q_valid_q = 1'b0;

      if (start_next < int'(counts[0]) && int'(starts[start_next][51:32]) == i) begin
        bc_start_q = 1'b1;
        cfg_scale_q = starts[start_next][31:0];
        sweep_index++;
        start_next++;
      end

      if (key_next < int'(counts[1]) && int'(keys[key_next][155:136]) == i) begin
        bc_key_valid_q = 1'b1;
        bc_key_chunk_q = keys[key_next][135:134];
        bc_key_bag_q = keys[key_next][133:132];
        bc_key_first_q = keys[key_next][131];
        bc_key_last_q = keys[key_next][130];
        bc_key_data_q = keys[key_next][127:0];

        if (keys[key_next][135:134] == 2'd0) begin
          chunk0_cycle[row_index] = i;
        end

        if (keys[key_next][135:134] == 2'd3) begin
          chunk3_cycle[row_index] = i;
          row_index++;
        end

        key_next++;
      end

      if (beat_next < int'(counts[2]) && int'(beats[beat_next][279:260]) == i) begin
        q_valid_q = 1'b1;
        q_half_q = beats[beat_next][256];
        q_data_q = beats[beat_next][255:0];
        beat_next++;
      end
    end

    if (start_next != int'(counts[0]) || key_next != int'(counts[1]) || beat_next != int'(counts[2])) begin
      fail("stimulus not fully applied");
    end

    if (score_index != int'(counts[4]) || row_out_index != int'(counts[5]) || bag_index != int'(counts[6])) begin
      fail($sformatf("results seen: %0d scores, %0d rows, %0d bags; expected %0d, %0d, %0d", score_index,
                     row_out_index, bag_index, counts[4], counts[5], counts[6]));
    end

    $display("case %s: %0d query chunks, %0d scores, %0d rows, %0d bags checked", folder, query_checks,
             score_index, row_out_index, bag_index);
    $display("latency to row_valid: %0d to %0d cycles after chunk 0, %0d to %0d after chunk 3",
             latency_first_min, latency_first_max, latency_last_min, latency_last_max);
    $display("query writes held: %0d, longest block after the write's own cycle: %0d", hold_loads, hold_blocked_max);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end

    $finish;
  end

endmodule
