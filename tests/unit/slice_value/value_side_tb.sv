// Unit test of the value side: lag queue, value lanes, normalizer and result buffer
module value_side_tb;
  import attnpool_pkg::*;

  parameter int LANES = VALUE_LANES;
  localparam int GROUP_BITS = $clog2(64 / LANES);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  // stimulus record
  logic [879:0] record;

  logic         start;
  logic [3:0]   mask;
  logic         row_push;
  logic [19:0]  row_weight;
  logic [5:0]   row_shift;
  logic         row_first;
  logic         row_last;
  logic         bag_push;
  logic [27:0]  bag_total;
  logic         key_nan;
  logic [1:0]   bag_id;
  logic [2:0]   bag_slot;
  logic         val_valid;
  logic [1:0]   val_chunk;
  logic [127:0] val_data;
  logic         direct;
  logic         direct_write;
  logic [2:0]   direct_group;
  logic         direct_done;
  logic         direct_nan;
  logic [671:0] direct_sums;

  assign start = record[0];
  assign mask = record[4:1];
  assign row_push = record[5];
  assign row_weight = record[25:6];
  assign row_shift = record[31:26];
  assign row_first = record[32];
  assign row_last = record[33];
  assign bag_push = record[34];
  assign bag_total = record[62:35];
  assign key_nan = record[63];
  assign bag_id = record[65:64];
  assign bag_slot = record[68:66];
  assign val_valid = record[69];
  assign val_chunk = record[71:70];
  assign val_data = record[199:72];
  assign direct = record[200];
  assign direct_write = record[201];
  assign direct_group = record[204:202];
  assign direct_done = record[205];
  assign direct_nan = record[206];
  assign direct_sums = record[878:207];

  // design
  logic                   head_valid;
  logic [19:0]            head_weight;
  logic [5:0]             head_shift;
  logic                   head_first;
  logic                   head_last;
  logic                   row_pop;
  logic                   lanes_write;
  logic [GROUP_BITS-1:0]  lanes_group;
  logic [LANES-1:0][41:0] lanes_sum;
  logic                   lanes_done;
  logic                   lanes_nan;
  logic                   bank_write;
  logic [GROUP_BITS-1:0]  bank_group;
  logic [LANES-1:0][41:0] bank_sum;
  logic                   bag_done;
  logic                   bag_value_nan;
  logic                   word_write;
  logic [2:0]             word_slot;
  logic [1:0]             word_bag;
  logic [1:0]             word_chunk;
  logic                   word_nan;
  logic [255:0]           word_data;
  logic                   st_nan;
  logic [2:0]             start_slot;
  logic                   read;
  logic                   read_valid;
  logic [63:0]            read_data;
  logic [3:0]             st_results;

  lag_queue u_lag_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (row_push),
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

  value_lanes #(.LANES(LANES)) u_value_lanes (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (val_valid),
    .in_chunk     (val_chunk),
    .in_data      (val_data),
    .row_valid    (head_valid),
    .row_weight   (head_weight),
    .row_shift    (head_shift),
    .row_first    (head_first),
    .row_last     (head_last),
    .row_pop      (row_pop),
    .bank_write   (lanes_write),
    .bank_group   (lanes_group),
    .bank_sum     (lanes_sum),
    .bag_done     (lanes_done),
    .bag_value_nan(lanes_nan)
  );

  assign bank_write = direct ? direct_write : lanes_write;
  assign bank_group = direct ? GROUP_BITS'(direct_group) : lanes_group;
  assign bank_sum = direct ? direct_sums[LANES*42-1:0] : lanes_sum;
  assign bag_done = direct ? direct_done : lanes_done;
  assign bag_value_nan = direct ? direct_nan : lanes_nan;

  bag_normalizer #(.LANES(LANES)) u_bag_normalizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .bag_push     (bag_push),
    .bag_sum      (bag_total),
    .bag_nan      (key_nan),
    .bag_id       (bag_id),
    .bag_slot     (bag_slot),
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
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .start_mask (mask),
    .start_slot (start_slot),
    .word_write (word_write),
    .word_slot  (word_slot),
    .word_bag   (word_bag),
    .word_chunk (word_chunk),
    .word_nan   (word_nan),
    .word_data  (word_data),
    .read       (read),
    .read_valid (read_valid),
    .read_data  (read_data),
    .st_results (st_results)
  );

  // expected words
  logic [255:0] expected [1024];
  int expected_words;
  int expected_nan_bags;
  string stimulus_path;
  string expect_path;

  initial begin
    int file;
    string line;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expect=%s", expect_path)) begin
      $fatal(1, "FAIL: +stimulus= and +expect= are required");
    end
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL: cannot open %s", expect_path);
    end
    void'($fgets(line, file));
    void'($fscanf(file, "%d\n", expected_words));
    void'($fscanf(file, "%d\n", expected_nan_bags));
    for (int i = 0; i < expected_words; i++) begin
      if ($fscanf(file, "%h\n", expected[i]) != 1) begin
        $fatal(1, "FAIL: short expect file");
      end
    end
    $fclose(file);
  end

  // stimulus replay
  logic [31:0]  event_cycle [$];
  logic [879:0] event_record [$];
  int next_event = 0;

  initial begin
    int file;
    string line;
    logic [31:0] when;
    logic [879:0] what;
    void'($value$plusargs("stimulus=%s", stimulus_path));
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL: cannot open %s", stimulus_path);
    end
    void'($fgets(line, file));
    while ($fscanf(file, "%h %h\n", when, what) == 2) begin
      event_cycle.push_back(when);
      event_record.push_back(what);
    end
    $fclose(file);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    record <= '0;
    if (rst_n) begin
      cycle <= cycle + 1;
      if (next_event < event_cycle.size() && int'(event_cycle[next_event]) == cycle) begin
        record <= event_record[next_event];
        next_event <= next_event + 1;
      end
    end
  end

  // read-out: one word at a time, the next read after the fourth beat
  int slots_read = 0;
  int words_read = 0;
  int beats = 0;
  int errors = 0;
  int nan_pulses = 0;
  int read_after = 0;
  int held_reads = 0;
  logic busy = 1'b0;
  logic [255:0] assembled;

  initial begin
    void'($value$plusargs("read_after=%d", read_after));
  end

  int most_rows = 0;
  int most_bags = 0;

  always @(posedge clk) begin
    if (u_result_buffer.read_held) begin
      held_reads <= held_reads + 1;
    end
    if (int'(u_lag_queue.stored_count) + int'(u_lag_queue.head_valid) > most_rows) begin
      most_rows <= int'(u_lag_queue.stored_count) + int'(u_lag_queue.head_valid);
    end
    if (int'(3'(u_bag_normalizer.push_pointer - u_bag_normalizer.free_pointer)) > most_bags) begin
      most_bags <= int'(3'(u_bag_normalizer.push_pointer - u_bag_normalizer.free_pointer));
    end
  end

  always @(posedge clk) begin
    read <= 1'b0;
    if (rst_n && st_nan) begin
      nan_pulses <= nan_pulses + 1;
    end
    if (rst_n && cycle >= read_after && !busy && words_read < expected_words && 4'(st_results - 4'(slots_read)) != 4'd0) begin
      read <= 1'b1;
      busy <= 1'b1;
      beats <= 0;
    end
    if (read_valid) begin
      assembled[64*beats +: 64] = read_data;
      beats <= beats + 1;
      if (beats == 3) begin
        if (assembled !== expected[words_read]) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("MISMATCH slot %0d word %0d: got %h expected %h", words_read / 16, words_read % 16,
                     assembled, expected[words_read]);
          end
        end
        words_read <= words_read + 1;
        if (words_read % 16 == 15) begin
          slots_read <= slots_read + 1;
        end
        busy <= 1'b0;
      end
    end
  end

  initial begin
    wait (rst_n);
    fork
      wait (words_read == expected_words && expected_words > 0);
      begin
        repeat (200000) @(posedge clk);
        $display("FAIL: timeout after %0d of %0d words", words_read, expected_words);
      end
    join_any
    repeat (20) @(posedge clk);
    if (nan_pulses != expected_nan_bags) begin
      $display("MISMATCH: %0d NaN pulses, expected %0d", nan_pulses, expected_nan_bags);
      errors = errors + 1;
    end
    if (errors == 0 && words_read == expected_words) begin
      $display("PASS at %0d lanes: %0d words, %0d NaN bags, %0d delayed reads, %0d rows and %0d bags queued at most, %0d cycles",
               LANES, words_read, nan_pulses, held_reads, most_rows, most_bags, cycle);
    end else begin
      $display("FAIL: %0d errors, %0d of %0d words", errors, words_read, expected_words);
    end
    $finish;
  end

endmodule
