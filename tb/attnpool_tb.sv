`timescale 1ns / 1ps

// Self-checking top-level testbench of attnpool
module attnpool_tb;
  import attnpool_pkg::SCAN_CHAINS;
  import attnpool_pkg::VALUE_LANES;
  import attnpool_model_pkg::*;

  `include "model_cases.svh"

  // figures of the interface
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam int HISTORY_ROW_LIMIT = 256;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int READY_BOUND_CYCLES = 128;
  localparam int QUERY_SLOTS = 64;
  localparam int SWEEP_CYCLES_LIMIT = 1050;
  localparam logic [31:0] DEFAULT_SCALE = 32'h3E38_AA3B;
  localparam logic [3:0] DEFAULT_MASK = 4'hF;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0020;

  // bench margins
  localparam int CONFIG_SETTLE_CYCLES = 120;
  localparam int STATUS_SETTLE_CYCLES = 300;
  localparam int HANG_CYCLES = 40000;
  localparam int READY_GRACE_EDGES = 2;
  localparam int READBACK_CYCLES = 200;
  localparam int NAN_LEAD_CYCLES = 5;
  localparam int SNAPSHOT_OFFSETS = 16;

  // register offsets
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] SCALE_ADDRESS = 12'h004;
  localparam logic [11:0] MASK_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] ERROR_ADDRESS = 12'h010;
  localparam logic [11:0] DONE_ADDRESS = 12'h014;

  typedef struct packed {
    logic [31:0] scale;
    logic [3:0] mask;
  } config_t;

  localparam config_t DEFAULT_CONFIG = '{scale: DEFAULT_SCALE, mask: DEFAULT_MASK};

  typedef struct packed {
    logic [255:0] data;
    logic [1:0] user;
    logic last;
    logic [3:0] events;
  } hist_beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic last;
  } cand_beat_t;

  typedef enum int {
    AHB_IDLE,
    AHB_READ,
    AHB_WRITE
  } ahb_kind_t;

  typedef struct {
    ahb_kind_t kind;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    bit not_selected;
    bit busy;
    bit bus_stall;
    bit release_reset;
    int serial;
  } ahb_op_t;

  // xorshift generator, the same stimulus in every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] word256();
      logic [255:0] word;
      for (int i = 0; i < 8; i++) word[32*i +: 32] = next();
      return word;
    endfunction
  endclass

  class history_t;
    hist_beat_t beats[$];
    row_t rows[$];
    logic [3:0] events;
    int number;
  endclass

  class batch_t;
    logic [511:0] queries[$];
    config_t configs[$];
    int number;
    longint first_result_cycle;
    bit has_reference;
    logic [4095:0] reference;
    logic [3:0] reference_nan;
    int checked;
  endclass

  class candidate_t;
    history_t history;
    batch_t batch;
    logic [511:0] query;
    int number;
    bit first_of_batch;
  endclass

  // ports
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
  logic res_tready = 1'b0;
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
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 1.2987;
  int failures = 0;
  bit finished = 1'b0;

  random_source test_random = new(1);
  random_source hist_random = new(2);
  random_source cand_random = new(3);
  random_source res_random = new(4);
  random_source ahb_random = new(5);

  longint clk_cycle = 0;
  longint hclk_cycle = 0;

  //--------------------------------------------------------------------------------------------------------------
  // history and candidate streams

  hist_beat_t hist_queue[$];
  cand_beat_t cand_queue[$];
  int hist_gap_percent = 0;
  int cand_gap_percent = 0;
  int res_stall_percent = 0;
  bit hist_hold = 1'b0;
  bit cand_hold = 1'b0;
  bit res_hold = 1'b0;
  bit core_reset_active = 1'b1;
  longint last_progress_cycle = 0;
  logic [3:0] error_events_seen = '0;
  logic [3:0] error_events_maybe = '0;
  bit hist_first_cycle_taken = 1'b0;
  bit cand_first_cycle_taken = 1'b0;
  bit hist_ready_before = 1'b0;
  bit cand_ready_before = 1'b0;

  //--------------------------------------------------------------------------------------------------------------
  // scoreboard

  history_t sent_histories[$];
  batch_t sent_batches[$];
  int paired_batches = 0;
  int candidate_count = 0;
  candidate_t expected_candidates[$];
  config_t current_configs[$];
  config_t register_config = DEFAULT_CONFIG;
  longint candidates_checked = 0;
  int bags_bound_checked = 0;
  real bound_worst = 0.0;
  logic [255:0] result_beats[16];
  int result_beat = 0;

  // DONE_COUNT: a base, then completions that may or may not have been counted yet
  longint done_base = 0;
  longint completion_cycle[$];
  bit completion_uncertain[$];
  longint fabric_release_cycle = 0;
  bit done_count_exact = 1'b0;

  // result stream: take beats, hold checks, back-pressure
  bit result_stalled = 1'b0;
  logic [260:0] stalled_result = '0;

  //--------------------------------------------------------------------------------------------------------------
  // resets seen from the ports

  int reset_edges = 0;
  int ready_wait = -1;
  bit hist_ready_seen = 1'b0;
  bit cand_ready_seen = 1'b0;
  int ready_latency_worst = 0;

  //--------------------------------------------------------------------------------------------------------------
  // AHB-Lite master: one address phase per hclk cycle from a queue

  ahb_op_t ahb_pending[$];
  int ahb_submitted = 0;
  int ahb_completed = 0;
  logic [31:0] ahb_read_data [int];
  bit fabric_reset_request = 1'b1;
  ahb_op_t ahb_address_op;
  bit ahb_address_valid = 1'b0;
  ahb_op_t ahb_data_op;
  bit ahb_data_valid = 1'b0;
  bit ahb_data_in_reset = 1'b0;

  // continuous reads of one register, for markers
  int marker_late = 0;
  bit ahb_poll_enable = 1'b0;
  logic [11:0] ahb_poll_address = '0;
  logic [31:0] ahb_poll_value = '0;
  longint ahb_poll_reads = 0;

  // Every task and function of the runs is a method of one object, so that the simulator compiles each once
  // rather than copying it into every caller.
  class bench_t;
    int set_wins_seen;
    int lost_runs;
    int single_event_trials;
    hist_beat_t held_row[$];
    int nan_offered_cycles;
    int nan_first_offered;

    // reporting
    function void fail(string message);
      failures++;
      if (failures <= 60) $display("[%0.1f ns] FAIL: %s", $realtime, message);
      if (failures == 60) $display("further failures are counted only");
    endfunction

    function void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    task finish_bench();
      if (finished) return;
      finished = 1'b1;
      $display("%s: %0d candidates checked, %0d bags against the FP64 bound (largest error %.2f of it), %0d failures",
               test_name, candidates_checked, bags_bound_checked, bound_worst, failures);
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    task fatal(string message);
      fail(message);
      finish_bench();
    endtask

    task wait_clk(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    task wait_hclk(int cycles);
      repeat (cycles) @(posedge hclk);
    endtask

    // Coroutines change what the always blocks read a quarter cycle after an edge, so every simulator orders them
    // the same way.
    task after_clk(int cycles = 1);
      repeat (cycles) @(posedge clk);
      #(clk_period_ns / 4.0);
    endtask

    task after_hclk(int cycles = 1);
      repeat (cycles) @(posedge hclk);
      #(HCLK_PERIOD_NS / 4.0);
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // scoreboard

    function void pair_batches();
      while (paired_batches < sent_batches.size() && paired_batches < sent_histories.size()) begin
        batch_t batch;
        batch = sent_batches[paired_batches];
        foreach (batch.queries[i]) begin
          candidate_t candidate;
          candidate = new;
          candidate.history = sent_histories[paired_batches];
          candidate.batch = batch;
          candidate.query = batch.queries[i];
          candidate.number = candidate_count++;
          candidate.first_of_batch = i == 0;
          expected_candidates.push_back(candidate);
        end
        paired_batches++;
      end
    endfunction

    function bit beats_match(pooled_t words);
      for (int beat = 0; beat < 16; beat++) begin
        if (result_beats[beat] !== words[beat / 4][256*(beat % 4) +: 256]) return 0;
      end
      return 1;
    endfunction

    function string config_text(config_t configuration);
      return $sformatf("scale %h mask %b", configuration.scale, configuration.mask);
    endfunction

    function void report_differences(candidate_t candidate, pooled_t words, string source);
      int shown;
      shown = 0;
      for (int beat = 0; beat < 16; beat++) begin
        for (int k = 0; k < 16; k++) begin
          logic [15:0] seen;
          logic [15:0] expected;
          seen = result_beats[beat][16*k +: 16];
          expected = words[beat / 4][256*(beat % 4) + 16*k +: 16];
          if (seen !== expected && shown < 6) begin
            fail($sformatf("candidate %0d (batch %0d) bag %0d dimension %0d: %s %h, seen %h", candidate.number,
                           candidate.batch.number, beat / 4, 16 * (beat % 4) + k, source, expected, seen));
            shown++;
          end
        end
      end
    endfunction

    function void check_candidate(candidate_t candidate);
      config_t matched[$];
      pooled_t words;
      pooled_t first_words;
      pooled_t matched_words;
      logic [3:0] nan;
      logic [3:0] matched_nan;
      matched = {};
      foreach (candidate.batch.configs[i]) begin
        pool_candidate(candidate.history.rows, candidate.query, candidate.batch.configs[i].scale,
                       candidate.batch.configs[i].mask, words, nan);
        if (i == 0) first_words = words;
        if (beats_match(words)) begin
          if (matched.size() == 0) begin
            matched_words = words;
            matched_nan = nan;
          end
          matched.push_back(candidate.batch.configs[i]);
        end
      end
      candidates_checked++;
      candidate.batch.checked++;

      if (matched.size() == 0) begin
        fail($sformatf("candidate %0d (batch %0d, %0d rows) matches none of %0d allowed configurations, first %s",
                       candidate.number, candidate.batch.number, candidate.history.rows.size(),
                       candidate.batch.configs.size(), config_text(candidate.batch.configs[0])));
        report_differences(candidate, first_words, "model");
        return;
      end
      candidate.batch.configs = matched;
      if (|matched_nan) add_error_events(4'b1000);

      // vectors of the Python model
      if (candidate.batch.has_reference) begin
        pooled_t reference;
        reference = pooled_t'(candidate.batch.reference);
        if (reference !== matched_words || candidate.batch.reference_nan !== matched_nan) begin
          fail($sformatf("candidate %0d differs from the Python model's vectors", candidate.number));
          report_differences(candidate, reference, "Python model");
        end
      end

      // FP64 error bound
      for (int b = 0; b < 4; b++) begin
        if (matched[0].mask[b] && !matched_nan[b] && bag_present(candidate.history.rows, 2'(b))
            && bound_applies(candidate.history.rows, 2'(b), candidate.query, matched[0].scale)) begin
          real worst;
          int outside;
          outside = bound_violations(candidate.history.rows, 2'(b), candidate.query, matched[0].scale,
                                     matched_words[b], worst);
          bags_bound_checked++;
          if (worst > bound_worst) bound_worst = worst;
          if (outside != 0) begin
            fail($sformatf("candidate %0d bag %0d: %0d outputs outside the FP64 error bound", candidate.number, b,
                           outside));
          end
        end
      end
    endfunction

    // The fabric's base is the second snapshot after its release, and events before it may be missing. Events within
    // the settling time after the release are therefore allowed in ERROR, not required.
    function void add_error_events(logic [3:0] events);
      if (clk_cycle - fabric_release_cycle < longint'(STATUS_SETTLE_CYCLES)) error_events_maybe |= events;
      else error_events_seen |= events;
    endfunction

    function void take_result_beat();
      candidate_t candidate;
      last_progress_cycle = clk_cycle;
      if (expected_candidates.size() == 0) begin
        fail($sformatf("result beat with no candidate outstanding (tuser %h)", res_tuser));
        return;
      end
      candidate = expected_candidates[0];
      if (res_tuser !== 4'(result_beat)) begin
        fail($sformatf("candidate %0d beat %0d: res_tuser %h", candidate.number, result_beat, res_tuser));
      end
      if (res_tlast !== (result_beat == 15)) begin
        fail($sformatf("candidate %0d beat %0d: res_tlast %b", candidate.number, result_beat, res_tlast));
      end
      if (result_beat == 0 && candidate.first_of_batch) candidate.batch.first_result_cycle = clk_cycle;
      result_beats[result_beat] = res_tdata;
      result_beat++;
      if (result_beat == 16) begin
        result_beat = 0;
        void'(expected_candidates.pop_front());
        completion_cycle.push_back(clk_cycle);
        completion_uncertain.push_back(clk_cycle - fabric_release_cycle < longint'(STATUS_SETTLE_CYCLES));
        check_candidate(candidate);
      end
    endfunction

    //--------------------------------------------------------------------------------------------------------------
    // AHB-Lite transfers

    function ahb_op_t ahb_op(ahb_kind_t kind, logic [11:0] address, logic [31:0] data = '0,
                             logic [2:0] size = 3'd2);
      ahb_op_t op;
      op = '{kind: kind, address: address, size: size, data: data, not_selected: 0, busy: 0, bus_stall: 0,
             release_reset: 0, serial: 0};
      return op;
    endfunction

    // queue transfers and return the serial number of the last
    function int ahb_submit(ahb_op_t ops[$]);
      foreach (ops[i]) begin
        ops[i].serial = ahb_submitted++;
        ahb_pending.push_back(ops[i]);
      end
      return ahb_submitted - 1;
    endfunction

    task ahb_wait(int serial);
      longint start;
      start = hclk_cycle;
      while (ahb_completed <= serial) begin
        @(posedge hclk);
        if (hclk_cycle - start > 20000) fatal("AHB transfers did not complete");
      end
    endtask

    task ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
      ahb_op_t ops[$];
      ops = '{ahb_op(AHB_WRITE, address, data, size)};
      #(HCLK_PERIOD_NS / 4.0);
      ahb_wait(ahb_submit(ops));
    endtask

    task ahb_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
      ahb_op_t ops[$];
      int serial;
      ops = '{ahb_op(AHB_READ, address, '0, size)};
      #(HCLK_PERIOD_NS / 4.0);
      serial = ahb_submit(ops);
      ahb_wait(serial);
      data = ahb_read_data[serial];
      ahb_read_data.delete(serial);
    endtask

    task check_register(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      ahb_read(address, data);
      if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // stimulus

    function logic [7:0] random_fp8(random_source source, int low_exponent, int high_exponent);
      logic [7:0] code;
      code = {1'(source.next()), 4'(source.range(low_exponent, high_exponent)), 3'(source.next())};
      if (code[6:0] == 7'h7F) code[0] = 1'b0;
      return code;
    endfunction

    function logic [511:0] random_vector(random_source source, int low_exponent, int high_exponent);
      logic [511:0] elements;
      for (int d = 0; d < 64; d++) elements[8*d +: 8] = random_fp8(source, low_exponent, high_exponent);
      return elements;
    endfunction

    function logic [511:0] repeated(logic [7:0] code);
      return {64{code}};
    endfunction

    function row_t random_row(random_source source, logic [1:0] bag);
      row_t row;
      row.bag = bag;
      row.key = random_vector(source, 4, source.chance(10) ? 10 : 8);
      row.value = random_vector(source, 0, 15);
      return row;
    endfunction

    // the rows of a history stream as the loader stores them, with the beat that raises each error event
    function void load_history(history_t history);
      int beat_in_row;
      int complete_rows;
      bit have_stored;
      logic [1:0] stored_bag;
      row_t row;
      beat_in_row = 0;
      complete_rows = 0;
      have_stored = 0;
      stored_bag = 0;
      row = '0;
      history.rows = {};
      history.events = '0;
      foreach (history.beats[i]) begin
        history.beats[i].events = '0;
        case (beat_in_row)
          0: begin
            row.bag = history.beats[i].user;
            row.key[255:0] = history.beats[i].data;
          end
          1: row.key[511:256] = history.beats[i].data;
          2: row.value[255:0] = history.beats[i].data;
          default: row.value[511:256] = history.beats[i].data;
        endcase
        if (beat_in_row == 3) begin
          complete_rows++;
          if (complete_rows > HISTORY_ROW_LIMIT) begin
            history.beats[i].events[0] = 1'b1;
          end else if (have_stored && row.bag < stored_bag) begin
            history.beats[i].events[1] = 1'b1;
          end else begin
            history.rows.push_back(row);
            have_stored = 1;
            stored_bag = row.bag;
          end
          beat_in_row = 0;
        end else begin
          if (history.beats[i].last) history.beats[i].events[2] = 1'b1;
          beat_in_row++;
        end
        history.events |= history.beats[i].events;
        if (history.beats[i].last) break;
      end
    endfunction

    // beats of one row; hist_tlast on beat last_beat and nothing after it
    function void append_row(history_t history, row_t row, int last_beat);
      logic [255:0] parts[4];
      parts[0] = row.key[255:0];
      parts[1] = row.key[511:256];
      parts[2] = row.value[255:0];
      parts[3] = row.value[511:256];
      for (int b = 0; b < 4; b++) begin
        hist_beat_t beat;
        beat.data = parts[b];
        beat.user = b == 0 ? row.bag : 2'(test_random.next());
        beat.last = b == last_beat;
        beat.events = '0;
        history.beats.push_back(beat);
        if (b == last_beat) return;
      end
    endfunction

    function history_t history_from_rows(row_t rows[$]);
      history_t history;
      history = new;
      if (rows.size() == 0) begin
        row_t empty;
        empty = '0;
        empty.key = random_vector(test_random, 0, 14);
        append_row(history, empty, 0);
      end
      foreach (rows[i]) append_row(history, rows[i], i == rows.size() - 1 ? 3 : -1);
      load_history(history);
      return history;
    endfunction

    // hist_tlast on the first beat of the first row
    function history_t empty_history();
      row_t none[$];
      return history_from_rows(none);
    endfunction

    function history_t random_history(random_source source, int row_limit, int empty_bag_percent);
      row_t rows[$];
      int budget;
      rows = {};
      budget = row_limit;
      for (int b = 0; b < 4; b++) begin
        int size;
        if (source.chance(empty_bag_percent) || budget == 0) continue;
        case (source.range(0, 9))
          0, 1, 2, 3: size = source.range(1, 4);
          4, 5, 6: size = source.range(5, 40);
          default: size = source.range(41, 160);
        endcase
        if (size > budget) size = budget;
        budget -= size;
        for (int r = 0; r < size; r++) rows.push_back(random_row(source, 2'(b)));
      end
      if (rows.size() == 0) rows.push_back(random_row(source, 2'(source.next())));
      return history_from_rows(rows);
    endfunction

    function history_t uniform_history(random_source source, int bag_rows[4]);
      row_t rows[$];
      rows = {};
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < bag_rows[b]; r++) rows.push_back(random_row(source, 2'(b)));
      end
      return history_from_rows(rows);
    endfunction

    task send_history(history_t history);
      history.number = sent_histories.size();
      foreach (history.beats[i]) hist_queue.push_back(history.beats[i]);
      sent_histories.push_back(history);
      pair_batches();
    endtask

    function batch_t send_batch(logic [511:0] queries[$]);
      batch_t batch;
      batch = new;
      batch.queries = queries;
      batch.configs = current_configs;
      batch.number = sent_batches.size();
      batch.first_result_cycle = -1;
      batch.has_reference = 0;
      batch.checked = 0;
      foreach (queries[i]) begin
        cand_beat_t beat;
        beat.data = queries[i][255:0];
        beat.last = 1'(cand_random.next());
        cand_queue.push_back(beat);
        beat.data = queries[i][511:256];
        beat.last = i == queries.size() - 1;
        cand_queue.push_back(beat);
      end
      sent_batches.push_back(batch);
      pair_batches();
      return batch;
    endfunction

    function batch_t send_random_batch(random_source source, int count);
      logic [511:0] queries[$];
      queries = {};
      for (int i = 0; i < count; i++) queries.push_back(random_vector(source, 3, 8));
      return send_batch(queries);
    endfunction

    //--------------------------------------------------------------------------------------------------------------
    // waiting and register checks

    function bit traffic_outstanding();
      return hist_queue.size() > 0 || cand_queue.size() > 0 || expected_candidates.size() > 0;
    endfunction

    task wait_idle(string what = "traffic");
      last_progress_cycle = clk_cycle;
      while (traffic_outstanding()) begin
        @(posedge clk);
        if (clk_cycle - last_progress_cycle > longint'(HANG_CYCLES)) begin
          fatal($sformatf("%s hangs: %0d history beats, %0d candidate beats and %0d candidates outstanding", what,
                          hist_queue.size(), cand_queue.size(), expected_candidates.size()));
        end
      end
    endtask

    task wait_ready(string what);
      longint start;
      start = clk_cycle;
      while (hist_tready !== 1'b1 || cand_tready !== 1'b1) begin
        @(posedge clk);
        if (clk_cycle - start > 4 * READY_BOUND_CYCLES) fatal($sformatf("%s: stream ready never rose", what));
      end
    endtask

    task set_config(logic [31:0] scale, logic [3:0] mask);
      wait_idle("configuration change");
      ahb_write(SCALE_ADDRESS, scale);
      ahb_write(MASK_ADDRESS, {28'h0, mask});
      wait_clk(CONFIG_SETTLE_CYCLES);
      register_config = '{scale: scale, mask: mask};
      current_configs = '{register_config};
    endtask

    function void rebase_done(longint value);
      done_base = value;
      completion_cycle = {};
      completion_uncertain = {};
    endfunction

    task check_done_count(string what);
      logic [31:0] data;
      longint total;
      longint uncertain;
      total = done_base + longint'(completion_cycle.size());
      uncertain = 0;
      foreach (completion_uncertain[i]) uncertain += completion_uncertain[i];
      ahb_read(DONE_ADDRESS, data);
      if (longint'(data) > total || longint'(data) < total - uncertain) begin
        fail($sformatf("%s: DONE_COUNT %0d, expected %0d to %0d", what, data, total - uncertain, total));
      end
      rebase_done(longint'(data));
    endtask

    task check_quiet_registers(string what);
      wait_idle(what);
      wait_clk(STATUS_SETTLE_CYCLES);
      check_error_register({what, ", ERROR"});
      check_register(STATUS_ADDRESS, STATUS_IDLE, {what, ", STATUS"});
      check_done_count(what);
    endtask

    task clear_errors(logic [3:0] bits);
      ahb_write(ERROR_ADDRESS, {28'h0, bits});
      error_events_seen &= ~bits;
      error_events_maybe &= ~bits;
    endtask

    task check_error_register(string what);
      logic [31:0] data;
      logic [3:0] allowed;
      allowed = error_events_seen | error_events_maybe;
      ahb_read(ERROR_ADDRESS, data);
      if (data[31:4] !== '0 || (data[3:0] & ~allowed) !== '0 || (data[3:0] & error_events_seen) !== error_events_seen)
      begin
        fail($sformatf("%s: register %h reads %h, expected %h with bits %b allowed", what, ERROR_ADDRESS, data,
                       error_events_seen, error_events_maybe));
      end
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // resets

    // rst_n falls at a given fraction of a clk period after an edge; the bench drops every expectation
    task assert_core_reset(real phase = 0.3);
      @(posedge clk);
      #(clk_period_ns * phase);
      rst_n = 1'b0;
      core_reset_active = 1'b1;
      hist_queue = {};
      cand_queue = {};
      expected_candidates = {};
      result_beat = 0;
      sent_histories = {};
      sent_batches = {};
      paired_batches = 0;

      // Release 1.1 may lose completions just before a core reset alone, so they are allowed to be missing unless
      // the run asks for an exact DONE_COUNT. ERROR gets no such allowance.
      if (!done_count_exact) begin
        foreach (completion_cycle[i]) begin
          if (clk_cycle - completion_cycle[i] < longint'(STATUS_SETTLE_CYCLES)) completion_uncertain[i] = 1;
        end
      end
    endtask

    task release_core_reset(int cycles, real phase = 0.3);
      repeat (cycles) @(posedge clk);
      #(clk_period_ns * phase);
      rst_n = 1'b1;
      core_reset_active = 1'b0;
      hist_first_cycle_taken = 1'b0;
      cand_first_cycle_taken = 1'b0;
    endtask

    // both edges at random points of the clock period, never shorter than the cycles given
    task core_reset(int cycles = CORE_RESET_CYCLES);
      real phase;
      phase = 0.1 + 0.4 * real'(test_random.range(0, 99)) / 100.0;
      assert_core_reset(phase);
      release_core_reset(cycles, phase + 0.4 * real'(test_random.range(0, 99)) / 100.0);
    endtask

    // The request is seen at the given number of hclk edges, so ahb_hresetn is sampled low exactly that often.
    // Batches that have not started may meet the default configuration.
    task assert_fabric_reset();
      #(HCLK_PERIOD_NS / 4.0);
      fabric_reset_request = 1'b1;
      foreach (sent_batches[i]) begin
        if (sent_batches[i].checked == 0) sent_batches[i].configs.push_back(DEFAULT_CONFIG);
      end
      if (current_configs.size() == 1 && current_configs[0] != DEFAULT_CONFIG) begin
        current_configs.push_back(DEFAULT_CONFIG);
      end
      @(posedge hclk);
    endtask

    task release_fabric_reset(int cycles, bit with_write = 0, logic [11:0] address = '0,
                              logic [31:0] data = '0);
      after_hclk(cycles - 1);
      if (with_write) begin
        ahb_op_t ops[$];
        ops = '{ahb_op(AHB_WRITE, address, data)};
        ops[0].release_reset = 1;
        void'(ahb_submit(ops));
      end else begin
        fabric_reset_request = 1'b0;
      end
      @(posedge hclk);
      while (ahb_hresetn !== 1'b1) @(posedge hclk);
      fabric_release_cycle = clk_cycle;
      error_events_seen = '0;
      error_events_maybe = '0;
      register_config = DEFAULT_CONFIG;
      rebase_done(0);
    endtask

    // after a fabric reset the core receives the default configuration
    task settle_default_config();
      wait_idle("default configuration");
      wait_clk(CONFIG_SETTLE_CYCLES);
      current_configs = '{DEFAULT_CONFIG};
    endtask

    // rst_n falls before the first clock edge, so the asynchronous reset acts at once
    task power_up(int core_cycles, int fabric_cycles);
      fork
        begin
          #(clk_period_ns * 0.1);
          rst_n = 1'b0;
          repeat (core_cycles) @(posedge clk);
          #(clk_period_ns * 0.7);
          rst_n = 1'b1;
          core_reset_active = 1'b0;
        end
        begin
          after_hclk(fabric_cycles - 1);
          fabric_reset_request = 1'b0;
          wait_hclk(2);
          fabric_release_cycle = clk_cycle;
        end
      join
      wait_ready("power-up");
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // workload: eight back-to-back 256-row histories of four 64-row bags, four candidates each

    task run_workload();
      int bags[4];
      batch_t batches[$];
      logic [31:0] id;
      longint start_ns;
      real interval;
      real scaled;
      bags = '{64, 64, 64, 64};
      ahb_read(ID_ADDRESS, id);
      $display("FIGURE value_lanes %0d", id[7:0]);
      if (id[31:8] !== 24'h4150_01 || int'(id[7:0]) != VALUE_LANES) fail($sformatf("ID reads %h", id));

      start_ns = longint'($realtime);
      $display("FIGURE workload_start_ns %0d", start_ns);
      for (int h = 0; h < 8; h++) begin
        send_history(uniform_history(test_random, bags));
        batches.push_back(send_random_batch(test_random, 4));
      end
      wait_idle("workload");
      $display("FIGURE workload_end_ns %0d", longint'($realtime));

      interval = real'(batches[7].first_result_cycle - batches[0].first_result_cycle) / 7.0;
      for (int b = 1; b < 8; b++) begin
        note($sformatf("batch %0d first result beat %0d cycles after batch %0d", b,
                       batches[b].first_result_cycle - batches[b - 1].first_result_cycle, b - 1));
      end
      $display("FIGURE sweep_cycles %0d", $rtoi(interval + 0.5));

      // the limit is stated for 16 value lanes, at which a row takes four cycles
      scaled = interval * real'(id[7:0]) / 16.0;
      if (scaled > real'(SWEEP_CYCLES_LIMIT)) begin
        fail($sformatf("sweep_cycles %.1f at %0d lanes is %.1f at 16, above %0d", interval, id[7:0], scaled,
                       SWEEP_CYCLES_LIMIT));
      end
      check_quiet_registers("workload");
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // random traffic with back-pressure, bag sizes, masks and scales

    task random_stream_settings();
      hist_gap_percent = test_random.chance(30) ? 0 : test_random.range(0, 60);
      cand_gap_percent = test_random.chance(30) ? 0 : test_random.range(0, 60);
      res_stall_percent = test_random.chance(30) ? 0 : test_random.range(0, 80);
    endtask

    task random_config();
      logic [31:0] scale;
      logic [3:0] mask;
      case (test_random.range(0, 3))
        0: scale = DEFAULT_SCALE;
        1: scale = {1'(test_random.next()), 8'(127 + test_random.range(-5, 1)), 23'(test_random.next())};
        2: scale = {1'b0, 8'(127 + test_random.range(-4, -1)), 23'(test_random.next())};
        default: scale = {1'(test_random.next()), 8'(127 + test_random.range(-8, 3)), 23'(test_random.next())};
      endcase
      mask = test_random.chance(15) ? 4'h0 : 4'(test_random.next());
      if (test_random.chance(40)) mask = 4'hF;
      set_config(scale, mask);
    endtask

    task random_traffic(int histories, int nan_percent);
      for (int h = 0; h < histories; h++) begin
        history_t history;
        if (h % 7 == 6) random_config();
        if (test_random.chance(25)) random_stream_settings();
        if (test_random.chance(4)) history = empty_history();
        else history = random_history(test_random, test_random.chance(30) ? 256 : test_random.range(1, 256), 25);

        // a NaN in one row of a pooled bag
        if (history.rows.size() > 0 && test_random.chance(nan_percent)) begin
          int r;
          r = test_random.range(0, history.rows.size() - 1);
          if (test_random.chance(50)) history.rows[r].key[8*test_random.range(0, 63) +: 8] = 8'h7F;
          else history.rows[r].value[8*test_random.range(0, 63) +: 8] = 8'hFF;
          history = history_from_rows(history.rows);
        end
        send_history(history);
        void'(send_random_batch(test_random, test_random.range(1, 9)));

        if (test_random.chance(30)) wait_clk(test_random.range(1, 600));
        while (expected_candidates.size() > 24) @(posedge clk);
      end
    endtask

    task run_random();
      random_stream_settings();
      random_traffic(36, 6);
      check_quiet_registers("random traffic");
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // protocol errors, NaN inputs and the ERROR register

    task expect_errors(logic [3:0] expected, string what);
      wait_idle(what);
      wait_clk(STATUS_SETTLE_CYCLES);
      if (error_events_seen !== expected) fail($sformatf("%s: bench expects error kinds %b, not %b", what,
                                                        error_events_seen, expected));
      check_register(ERROR_ADDRESS, {28'h0, expected}, what);
    endtask

    task run_errors();
      history_t history;
      row_t rows[$];
      int bags[4];
      int order[8];

      // rows beyond 256: three dropped rows
      bags = '{64, 64, 64, 67};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 2));
      expect_errors(4'b0001, "rows beyond 256");
      clear_errors(4'b0001);
      check_register(ERROR_ADDRESS, 0, "rows beyond 256 cleared");

      // bags out of order: two dropped rows
      rows = {};
      order = '{0, 0, 2, 1, 2, 3, 1, 3};
      foreach (order[i]) rows.push_back(random_row(test_random, 2'(order[i])));
      history = new;
      foreach (rows[i]) append_row(history, rows[i], i == rows.size() - 1 ? 3 : -1);
      load_history(history);
      if (history.rows.size() != 6) fail("bench: out-of-order history keeps the wrong rows");
      send_history(history);
      void'(send_random_batch(test_random, 3));
      expect_errors(4'b0010, "bags out of order");
      clear_errors(4'b0010);

      // histories ending on beat 0, 1 and 2 of a row, and an empty history
      for (int last_beat = 0; last_beat < 3; last_beat++) begin
        history = new;
        for (int r = 0; r < 5; r++) append_row(history, random_row(test_random, 2'(r / 2)), -1);
        append_row(history, random_row(test_random, 2'd3), last_beat);
        load_history(history);
        send_history(history);
        void'(send_random_batch(test_random, 2));
      end
      send_history(empty_history());
      void'(send_random_batch(test_random, 5));
      expect_errors(4'b0100, "histories ending mid-row");

      // W1C: a write of 0 and of the upper bits changes nothing
      ahb_write(ERROR_ADDRESS, 32'h0);
      ahb_write(ERROR_ADDRESS, 32'hFFFF_FFF0);
      check_register(ERROR_ADDRESS, 32'h4, "ERROR after writes without bits 3:0");
      clear_errors(4'b0100);

      // NaN in a key of bag 1 and a value of bag 2, then the same history with bag 2 masked
      rows = {};
      for (int r = 0; r < 24; r++) rows.push_back(random_row(test_random, 2'(r / 6)));
      rows[8].key[8*13 +: 8] = 8'hFF;
      rows[15].value[8*40 +: 8] = 8'h7F;
      send_history(history_from_rows(rows));
      void'(send_random_batch(test_random, 3));
      expect_errors(4'b1000, "NaN inputs");
      clear_errors(4'b1000);
      check_register(ERROR_ADDRESS, 0, "NaN cleared");
      rows[8].key[8*13 +: 8] = 8'h11;
      set_config(DEFAULT_SCALE, 4'b1011);
      send_history(history_from_rows(rows));
      void'(send_random_batch(test_random, 2));
      expect_errors(4'b0000, "NaN in a masked bag");
      set_config(DEFAULT_SCALE, DEFAULT_MASK);

      // A batch of 32 candidates against one history takes each of the eight result slots of every slice. Bag 1
      // holds a NaN the first time and not the second, so each slot must show 0x7FC0 and then clean words.
      rows = {};
      for (int r = 0; r < 8; r++) rows.push_back(random_row(test_random, 2'(r / 2)));
      rows[3].value[8*21 +: 8] = 8'hFF;
      send_history(history_from_rows(rows));
      void'(send_random_batch(test_random, 32));
      expect_errors(4'b1000, "NaN bag in every result slot");
      clear_errors(4'b1000);
      rows[3].value[8*21 +: 8] = 8'h3A;
      send_history(history_from_rows(rows));
      void'(send_random_batch(test_random, 32));
      expect_errors(4'b0000, "result slots after a NaN bag");
      nan_single_events();

      // a NaN query
      send_history(random_history(test_random, 40, 0));
      begin
        logic [511:0] queries[$];
        queries = '{random_vector(test_random, 3, 8), random_vector(test_random, 3, 8)};
        queries[1][8*63 +: 8] = 8'h7F;
        void'(send_batch(queries));
      end
      expect_errors(4'b1000, "NaN query");

      // several kinds at once, cleared one at a time
      bags = '{0, 0, 0, 258};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 1));
      expect_errors(4'b1001, "rows beyond 256 with NaN pending");
      clear_errors(4'b1000);
      check_register(ERROR_ADDRESS, 32'h1, "NaN bit cleared alone");
      clear_errors(4'b0001);
      check_register(ERROR_ADDRESS, 32'h0, "all cleared");

      error_clear_race();
      check_quiet_registers("errors");
    endtask

    // longest run of reads with the bit set among the transfers given, and how many separate runs there were
    function void set_runs(int first, int last, int bit_index, output int longest, output int runs);
      int run;
      run = 0;
      longest = 0;
      runs = 0;
      for (int s = first; s <= last; s++) begin
        if (ahb_read_data.exists(s)) begin
          if (ahb_read_data[s][bit_index]) begin
            if (run == 0) runs++;
            run++;
          end else begin
            run = 0;
          end
          if (run > longest) longest = run;
          ahb_read_data.delete(s);
        end
      end
    endfunction

    // One NaN bag of one candidate is one event. ERROR bit 3 is cleared every fourth hclk cycle and read in the
    // cycles between while the candidate completes, so a bag counted more than once would set the bit again after
    // a clear. An event that lands in the cycle before a clear is never read, so the pattern starts in each phase
    // and the bit must show in one run at most each time, and in some trial at all. Each trial puts the NaN into
    // another bag and the candidate into another slice.
    task nan_single_events();
      single_event_trials = 0;
      for (int trial = 0; trial < 8; trial++) begin
        ahb_op_t ops[$];
        row_t rows[$];
        int last;
        int first;
        int longest;
        int runs;
        rows = {};
        for (int r = 0; r < 8; r++) rows.push_back(random_row(test_random, 2'(r / 2)));
        rows[2 * (trial % 4) + 1].value[8*(9 * trial) +: 8] = 8'h7F;
        send_history(history_from_rows(rows));
        cand_hold = 1'b1;
        void'(send_random_batch(test_random, 1));
        wait_clk(400);

        ops = {};
        for (int i = 0; i < trial % 4; i++) ops.push_back(ahb_op(AHB_IDLE, ERROR_ADDRESS));
        for (int i = 0; i < 600; i++) begin
          if (i % 4 == 0) ops.push_back(ahb_op(AHB_WRITE, ERROR_ADDRESS, 32'h8));
          else ops.push_back(ahb_op(AHB_READ, ERROR_ADDRESS));
        end
        last = ahb_submit(ops);
        first = last - ops.size() + 1;
        wait_hclk(8);
        cand_hold = 1'b0;
        ahb_wait(last);
        set_runs(first, last, 3, longest, runs);
        if (runs > 1) fail($sformatf("one NaN bag of one candidate set ERROR bit 3 %0d times", runs));
        if (runs == 1) single_event_trials++;
        wait_idle("single NaN events");
        wait_clk(STATUS_SETTLE_CYCLES);
        error_events_seen[3] = 1'b0;
        check_register(ERROR_ADDRESS, 0, "single NaN event cleared");
      end
      report_single_events();
    endtask

    function void report_single_events();
      note($sformatf("single NaN events: seen in %0d of 8 trials", single_event_trials));
      if (single_event_trials == 0) fail("single NaN events: ERROR bit 3 never showed");
    endfunction

    // A clear and a new error in the same cycle must leave the bit set. ERROR is cleared every fourth hclk cycle and
    // read in the three cycles between while a history ending mid-row raises one event. Only an event that lands on
    // a clear and wins shows in three reads in a row, so the sweep must see that at least once.
    task error_clear_race();
      set_wins_seen = 0;
      lost_runs = 0;
      for (int offset = 0; offset < 32; offset++) begin
        ahb_op_t ops[$];
        int last;
        int runs;
        int longest;
        int first;
        history_t history;

        // the erroneous history waits until the pattern runs
        history = new;
        for (int r = 0; r < 3; r++) append_row(history, random_row(test_random, 2'd1), -1);
        append_row(history, random_row(test_random, 2'd2), 1);
        load_history(history);
        hist_hold = 1'b1;
        send_history(history);
        void'(send_random_batch(test_random, 1));

        // the pattern starts in every phase against the free-running status transfers
        ops = {};
        for (int i = 0; i < offset % 4; i++) ops.push_back(ahb_op(AHB_IDLE, ERROR_ADDRESS));
        for (int i = 0; i < 120; i++) begin
          if (i % 4 == 0) ops.push_back(ahb_op(AHB_WRITE, ERROR_ADDRESS, 32'h4));
          else ops.push_back(ahb_op(AHB_READ, ERROR_ADDRESS));
        end
        last = ahb_submit(ops);
        first = last - ops.size() + 1;
        wait_hclk(6);
        wait_clk(offset / 4);
        hist_hold = 1'b0;
        ahb_wait(last);

        set_runs(first, last, 2, longest, runs);
        if (longest >= 3) set_wins_seen++;
        if (longest == 0) lost_runs++;
        wait_idle("clear race");
        error_events_seen[2] = 1'b0;
        clear_errors(4'b0100);
        check_register(ERROR_ADDRESS, 0, "clear race settled");
      end
      report_clear_race();
    endtask

    // The simulator in use drops stores made inside a loop that holds calls when they are read after the loop in
    // the same method, so the counts are read here.
    function void report_clear_race();
      note($sformatf("clear race: the event met a clear %0d times, was never seen %0d times", set_wins_seen,
                     lost_runs));
      if (set_wins_seen == 0) fail("clear race: no event met a clear in the same cycle, or the clear won");
    endfunction

    //--------------------------------------------------------------------------------------------------------------
    // review findings and directed bag shapes

    function logic [7:0] fp8_of_integer(int value);
      // exact E4M3 code of a small integer such as 1, 9, 10, 64 or 96
      for (int code = 0; code < 127; code++) begin
        if (fp8_real(8'(code)) == real'(value)) return 8'(code);
      end
      return 8'h00;
    endfunction

    task run_review();
      int bags[4];
      row_t rows[$];
      row_t high;
      row_t low;
      logic [511:0] queries[$];

      // R1: one high row and 63 rows about 15.5 below it, the maximum first and then last
      high = '0;
      high.key[7:0] = fp8_of_integer(96);
      high.value = repeated(fp8_of_integer(1));
      rows = {};
      for (int i = 0; i < 63; i++) begin
        low = '0;
        low.key[7:0] = fp8_of_integer(i % 4 != 0 ? 10 : 9);
        low.value = {{32{8'h7E}}, {32{i % 5 != 0 ? 8'hFE : 8'h40}}};
        if (i % 3 == 0) low.value[255:0] = {32{8'h7D}};
        rows.push_back(low);
      end
      queries = {};
      for (int i = 0; i < 4; i++) begin
        logic [511:0] query;
        query = '0;
        query[7:0] = i == 0 ? 8'h38 : 8'(8'h38 - 8 * i);
        query[15:8] = 8'(i * 3);
        queries.push_back(query);
      end
      rows.push_front(high);
      send_history(history_from_rows(rows));
      void'(send_batch(queries));
      void'(rows.pop_front());
      rows.push_back(high);
      send_history(history_from_rows(rows));
      void'(send_batch(queries));
      wait_idle("R1");

      // R2: bag 3 empty; BAG_MASK 1110 with a one-row history in bag 0; BAG_MASK 0
      bags = '{20, 7, 33, 0};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 4));
      set_config(DEFAULT_SCALE, 4'b1110);
      send_history(history_from_rows('{random_row(test_random, 2'd0)}));
      void'(send_random_batch(test_random, 4));
      send_history(history_from_rows('{random_row(test_random, 2'd0)}));
      void'(send_random_batch(test_random, 1));
      set_config(DEFAULT_SCALE, 4'b0000);
      bags = '{5, 6, 7, 8};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 6));
      set_config(DEFAULT_SCALE, DEFAULT_MASK);

      // R3: four 64-row bags, then eight one-row histories, the last with a batch of eight
      bags = '{64, 64, 64, 64};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 4));
      for (int h = 0; h < 8; h++) begin
        send_history(history_from_rows('{random_row(test_random, 2'(h % 4))}));
        void'(send_random_batch(test_random, h == 7 ? 8 : 4));
      end
      wait_idle("R3");

      // R4: bags of 1, 2, 3 and 250 rows, and of 250, 3, 2 and 1
      bags = '{1, 2, 3, 250};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 4));
      bags = '{250, 3, 2, 1};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 6));

      // a 64-row bag followed by a one-row bag; a sweep ending on a long bag before one starting with a one-row bag
      bags = '{64, 1, 0, 0};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 4));
      bags = '{0, 0, 30, 120};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 4));
      bags = '{1, 0, 1, 0};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 4));
      bags = '{1, 2, 1, 100};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 9));
      wait_idle("bag shapes");

      full_queues();

      // SCORE_SCALE changed between two back-to-back histories
      scale_between_histories();
      check_quiet_registers("review");
    endtask

    // Batches of 16 candidates before any history give each slice four queries per batch, so sixteen batches fill
    // all four queues to their 64 queries and cand_tready must then stay low. The histories follow and every
    // query must come out against its own history.
    task full_queues();
      int offered;
      int taken;
      for (int b = 0; b < 17; b++) void'(send_random_batch(test_random, 16));
      offered = cand_queue.size();
      last_progress_cycle = clk_cycle;
      while (clk_cycle - last_progress_cycle < 300) @(posedge clk);
      taken = offered - cand_queue.size();
      note($sformatf("full queues: %0d of %0d candidate beats taken before cand_tready stayed low", taken, offered));
      if (taken < 2 * 4 * QUERY_SLOTS) fail($sformatf("cand_tready low after %0d candidate beats", taken));
      if (cand_tready !== 1'b0) fail("cand_tready high with every query queue full");
      for (int h = 0; h < 17; h++) send_history(random_history(test_random, 6, 30));
      wait_idle("full queues");
    endtask

    // The first batch sweeps three times; once its first result is out its configuration is captured, and the new
    // scale is written long before the second batch can start.
    task scale_between_histories();
      int bags[4];
      batch_t first;
      batch_t second;
      logic [31:0] new_scale;
      set_config(32'h3E80_0000, DEFAULT_MASK);
      new_scale = 32'hBF20_0000;
      bags = '{40, 80, 60, 76};
      send_history(uniform_history(test_random, bags));
      first = send_random_batch(test_random, 9);
      bags = '{70, 60, 50, 76};
      send_history(uniform_history(test_random, bags));
      current_configs = '{'{scale: new_scale, mask: DEFAULT_MASK}};
      second = send_random_batch(test_random, 5);
      while (first.first_result_cycle < 0) @(posedge clk);
      ahb_write(SCALE_ADDRESS, new_scale);
      register_config.scale = new_scale;
      wait_idle("scale between histories");
      set_config(DEFAULT_SCALE, DEFAULT_MASK);
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // the model's cross-check vectors through the design

    task run_numerics();
      for (int c = 0; c < CASE_COUNT; c++) begin
        row_t rows[$];
        batch_t batch;
        logic [511:0] queries[$];
        rows = {};
        for (int r = 0; r < CASE_ROW_COUNT[c]; r++) rows.push_back(row_t'(CASE_ROWS[CASE_FIRST_ROW[c] + r]));
        if (CASE_SCALE[c] != register_config.scale || CASE_MASK[c] != register_config.mask) begin
          set_config(CASE_SCALE[c], CASE_MASK[c]);
        end
        send_history(history_from_rows(rows));
        queries = '{CASE_QUERY[c]};
        batch = send_batch(queries);
        batch.has_reference = 1;
        batch.reference = CASE_WORDS[c];
        batch.reference_nan = CASE_NAN[c];
        if (c % 8 == 7) random_stream_settings();
      end
      check_quiet_registers("numerics");
      set_config(DEFAULT_SCALE, DEFAULT_MASK);
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // AHB-Lite register map

    task run_registers();
      logic [31:0] data;
      ahb_op_t ops[$];
      int last;
      logic [31:0] patterns[4];
      logic [11:0] unlisted[7];

      // reset values
      check_register(ID_ADDRESS, {24'h4150_01, 8'(VALUE_LANES)}, "ID");
      check_register(SCALE_ADDRESS, DEFAULT_SCALE, "SCORE_SCALE reset");
      check_register(MASK_ADDRESS, {28'h0, DEFAULT_MASK}, "BAG_MASK reset");
      check_register(ERROR_ADDRESS, 0, "ERROR reset");
      check_register(DONE_ADDRESS, 0, "DONE_COUNT reset");
      wait_clk(STATUS_SETTLE_CYCLES);
      check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS idle");

      // read and write patterns
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
      foreach (patterns[i]) begin
        ahb_write(SCALE_ADDRESS, patterns[i]);
        check_register(SCALE_ADDRESS, patterns[i], "SCORE_SCALE pattern");
        ahb_write(MASK_ADDRESS, patterns[i]);
        check_register(MASK_ADDRESS, {28'h0, patterns[i][3:0]}, "BAG_MASK pattern");
      end

      // narrow writes are ignored, narrow reads return the word
      ahb_write(SCALE_ADDRESS, 32'h1234_5678);
      ahb_write(SCALE_ADDRESS, 32'hDEAD_BEEF, 3'd0);
      ahb_write(SCALE_ADDRESS, 32'hDEAD_BEEF, 3'd1);
      ahb_write(MASK_ADDRESS, 32'h0000_0003, 3'd0);
      check_register(SCALE_ADDRESS, 32'h1234_5678, "SCORE_SCALE after narrow writes");
      check_register(MASK_ADDRESS, {28'h0, patterns[3][3:0]}, "BAG_MASK after a narrow write");
      ahb_read(SCALE_ADDRESS, data, 3'd0);
      if (data !== 32'h1234_5678) fail($sformatf("byte read of SCORE_SCALE returns %h", data));
      ahb_read(SCALE_ADDRESS, data, 3'd1);
      if (data !== 32'h1234_5678) fail($sformatf("halfword read of SCORE_SCALE returns %h", data));

      // read-only registers ignore writes
      ahb_write(ID_ADDRESS, 32'h0);
      ahb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
      ahb_write(DONE_ADDRESS, 32'h5555_5555);
      check_register(ID_ADDRESS, {24'h4150_01, 8'(VALUE_LANES)}, "ID after a write");
      check_register(DONE_ADDRESS, 0, "DONE_COUNT after a write");

      // unlisted offsets read zero and change nothing, including aliases of listed ones
      unlisted = '{12'h018, 12'h01C, 12'h104, 12'h404, 12'h808, 12'hFFC, 12'h7F4};
      foreach (unlisted[i]) begin
        ahb_write(unlisted[i], 32'hFFFF_FFFF);
        check_register(unlisted[i], 32'h0, "unlisted offset");
      end
      check_register(SCALE_ADDRESS, 32'h1234_5678, "SCORE_SCALE after unlisted writes");
      check_register(MASK_ADDRESS, {28'h0, patterns[3][3:0]}, "BAG_MASK after unlisted writes");
      check_register(ERROR_ADDRESS, 0, "ERROR after unlisted writes");

      // back-to-back transfers: a read right after a write sees the new word
      ops = '{ahb_op(AHB_WRITE, SCALE_ADDRESS, 32'hCAFE_0001), ahb_op(AHB_READ, SCALE_ADDRESS),
              ahb_op(AHB_WRITE, MASK_ADDRESS, 32'h9), ahb_op(AHB_WRITE, SCALE_ADDRESS, 32'hCAFE_0002),
              ahb_op(AHB_READ, MASK_ADDRESS), ahb_op(AHB_READ, SCALE_ADDRESS), ahb_op(AHB_READ, ID_ADDRESS)};
      last = ahb_submit(ops);
      ahb_wait(last);
      if (ahb_read_data[last - 5] !== 32'hCAFE_0001) begin
        fail($sformatf("read right after a write returns %h", ahb_read_data[last - 5]));
      end
      if (ahb_read_data[last - 2] !== 32'h9) fail($sformatf("BAG_MASK in a burst reads %h", ahb_read_data[last - 2]));
      if (ahb_read_data[last - 1] !== 32'hCAFE_0002) begin
        fail($sformatf("SCORE_SCALE in a burst reads %h", ahb_read_data[last - 1]));
      end
      if (ahb_read_data[last] !== {24'h4150_01, 8'(VALUE_LANES)}) fail("ID in a burst");
      ahb_read_data.delete();

      // transfers that are not taken: hsel low, BUSY, and hready low while another slave holds the bus
      for (int kind = 0; kind < 3; kind++) begin
        ops = '{ahb_op(AHB_WRITE, SCALE_ADDRESS, 32'h1111_1111 * (kind + 1)), ahb_op(AHB_READ, SCALE_ADDRESS)};
        ops[0].not_selected = kind == 0;
        ops[0].busy = kind == 1;
        ops[0].bus_stall = kind == 2;
        last = ahb_submit(ops);
        ahb_wait(last);
        if (ahb_read_data[last] !== 32'hCAFE_0002) begin
          fail($sformatf("a transfer that is not taken (%0d) changed SCORE_SCALE to %h", kind, ahb_read_data[last]));
        end
        ahb_read_data.delete();
      end

      // an address phase held with hready low is taken once hready rises
      ops = '{ahb_op(AHB_WRITE, MASK_ADDRESS, 32'h2), ahb_op(AHB_WRITE, MASK_ADDRESS, 32'h2),
              ahb_op(AHB_READ, MASK_ADDRESS)};
      ops[0].bus_stall = 1;
      last = ahb_submit(ops);
      ahb_wait(last);
      if (ahb_read_data[last] !== 32'h2) fail($sformatf("a held write leaves BAG_MASK %h", ahb_read_data[last]));
      ahb_read_data.delete();

      // DONE_COUNT counts candidates, STATUS shows busy while work is queued
      set_config(DEFAULT_SCALE, DEFAULT_MASK);
      for (int h = 0; h < 3; h++) begin
        send_history(random_history(test_random, 200, 10));
        void'(send_random_batch(test_random, 1 + h * 3));
      end
      res_hold = 1'b1;
      wait_clk(3000);
      ahb_read(STATUS_ADDRESS, data);
      if (data[31] !== 1'b1 || data[4] !== 1'b1 || data[5] !== 1'b1 || data[30:6] !== '0)
        fail($sformatf("STATUS %h while results wait", data));
      if (data[31] !== |data[4:0]) fail($sformatf("STATUS busy bit does not match %h", data));
      res_hold = 1'b0;
      check_quiet_registers("registers");
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // core reset

    // traffic cut by a core reset at a random point, then fresh traffic that must come out right
    task core_reset_mid_traffic(int wait_cycles, int reset_cycles, bit hold_results = 0);
      random_stream_settings();
      res_hold = hold_results;
      for (int h = 0; h < 4; h++) begin
        send_history(random_history(test_random, 256, 20));
        void'(send_random_batch(test_random, test_random.range(1, 9)));
      end
      wait_clk(wait_cycles);
      core_reset(reset_cycles);
      res_hold = 1'b0;
      wait_ready("core reset in mid-traffic");
      for (int h = 0; h < 2; h++) begin
        send_history(random_history(test_random, 120, 20));
        void'(send_random_batch(test_random, test_random.range(1, 6)));
      end
      wait_idle("after a core reset");
    endtask

    // R11: configuration written during the reset while the core's own request still carries the old one, and a
    // two-row history with one candidate offered before the ready flag is set. The bag is one whose mask bit the
    // write changes, so a batch that starts on the first capture comes out wrong.
    task core_reset_first_cycle(logic [31:0] scale, logic [3:0] mask);
      history_t history;
      int bag;
      bag = 0;
      while (bag < 3 && mask[bag] == register_config.mask[bag]) bag++;
      assert_core_reset(0.5);
      wait_clk(12);
      ahb_write(SCALE_ADDRESS, scale);
      ahb_write(MASK_ADDRESS, {28'h0, mask});
      register_config = '{scale: scale, mask: mask};
      current_configs = '{register_config};
      history = history_from_rows('{random_row(test_random, 2'(bag)), random_row(test_random, 2'(bag))});
      release_core_reset(CORE_RESET_CYCLES, 0.5);
      hist_gap_percent = 0;
      cand_gap_percent = 0;
      send_history(history);
      void'(send_random_batch(test_random, 1));
      wait_ready("first cycle after a core reset");
      wait_clk(2);
      if (!hist_first_cycle_taken) fail("no history beat was taken in the first cycle of hist_tready");
      if (!cand_first_cycle_taken) fail("no candidate beat was taken in the first cycle of cand_tready");
      wait_idle("first cycle after a core reset");
    endtask

    // R9 and R11 on the core side: a core reset in each cycle of a configuration transfer; the first batch after the
    // release uses the value written before it
    task core_reset_config_sweep(int offsets);
      logic [31:0] scale_a;
      logic [31:0] scale_b;
      int bags[4];
      scale_a = 32'h3F9D_70A4;
      scale_b = 32'h3E4C_CCCD;
      bags = '{2, 1, 3, 2};
      for (int offset = 0; offset < offsets; offset++) begin
        logic [31:0] scale;
        logic [3:0] mask;
        scale = offset % 2 != 0 ? scale_a : scale_b;
        mask = offset % 2 != 0 ? 4'b1011 : 4'b0111;
        ahb_write(SCALE_ADDRESS, scale);
        fork
          ahb_write(MASK_ADDRESS, {28'h0, mask});
          begin
            wait_clk(offset);
            assert_core_reset(0.1 + 0.8 * real'(offset % 10) / 10.0);
          end
        join
        register_config = '{scale: scale, mask: mask};
        current_configs = '{register_config};
        send_history(uniform_history(test_random, bags));
        void'(send_random_batch(test_random, 1));
        release_core_reset(CORE_RESET_CYCLES, 0.9);
        wait_idle("core reset in a configuration transfer");
      end
    endtask

    // R10 on the core side: a core reset in each cycle after a status snapshot arrives; no ERROR bit may appear and
    // DONE_COUNT may not jump, although the core's wrapping counts restart
    task core_reset_status_sweep(int offsets);
      int bags[4];
      bags = '{3, 0, 2, 1};
      for (int offset = 0; offset < offsets; offset++) begin
        send_history(empty_history());
        void'(send_random_batch(test_random, 1));
        wait_idle("status sweep");
        wait_clk(STATUS_SETTLE_CYCLES);
        clear_errors(4'b0100);
        send_history(uniform_history(test_random, bags));
        void'(send_random_batch(test_random, 1 + offset % 3));
        wait_idle("status sweep");
        wait_done_arrival();
        wait_clk(offset);
        assert_core_reset(0.25 + 0.5 * real'(offset % 4) / 4.0);
        foreach (completion_uncertain[i]) completion_uncertain[i] = 0;
        release_core_reset(CORE_RESET_CYCLES, 0.9);
        wait_ready("core reset in a status transfer");
        wait_clk(STATUS_SETTLE_CYCLES);
        check_register(ERROR_ADDRESS, 0, $sformatf("core status sweep offset %0d", offset));
        check_done_count($sformatf("core status sweep offset %0d", offset));
      end
    endtask

    // Read DONE_COUNT every hclk cycle until it shows every completed candidate. The cycle it arrives in is a
    // status snapshot's capture, a reference for sweeping a reset across the next transfers.
    task wait_done_arrival();
      longint start;
      longint total;
      bit late;
      total = done_base + longint'(completion_cycle.size());
      ahb_poll_address = DONE_ADDRESS;
      ahb_poll_value = 32'hFFFF_FFFF;
      ahb_poll_enable = 1'b1;
      wait_hclk(3);
      late = ahb_poll_value == 32'(total);
      start = hclk_cycle;
      while (ahb_poll_value != 32'(total)) begin
        @(posedge hclk);
        if (hclk_cycle - start > 3000) begin
          ahb_poll_enable = 1'b0;
          fail($sformatf("DONE_COUNT reads %0d, not %0d", ahb_poll_value, total));
          return;
        end
      end
      ahb_poll_enable = 1'b0;
      if (late) marker_late++;
      foreach (completion_uncertain[i]) completion_uncertain[i] = 0;
    endtask

    task run_core_reset();
      set_config(32'h3E00_0000, 4'b1101);

      // each reset alone in mid-traffic: while loading, sweeping and draining results
      core_reset_mid_traffic(200, CORE_RESET_CYCLES);
      core_reset_mid_traffic(1500, 40);
      core_reset_mid_traffic(2500, CORE_RESET_CYCLES, 1);
      check_register(SCALE_ADDRESS, 32'h3E00_0000, "SCORE_SCALE kept through core resets");
      check_register(MASK_ADDRESS, 32'hD, "BAG_MASK kept through core resets");
      check_quiet_registers("core resets in mid-traffic");

      // R11: traffic in the first cycle after the release, with configuration written during the reset
      core_reset_first_cycle(32'h3F00_0000, 4'b0110);
      core_reset_first_cycle(32'hBE80_0000, 4'b1001);
      check_quiet_registers("first cycle after a core reset");

      core_reset_config_sweep(36);
      check_quiet_registers("core reset in configuration transfers");
      core_reset_status_sweep(24);
      check_quiet_registers("core reset in status transfers");
      note($sformatf("status sweeps that found DONE_COUNT already moved: %0d", marker_late));
      note($sformatf("longest wait for stream ready after a core reset: %0d cycles", ready_latency_worst));
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // fabric reset

    // R9: a fabric reset in each cycle of a configuration transfer, with a batch starting around it. The batch may use
    // the old, the new or the default value of each register, never a mix; the next batch uses the defaults.
    task fabric_reset_config_sweep(int offsets);
      config_t old_config;
      config_t new_config;
      logic [31:0] scales[3];
      logic [3:0] masks[3];
      int bags[4];
      bags = '{3, 2, 4, 3};
      old_config = '{scale: 32'h3F9D_70A4, mask: 4'b0110};
      new_config = '{scale: 32'h3E4C_CCCD, mask: 4'b1011};
      scales = '{old_config.scale, new_config.scale, DEFAULT_SCALE};
      masks = '{old_config.mask, new_config.mask, DEFAULT_MASK};
      for (int offset = 0; offset < offsets; offset++) begin
        batch_t batch;
        set_config(old_config.scale, old_config.mask);
        send_history(uniform_history(test_random, bags));
        wait_idle("fabric reset sweep set-up");
        cand_hold = 1'b1;
        batch = send_random_batch(test_random, 1);
        batch.configs = {};
        foreach (scales[s]) begin
          foreach (masks[m]) batch.configs.push_back('{scale: scales[s], mask: masks[m]});
        end
        after_hclk();
        fork
          begin
            ahb_op_t ops[$];
            ops = '{ahb_op(AHB_WRITE, SCALE_ADDRESS, new_config.scale),
                    ahb_op(AHB_WRITE, MASK_ADDRESS, {28'h0, new_config.mask})};
            void'(ahb_submit(ops));
          end
          begin
            after_hclk(1 + offset);
            fabric_reset_request = 1'b1;
            after_hclk(FABRIC_RESET_CYCLES);
            fabric_reset_request = 1'b0;
          end
          begin
            after_clk(offset + offset / 2);
            cand_hold = 1'b0;
          end
        join
        wait_hclk(2);
        fabric_release_cycle = clk_cycle;
        rebase_done(0);
        error_events_seen = '0;
        error_events_maybe = '0;
        register_config = DEFAULT_CONFIG;
        wait_idle("fabric reset in a configuration transfer");
        settle_default_config();
        check_register(SCALE_ADDRESS, DEFAULT_SCALE, "SCORE_SCALE after the fabric reset");
        check_register(MASK_ADDRESS, {28'h0, DEFAULT_MASK}, "BAG_MASK after the fabric reset");
        send_history(uniform_history(test_random, bags));
        void'(send_random_batch(test_random, 1));
        wait_idle("batch after the fabric reset");
      end
    endtask

    // R10 on the fabric side: after a fabric reset in a status transfer ERROR and DONE_COUNT start from zero
    task fabric_reset_status_sweep(int offsets);
      int bags[4];
      bags = '{1, 2, 0, 2};
      for (int offset = 0; offset < offsets; offset++) begin
        send_history(empty_history());
        void'(send_random_batch(test_random, 1));
        send_history(uniform_history(test_random, bags));
        void'(send_random_batch(test_random, 2));
        wait_idle("fabric status sweep");
        wait_done_arrival();
        wait_hclk(offset);
        assert_fabric_reset();
        release_fabric_reset(FABRIC_RESET_CYCLES);
        wait_clk(STATUS_SETTLE_CYCLES);
        check_register(ERROR_ADDRESS, 0, $sformatf("fabric status sweep offset %0d", offset));
        check_register(DONE_ADDRESS, 0, $sformatf("fabric status sweep offset %0d", offset));
        settle_default_config();
        send_history(uniform_history(test_random, bags));
        void'(send_random_batch(test_random, 3));
        check_quiet_registers($sformatf("fabric status sweep offset %0d", offset));
      end
    endtask

    // a long fabric reset while the core completes candidates; DONE_COUNT counts only what completes after it
    task long_fabric_reset();
      int bags[4];
      batch_t first;
      set_config(32'h3F40_0000, 4'b0111);
      bags = '{30, 60, 40, 50};
      first = null;
      for (int h = 0; h < 4; h++) begin
        batch_t batch;
        send_history(uniform_history(test_random, bags));
        batch = send_random_batch(test_random, 6);
        if (h == 0) first = batch;
      end
      while (first.first_result_cycle < 0) @(posedge clk);
      assert_fabric_reset();
      first.configs = '{'{scale: 32'h3F40_0000, mask: 4'b0111}};
      #(10000.0 - 400.0 * clk_period_ns);
      res_hold = 1'b1;
      wait_clk(200);
      after_hclk();
      fabric_reset_request = 1'b0;
      wait_hclk(2);
      fabric_release_cycle = clk_cycle;
      rebase_done(0);
      error_events_seen = '0;
      error_events_maybe = '0;
      register_config = DEFAULT_CONFIG;
      wait_clk(STATUS_SETTLE_CYCLES);
      res_hold = 1'b0;
      check_register(DONE_ADDRESS, 0, "DONE_COUNT right after a long fabric reset");
      wait_idle("long fabric reset");
      check_quiet_registers("long fabric reset");
      settle_default_config();
    endtask

    task run_fabric_reset();

      // R8: a write in the first cycle after the reset, read back
      set_config(32'h4000_0000, 4'b0011);
      assert_fabric_reset();
      release_fabric_reset(FABRIC_RESET_CYCLES, 1, SCALE_ADDRESS, 32'h3DCC_CCCD);
      check_register(SCALE_ADDRESS, 32'h3DCC_CCCD, "write in the first cycle after the fabric reset");
      check_register(MASK_ADDRESS, {28'h0, DEFAULT_MASK}, "BAG_MASK after the fabric reset");
      check_register(ERROR_ADDRESS, 0, "ERROR after the fabric reset");
      register_config.scale = 32'h3DCC_CCCD;
      wait_clk(CONFIG_SETTLE_CYCLES);
      current_configs = '{register_config};
      send_history(random_history(test_random, 64, 0));
      void'(send_random_batch(test_random, 3));
      wait_idle("after R8");

      // a fabric reset alone in mid-traffic, results held around the release
      set_config(32'h3E20_0000, 4'b1110);
      for (int h = 0; h < 4; h++) begin
        send_history(random_history(test_random, 200, 20));
        void'(send_random_batch(test_random, test_random.range(2, 7)));
      end
      random_stream_settings();
      wait_clk(1200);
      assert_fabric_reset();
      res_hold = 1'b1;
      release_fabric_reset(FABRIC_RESET_CYCLES + 5);
      wait_clk(STATUS_SETTLE_CYCLES);
      res_hold = 1'b0;
      check_register(SCALE_ADDRESS, DEFAULT_SCALE, "SCORE_SCALE after a fabric reset in mid-traffic");
      wait_idle("fabric reset in mid-traffic");
      settle_default_config();
      check_quiet_registers("fabric reset in mid-traffic");
      hist_gap_percent = 0;
      cand_gap_percent = 0;
      res_stall_percent = 0;

      long_fabric_reset();
      fabric_reset_config_sweep(20);
      check_quiet_registers("fabric reset in configuration transfers");
      fabric_reset_status_sweep(12);
      note($sformatf("status sweeps that found DONE_COUNT already moved: %0d", marker_late));
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // both resets: together at minimum length, and overlapping in mid-traffic

    task run_resets();
      int bags[4];
      bags = '{4, 9, 1, 30};
      set_config(32'h3E90_0000, 4'b1011);
      for (int round = 0; round < 6; round++) begin
        for (int h = 0; h < 3; h++) begin
          send_history(random_history(test_random, 160, 20));
          void'(send_random_batch(test_random, test_random.range(1, 8)));
        end
        random_stream_settings();
        wait_clk(test_random.range(100, 2500));
        res_hold = 1'b1;

        // core and fabric reset at their minimum lengths, together or shifted against each other
        fork
          begin
            wait_hclk(round % 3 == 2 ? 5 : 0);
            assert_core_reset(0.1 + 0.13 * real'(round));
            release_core_reset(CORE_RESET_CYCLES, 0.9);
          end
          begin
            wait_clk(round % 3 == 1 ? 9 : 0);
            assert_fabric_reset();
            release_fabric_reset(FABRIC_RESET_CYCLES);
          end
        join
        current_configs = '{DEFAULT_CONFIG};
        wait_ready("both resets");
        wait_clk(STATUS_SETTLE_CYCLES);
        res_hold = 1'b0;
        check_register(SCALE_ADDRESS, DEFAULT_SCALE, "SCORE_SCALE after both resets");
        check_register(DONE_ADDRESS, 0, "DONE_COUNT after both resets");
        check_register(ERROR_ADDRESS, 0, "ERROR after both resets");
        send_history(uniform_history(test_random, bags));
        void'(send_random_batch(test_random, 5));
        check_quiet_registers("both resets");
        set_config(32'h3E90_0000 + 32'(round) * 32'h0011_0000, 4'(round + 9));
      end
    endtask

    //--------------------------------------------------------------------------------------------------------------
    // events just before a reset

    // one row more than a history holds, so the last row is dropped and raises ERROR bit 0
    function history_t overflow_history();
      int bags[4];
      bags = '{64, 64, 64, HISTORY_ROW_LIMIT - 191};
      return uniform_history(test_random, bags);
    endfunction

    // Return a quarter cycle after the edge that takes the last queued history beat.
    task wait_history_taken(string what);
      longint start;
      start = clk_cycle;
      while (hist_queue.size() > 0) begin
        after_clk();
        if (clk_cycle - start > longint'(HANG_CYCLES)) fatal($sformatf("%s: history beats not taken", what));
      end
    endtask

    // A 257-row history streams in without gaps, and rst_n falls in the cycle after the gap-th edge following
    // the one that takes the last beat. The dropped row came before the reset, so ERROR bit 0 must show once the
    // core is back, whatever the gap.
    task run_status_before_core_reset();
      hist_gap_percent = 0;
      for (int gap = 1; gap <= 20; gap++) begin
        send_history(overflow_history());
        wait_history_taken("status before a core reset");
        wait_clk(gap - 1);
        assert_core_reset(0.2 + 0.2 * real'(gap % 4));
        release_core_reset(CORE_RESET_CYCLES, 0.9);
        wait_ready("status before a core reset");
        wait_clk(STATUS_SETTLE_CYCLES);
        check_register(ERROR_ADDRESS, 32'h1, $sformatf("row dropped %0d cycles before a core reset", gap));
        clear_errors(4'b0001);
      end
      check_quiet_registers("status before a core reset");
    endtask

    // A small history with one candidate, whose results are held, and a 257-row history whose last row is held
    // back. The bench then waits until the results are waiting and the other rows are in.
    task prepare_events(string what);
      int bags[4];
      longint start;
      hist_gap_percent = 0;
      res_stall_percent = 0;
      res_hold = 1'b1;
      bags = '{2, 1, 0, 3};
      send_history(uniform_history(test_random, bags));
      void'(send_random_batch(test_random, 1));
      send_history(overflow_history());
      held_row = {};
      repeat (4) held_row.push_front(hist_queue.pop_back());
      start = clk_cycle;
      while (hist_queue.size() > 0 || res_tvalid !== 1'b1) begin
        after_clk();
        if (clk_cycle - start > longint'(HANG_CYCLES)) fatal($sformatf("%s: set-up hangs", what));
      end
    endtask

    // Both events fall within a few cycles. The dropped row's four beats go in while the candidate's last result
    // beat is on its way, which ends the row first, or once the candidate is complete. Returns a quarter cycle after
    // the later of the two last beats.
    task fire_events(string what, bit row_last);
      int completed;
      longint start;
      completed = completion_cycle.size();
      start = clk_cycle;
      res_hold = 1'b0;
      while (row_last ? completion_cycle.size() == completed : result_beat != 15) begin
        after_clk();
        if (clk_cycle - start > 200) fatal($sformatf("%s: results not taken", what));
      end
      foreach (held_row[i]) hist_queue.push_back(held_row[i]);
      while (hist_queue.size() > 0 || completion_cycle.size() == completed) begin
        after_clk();
        if (clk_cycle - start > 200) fatal($sformatf("%s: last beats not taken", what));
      end
    endtask

    // The fabric discards what came before its release. After a core reset alone ERROR shows the dropped row, and
    // DONE_COUNT the candidate if the run asks for an exact count.
    task check_after_window(string what, bit core, bit fabric);
      if (core) wait_ready(what);
      wait_clk(STATUS_SETTLE_CYCLES);
      if (error_events_seen !== (fabric ? 4'b0000 : 4'b0001)) fail($sformatf("bench: %s expects ERROR %b", what,
                                                                           error_events_seen));
      check_error_register(what);
      check_done_count(what);

      // the 257-row history still waits in its buffer when the core kept running
      if (!core) void'(send_random_batch(test_random, 1));
      if (fabric) settle_default_config();
      wait_idle(what);
      clear_errors(4'b0001);
    endtask

    // rst_n falls, or the fabric reset is requested, in the cycle after the gap-th edge following the events
    task events_before_reset(int gap, bit core, bit fabric, bit row_last);
      string what;
      string resets;
      string last_event;
      resets = "fabric";
      if (core) resets = fabric ? "core and fabric" : "core";
      last_event = "candidate completed";
      if (row_last) last_event = "row dropped";
      what = $sformatf("%s %0d cycles before a %s reset", last_event, gap, resets);
      prepare_events(what);
      fire_events(what, row_last);
      wait_clk(gap - 1);
      fork
        if (core) begin
          assert_core_reset(0.2 + 0.2 * real'(gap % 4));
          release_core_reset(CORE_RESET_CYCLES, 0.9);
        end
        if (fabric) begin
          @(posedge clk);
          assert_fabric_reset();
          release_fabric_reset(FABRIC_RESET_CYCLES);
        end
      join
      check_after_window(what, core, fabric);
    endtask

    // the events land while the fabric is in reset, the last about gap cycles before its release
    task events_during_fabric_reset(int gap);
      string what;
      what = $sformatf("events %0d cycles before the release of a fabric reset", gap);
      prepare_events(what);
      assert_fabric_reset();
      wait_hclk(FABRIC_RESET_CYCLES);
      fire_events(what, gap % 2 != 0);
      wait_clk(gap);
      release_fabric_reset(1);
      check_after_window(what, 0, 1);
    endtask

    task run_window_core_reset();
      for (int gap = 1; gap <= 20; gap++) events_before_reset(gap, 1, 0, 0);
      for (int gap = 1; gap <= 20; gap++) events_before_reset(gap, 1, 0, 1);
      check_quiet_registers("events before core resets");
    endtask

    task run_window_fabric_reset();
      for (int gap = 1; gap <= 20; gap++) events_before_reset(gap, 0, 1, gap % 2 != 0);
      for (int gap = 0; gap <= 12; gap += 3) events_during_fabric_reset(gap);
      check_quiet_registers("events around fabric resets");
    endtask

    task run_window_both_resets();
      for (int gap = 1; gap <= 20; gap++) events_before_reset(gap, 1, 1, gap % 2 != 0);
      check_quiet_registers("events before both resets");
    endtask

    // a quarter cycle after the edge that takes a candidate's last beat
    task wait_completion(string what);
      int completed;
      longint start;
      completed = completion_cycle.size();
      start = clk_cycle;
      while (completion_cycle.size() == completed) begin
        after_clk();
        if (clk_cycle - start > longint'(HANG_CYCLES)) fatal($sformatf("%s: candidate not completed", what));
      end
    endtask

    // One candidate of a three-row history completes gap cycles before rst_n falls. The range that release
    // 1.1 is allowed would pass a lost completion, so the run needs an exact DONE_COUNT.
    task run_completion_before_core_reset();
      int bags[4];
      if (!done_count_exact) fail("completion_before_core_reset needs +done_count_exact");
      hist_gap_percent = 0;
      cand_gap_percent = 0;
      res_stall_percent = 0;
      bags = '{1, 0, 2, 0};
      wait_clk(STATUS_SETTLE_CYCLES);
      check_done_count("before the completions");
      for (int gap = 1; gap <= 20; gap++) begin
        string what;
        what = $sformatf("candidate completed %0d cycles before a core reset", gap);
        send_history(uniform_history(test_random, bags));
        void'(send_random_batch(test_random, 1));
        wait_completion(what);
        wait_clk(gap - 1);
        assert_core_reset(0.2 + 0.2 * real'(gap % 4));
        release_core_reset(CORE_RESET_CYCLES, 0.9);
        wait_ready(what);
        wait_clk(READBACK_CYCLES);
        check_error_register(what);
        check_done_count(what);
      end
      check_quiet_registers("completions before core resets");
    endtask

    // same start for every trial, shifted against the status transfer
    task clean_start(string what, int offset);
      assert_core_reset(0.5);
      release_core_reset(CORE_RESET_CYCLES, 0.9);
      wait_ready(what);
      wait_clk(READBACK_CYCLES + offset);
      after_clk();
    endtask

    task send_nan_traffic(row_t rows[$], logic [511:0] query);
      logic [511:0] queries[$];
      queries = '{query};
      send_history(history_from_rows(rows));
      void'(send_batch(queries));
    endtask

    // cycles from queueing to res_tvalid, then the results checked
    task nan_reference_trial(row_t rows[$], logic [511:0] query, int offset);
      longint start;
      clean_start("NaN reference", offset);
      res_hold = 1'b1;
      start = clk_cycle;
      send_nan_traffic(rows, query);
      while (res_tvalid !== 1'b1) begin
        after_clk();
        if (clk_cycle - start > longint'(HANG_CYCLES)) fatal("NaN reference: no result offered");
      end
      nan_offered_cycles = int'(clk_cycle - start);
      check_nan_timing(offset);
      wait_clk(READBACK_CYCLES);
      check_register(ERROR_ADDRESS, 32'h8, $sformatf("NaN reference, start %0d, results held", offset));
      res_hold = 1'b0;
      wait_idle("NaN reference");
      wait_clk(STATUS_SETTLE_CYCLES);
      check_error_register($sformatf("NaN reference, start %0d, results taken", offset));
      clear_errors(4'b1000);
    endtask

    // The core's datapath does not depend on the fabric clock, so every start must give the same latency.
    function void check_nan_timing(int offset);
      if (nan_first_offered < 0) begin
        nan_first_offered = nan_offered_cycles;
        note($sformatf("NaN reference: result offered %0d cycles after the traffic was queued", nan_offered_cycles));
      end else if (nan_offered_cycles != nan_first_offered) begin
        fail($sformatf("NaN reference, start %0d: result offered after %0d cycles, first after %0d", offset,
                       nan_offered_cycles, nan_first_offered));
      end
    endfunction

    // rst_n falls after edge V - lead, where edge V would raise res_tvalid
    task nan_reset_trial(row_t rows[$], logic [511:0] query, int offset, int lead);
      string what;
      longint start;
      what = $sformatf("NaN bag %0d cycles before a core reset, start %0d", lead, offset);
      clean_start(what, offset);
      res_hold = 1'b1;
      start = clk_cycle;
      send_nan_traffic(rows, query);
      while (clk_cycle < start + longint'(nan_offered_cycles) - longint'(lead) - 1) after_clk();
      if (res_tvalid !== 1'b0) fail($sformatf("%s: result offered before the reset", what));
      assert_core_reset(0.2 + 0.2 * real'(lead % 4));
      release_core_reset(CORE_RESET_CYCLES, 0.9);
      res_hold = 1'b0;
      wait_ready(what);
      wait_clk(READBACK_CYCLES);
      check_register(ERROR_ADDRESS, 32'h8, what);
      clear_errors(4'b1000);
    endtask

    // The NaN event is bag 3's st_nan pulse. Bag 3 is the last pooled bag, so the pulse comes no later than
    // the edge F at which st_results shows the slot finished, and the top may read the slot only from then
    // on. Its r_read enters the slice's input register at F+1 at the earliest, the word's four r_data beats
    // leave an output register at F+2 to F+5, and res_tvalid, a register too, rises at an edge V >= F+6.
    // The reset is seen at V - lead + 1, so with the pulse counted at F+1 it comes after the event for a lead
    // of 1 to 5. The interface does not bound how soon the top counts the pulse, and we take the next edge,
    // as the other runs do for events at the ports.
    task run_nan_before_core_reset();
      row_t rows[$];
      logic [511:0] query;
      hist_gap_percent = 0;
      cand_gap_percent = 0;
      res_stall_percent = 0;
      rows = {};
      for (int r = 0; r < 12; r++) rows.push_back(random_row(test_random, 2'(r / 3)));
      rows[11].value[8*27 +: 8] = 8'h7F;
      query = random_vector(test_random, 3, 8);
      nan_first_offered = -1;

      // starts over one snapshot interval, about 15 core cycles
      for (int offset = 0; offset < SNAPSHOT_OFFSETS; offset++) begin
        nan_reference_trial(rows, query, offset);
        for (int lead = 1; lead <= NAN_LEAD_CYCLES; lead++) nan_reset_trial(rows, query, offset, lead);
      end
      check_quiet_registers("NaN before core resets");
    endtask

    // Queued before the power-up, so that the first beats go in the first cycle of ready: a history that ends on
    // beat 1 of its first row with one candidate, then a 257-row history with one candidate.
    task queue_power_up_traffic();
      history_t history;
      history = new;
      append_row(history, random_row(test_random, 2'd0), 1);
      load_history(history);
      send_history(history);
      void'(send_random_batch(test_random, 1));
      send_history(overflow_history());
      void'(send_random_batch(test_random, 1));
    endtask

    // The first events may come before the fabric's base snapshot, so they are allowed and not required; the
    // dropped row comes a thousand cycles later and must show. Nothing else may.
    task run_window_power_up();
      logic [31:0] error;
      logic [31:0] done;
      wait_clk(2);
      if (!hist_first_cycle_taken) fail("no history beat was taken in the first cycle of hist_tready");
      if (!cand_first_cycle_taken) fail("no candidate beat was taken in the first cycle of cand_tready");
      wait_idle("events after power-up");
      wait_clk(STATUS_SETTLE_CYCLES);
      ahb_read(ERROR_ADDRESS, error);
      ahb_read(DONE_ADDRESS, done);
      note($sformatf("after power-up traffic ERROR reads %h and DONE_COUNT %0d, of %0d candidates (%0d early)", error,
                     done, completion_cycle.size(), completion_uncertain.sum() with (int'(item))));
      check_quiet_registers("events after power-up");
    endtask

  endclass

  bench_t bench = new;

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

  // The slices take their reset through registers that have no reset of their own, so from a random start state
  // their assertions would judge the cycles before the power-up reset arrives. They are held off until it ends.
  initial begin
    $assertoff(0, dut);
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    $asserton(0, dut);
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  always @(posedge clk) begin
    if (core_reset_active) begin
      hist_tvalid <= 1'b0;
      hist_ready_before <= 1'b0;
    end else begin
      bit taken;
      taken = hist_tvalid === 1'b1 && hist_tready === 1'b1;
      if (taken) begin
        if (!hist_ready_before) hist_first_cycle_taken = 1'b1;
        bench.add_error_events(hist_queue[0].events);
        void'(hist_queue.pop_front());
        last_progress_cycle = clk_cycle;
      end
      hist_ready_before <= hist_tready === 1'b1;
      if (!hist_tvalid || taken) begin
        if (hist_queue.size() > 0 && !hist_hold && !hist_random.chance(hist_gap_percent)) begin
          hist_tvalid <= 1'b1;
          hist_tdata <= hist_queue[0].data;
          hist_tuser <= hist_queue[0].user;
          hist_tlast <= hist_queue[0].last;
        end else begin
          hist_tvalid <= 1'b0;
          hist_tdata <= hist_random.word256();
          hist_tuser <= 2'(hist_random.next());
          hist_tlast <= 1'(hist_random.next());
        end
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset_active) begin
      cand_tvalid <= 1'b0;
      cand_ready_before <= 1'b0;
    end else begin
      bit taken;
      taken = cand_tvalid === 1'b1 && cand_tready === 1'b1;
      if (taken) begin
        if (!cand_ready_before) cand_first_cycle_taken = 1'b1;
        void'(cand_queue.pop_front());
        last_progress_cycle = clk_cycle;
      end
      cand_ready_before <= cand_tready === 1'b1;
      if (!cand_tvalid || taken) begin
        if (cand_queue.size() > 0 && !cand_hold && !cand_random.chance(cand_gap_percent)) begin
          cand_tvalid <= 1'b1;
          cand_tdata <= cand_queue[0].data;
          cand_tlast <= cand_queue[0].last;
        end else begin
          cand_tvalid <= 1'b0;
          cand_tdata <= cand_random.word256();
          cand_tlast <= 1'(cand_random.next());
        end
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset_active) begin
      result_stalled = 1'b0;
    end else begin
      if (result_stalled) begin
        if (res_tvalid !== 1'b1) bench.fail("res_tvalid fell before the beat was taken");
        else if ({res_tdata, res_tuser, res_tlast} !== stalled_result) bench.fail("result beat changed while stalled");
      end
      if (res_tvalid === 1'b1 && res_tready === 1'b1) bench.take_result_beat();
      result_stalled = res_tvalid === 1'b1 && res_tready !== 1'b1;
      stalled_result = {res_tdata, res_tuser, res_tlast};
    end
    res_tready <= !res_hold && !res_random.chance(res_stall_percent);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges + 1 >= READY_GRACE_EDGES && (hist_tready !== 1'b0 || cand_tready !== 1'b0 || res_tvalid !== 1'b0))
      begin
        bench.fail($sformatf("core reset edge %0d: hist_tready %b cand_tready %b res_tvalid %b", reset_edges + 1,
                       hist_tready, cand_tready, res_tvalid));
      end
      ready_wait <= 0;
      hist_ready_seen <= 1'b0;
      cand_ready_seen <= 1'b0;
    end else begin
      reset_edges <= 0;
      if (!ahb_hresetn && ready_wait >= 0) begin
        ready_wait <= 0;
      end else if (ready_wait >= 0) begin
        bit hist_now;
        bit cand_now;
        hist_now = hist_ready_seen || hist_tready === 1'b1;
        cand_now = cand_ready_seen || cand_tready === 1'b1;
        hist_ready_seen <= hist_now;
        cand_ready_seen <= cand_now;
        if (hist_now && cand_now) begin
          if (ready_wait > ready_latency_worst) ready_latency_worst = ready_wait;
          ready_wait <= -1;
        end else if (ready_wait >= READY_BOUND_CYCLES) begin
          bench.fail($sformatf("hist_tready %b cand_tready %b not high %0d cycles after the core reset", hist_now,
                               cand_now, READY_BOUND_CYCLES));
          ready_wait <= -1;
        end else begin
          ready_wait <= ready_wait + 1;
        end
      end
      if (ready_wait < 0 && ($isunknown(hist_tready) || $isunknown(cand_tready) || $isunknown(res_tvalid))) begin
        bench.fail("unknown stream handshake output after the core reset");
      end
    end
  end

  always @(posedge hclk) begin
    bit taken;
    bit release_now;
    ahb_op_t op;

    // data phase ending at this edge
    if (ahb_data_valid && !ahb_data_in_reset && ahb_hresetn) begin
      if (ahb_data_op.kind == AHB_READ) begin
        if (ahb_data_op.serial >= 0) ahb_read_data[ahb_data_op.serial] = ahb_hrdata;
        else begin
          ahb_poll_value = ahb_hrdata;
          ahb_poll_reads++;
        end
      end
    end
    if (ahb_data_valid && ahb_data_op.serial >= 0) ahb_completed++;
    if (ahb_hresetn === 1'b1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      bench.fail($sformatf("AHB hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end

    // address phase ending at this edge
    taken = ahb_address_valid && ahb_address_op.kind != AHB_IDLE && !ahb_address_op.not_selected
            && !ahb_address_op.busy && !ahb_address_op.bus_stall;
    if (ahb_address_valid && !taken && ahb_address_op.serial >= 0) ahb_completed++;
    ahb_data_valid <= taken;
    ahb_data_op <= ahb_address_op;
    ahb_data_in_reset <= !ahb_hresetn;
    if (taken && ahb_address_op.kind == AHB_WRITE) ahb_hwdata <= ahb_address_op.data;
    else ahb_hwdata <= ahb_random.next();

    // a master in reset drops its transfers
    while (fabric_reset_request && ahb_pending.size() > 0 && !ahb_pending[0].release_reset) begin
      void'(ahb_pending.pop_front());
      ahb_completed++;
    end

    // next address phase
    release_now = 1'b0;
    if (ahb_pending.size() > 0 && (!fabric_reset_request || ahb_pending[0].release_reset)) begin
      op = ahb_pending.pop_front();
      release_now = op.release_reset;
      ahb_address_valid <= 1'b1;
      ahb_address_op <= op;
    end else if (ahb_poll_enable && !fabric_reset_request) begin
      op = '{kind: AHB_READ, address: ahb_poll_address, size: 3'd2, data: '0, not_selected: 0, busy: 0,
             bus_stall: 0, release_reset: 0, serial: -1};
      ahb_address_valid <= 1'b1;
      ahb_address_op <= op;
    end else begin
      op = '{kind: AHB_IDLE, address: 12'(ahb_random.next()), size: 3'(ahb_random.next()), data: '0,
             not_selected: 0, busy: 0, bus_stall: 0, release_reset: 0, serial: -1};
      ahb_address_valid <= 1'b0;
      ahb_address_op <= op;
    end
    if (release_now) fabric_reset_request = 1'b0;
    ahb_hresetn <= release_now || !fabric_reset_request;
    ahb_hsel <= op.kind == AHB_IDLE ? 1'(ahb_random.next()) : !op.not_selected;
    ahb_htrans <= op.kind == AHB_IDLE ? {1'b0, 1'(ahb_random.next())} : (op.busy ? 2'b01 : 2'b10);
    ahb_hwrite <= op.kind == AHB_IDLE ? 1'(ahb_random.next()) : op.kind == AHB_WRITE;
    ahb_hsize <= op.size;
    ahb_haddr <= op.address;
    ahb_hready <= !op.bus_stall;
  end

  // A run may name several tests, separated by commas, which follow one power-up in turn.
  string test_names[$];

  initial begin
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    done_count_exact = $test$plusargs("done_count_exact");
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    test_random = new(64'(seed) * 4 + 1);
    hist_random = new(64'(seed) * 4 + 2);
    cand_random = new(64'(seed) * 4 + 3);
    res_random = new(64'(seed) * 4 + 4);
    ahb_random = new(64'(seed) * 4 + 5);
    current_configs = '{DEFAULT_CONFIG};

    // resets at their minimum length, together, from whatever state the simulator starts in
    if (test_names[0] == "window_power_up") bench.queue_power_up_traffic();
    if (test_names[0] inside {"resets", "core_reset", "window_power_up"}) begin
      bench.power_up(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
    end else begin
      bench.power_up(2 * CORE_RESET_CYCLES, 2 * FABRIC_RESET_CYCLES);
    end

    foreach (test_names[i]) begin
      case (test_names[i])
        "workload": bench.run_workload();
        "random": bench.run_random();
        "errors": bench.run_errors();
        "review": bench.run_review();
        "numerics": bench.run_numerics();
        "registers": bench.run_registers();
        "core_reset": bench.run_core_reset();
        "fabric_reset": bench.run_fabric_reset();
        "resets": bench.run_resets();
        "status_before_core_reset": bench.run_status_before_core_reset();
        "window_power_up": begin
          if (i == 0) bench.run_window_power_up();
          else bench.fail("window_power_up must come first in a run");
        end
        "window_core_reset": bench.run_window_core_reset();
        "window_fabric_reset": bench.run_window_fabric_reset();
        "window_both_resets": bench.run_window_both_resets();
        "completion_before_core_reset": bench.run_completion_before_core_reset();
        "nan_before_core_reset": bench.run_nan_before_core_reset();
        default: bench.fail($sformatf("unknown test %s", test_names[i]));
      endcase
    end
    bench.finish_bench();
  end

  initial begin
    longint limit_us;
    limit_us = 200;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    bench.fatal($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
  end

endmodule
