// Smoke test of the slice partition: sweeps driven at its ports, results read over r_
module slice_smoke_tb;
  import attnpool_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  logic [563:0] record;

  logic         r_read;
  logic         r_valid;
  logic [63:0]  r_data;
  logic [3:0]   st_results;
  logic         st_nan;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  attnpool_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .bc_start    (record[0]),
    .cfg_scale   (record[32:1]),
    .cfg_mask    (record[36:33]),
    .bc_key_valid(record[37]),
    .bc_key_chunk(record[39:38]),
    .bc_key_data (record[167:40]),
    .bc_key_bag  (record[169:168]),
    .bc_key_first(record[170]),
    .bc_key_last (record[171]),
    .bc_val_valid(record[172]),
    .bc_val_chunk(record[174:173]),
    .bc_val_data (record[302:175]),
    .q_valid     (record[303]),
    .q_half      (record[304]),
    .q_data      (record[560:305]),
    .r_read      (r_read),
    .r_valid     (r_valid),
    .r_data      (r_data),
    .st_results  (st_results),
    .st_nan      (st_nan)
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
  logic [563:0] event_record [$];
  int next_event = 0;

  initial begin
    int file;
    string line;
    logic [31:0] when;
    logic [563:0] what;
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
    repeat (20) @(posedge clk);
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
    if (dut.u_result_buffer.read_held) begin
      held_reads <= held_reads + 1;
    end
    if (int'(dut.u_lag_queue.stored_count) + int'(dut.u_lag_queue.head_valid) > most_rows) begin
      most_rows <= int'(dut.u_lag_queue.stored_count) + int'(dut.u_lag_queue.head_valid);
    end
    if (int'(3'(dut.u_bag_normalizer.push_pointer - dut.u_bag_normalizer.free_pointer)) > most_bags) begin
      most_bags <= int'(3'(dut.u_bag_normalizer.push_pointer - dut.u_bag_normalizer.free_pointer));
    end
  end

  always @(posedge clk) begin
    r_read <= 1'b0;
    if (rst_n && st_nan) begin
      nan_pulses <= nan_pulses + 1;
    end
    if (rst_n && cycle >= read_after && !busy && words_read < expected_words && 4'(st_results - 4'(slots_read)) != 4'd0) begin
      r_read <= 1'b1;
      busy <= 1'b1;
      beats <= 0;
    end
    if (r_valid) begin
      assembled[64*beats +: 64] = r_data;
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
               VALUE_LANES, words_read, nan_pulses, held_reads, most_rows, most_bags, cycle);
    end else begin
      $display("FAIL: %0d errors, %0d of %0d words", errors, words_read, expected_words);
    end
    $finish;
  end

endmodule
