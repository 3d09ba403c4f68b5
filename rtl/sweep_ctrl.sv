// Sweep sequencer and broadcast registers
//
// Batch b is pooled against the history in buffer b mod 2, one sweep per group of up to four candidates,
// and a sweep starts once its group is queued, the history is complete and the group's slices have a free
// result slot. It sends a start tag and then the rows of every pooled bag, one key chunk per CHUNK_CYCLES
// cycles, waiting before a bag's last row when the previous last row is too close. Every key command also
// enters a delay line whose output is the value command of the same row, so the value stream is an exact
// copy of the key stream VALUE_LAG_ROWS row slots later.
module sweep_ctrl import attnpool_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ready,

  input  logic [1:0]           buffer_full,
  input  logic [1:0][3:0]      bag_present,
  input  logic [1:0][3:0][7:0] bag_start,
  input  logic [1:0][3:0][8:0] bag_length,
  output logic [1:0]           buffer_consume,
  output logic [1:0]           buffer_release,

  input  logic                 group_valid,
  input  logic [1:0]           group_size,
  input  logic                 group_last,
  output logic                 group_take,

  input  logic [31:0]          core_scale,
  input  logic [3:0]           core_mask,

  output logic [3:0]           query_free,
  input  logic [3:0]           slot_free,
  output logic                 record_valid,
  output logic [1:0]           record_size,

  output logic                 key_read,
  output logic                 key_buffer,
  output logic [1:0]           key_chunk,
  output logic [7:0]           key_addr,
  output logic                 value_read,
  output logic                 value_buffer,
  output logic [1:0]           value_chunk,
  output logic [7:0]           value_addr,
  input  logic [127:0]         key_data,
  input  logic [127:0]         value_data,

  output logic [3:0]           bc_start,
  output logic [31:0]          cfg_scale,
  output logic [3:0]           cfg_mask,
  output logic [3:0]           bc_key_valid,
  output logic [1:0]           bc_key_chunk,
  output logic [127:0]         bc_key_data,
  output logic [1:0]           bc_key_bag,
  output logic                 bc_key_first,
  output logic                 bc_key_last,
  output logic [3:0]           bc_val_valid,
  output logic [1:0]           bc_val_chunk,
  output logic [127:0]         bc_val_data,

  output logic                 sweep_busy,
  output logic                 results_pending
);

  localparam int VALUE_DELAY = 4 * CHUNK_CYCLES * VALUE_LAG_ROWS;
  localparam int LAST_ROW_GAP = 16 * CHUNK_CYCLES;
  localparam int GAP_WIDTH = $clog2(LAST_ROW_GAP + 1);
  localparam int PACE_WIDTH = $clog2(CHUNK_CYCLES + 1);
  localparam int DRAIN_WIDTH = $clog2(VALUE_DELAY + 5);
  // stages from the command register to the arrival register of the history buffer
  localparam int TAG_STAGES = 3;

  typedef struct packed {
    logic [3:0] slices;
    logic [1:0] release_buffer;
  } value_slots_t;

  typedef struct packed {
    logic       buffer;
    logic [1:0] chunk;
    logic [7:0] addr;
  } value_command_t;

  typedef struct packed {
    logic [3:0] key_slices;
    logic [3:0] start_slices;
    logic [1:0] chunk;
    logic [1:0] bag;
    logic       first;
    logic       last;
    logic       sweep_end;
  } key_tag_t;

  typedef struct packed {
    logic [3:0] slices;
    logic [1:0] chunk;
  } value_tag_t;

  // batch state
  logic        batch_active;
  logic        batch_buffer;
  logic [31:0] batch_scale;
  logic [3:0]  batch_pooled;

  // next sweep
  logic [3:0]  pooled_now;
  logic [3:0]  first_onehot_now;
  logic [3:0]  participants_now;
  logic        slots_ok;
  logic        start_ok;
  logic        start_allowed;
  logic        start_now;
  logic [1:0]  start_holdoff;
  logic [3:0]  prep_pooled;
  logic [31:0] prep_scale;
  logic [1:0]  prep_size;
  logic [3:0]  prep_participants;
  logic        prep_last;
  logic        prep_first;
  logic        prep_buffer;
  logic [1:0]  prep_bag;
  logic [3:0]  prep_bag_onehot;
  logic [7:0]  prep_bag_start;
  logic [8:0]  prep_bag_length;
  logic        prep_clock;

  // key stream generator
  logic        rows_active;
  logic        sweep_buffer;
  logic        sweep_last;
  logic [3:0]  participants;
  logic [1:0]  chunk;
  logic [7:0]  addr;
  logic [8:0]  rows_after;
  logic        last_row;
  logic        first_row;
  logic [1:0]  bag;
  logic [3:0]  remaining;
  logic        next_valid;
  logic [1:0]  next_bag;
  logic [3:0]  next_onehot;
  logic [7:0]  next_start;
  logic [8:0]  next_length;
  logic        next_single;
  logic [3:0]  next_onehot_now;
  logic        pace_ok;
  logic [GAP_WIDTH-1:0]  gap_count;
  logic        gap_ok;
  logic        chunk_send;
  logic        chunk_last_send;

  // next slot state, for the generator and for the copies beside each slice
  logic        start_allowed_next;
  logic        holdoff_done_next;
  logic        rows_active_next;
  logic        pace_ok_next;
  logic [1:0]  chunk_next;
  logic        last_row_next;
  logic        gap_ok_next;
  logic [3:0]  slice_start;
  logic [3:0]  slice_send;
  logic        start_allowed_take;
  logic        holdoff_done_take;
  logic        rows_active_take;

  // command register and pipelines
  logic [3:0]     c0_key_slices;
  logic [3:0]     c0_start_slices;
  logic [1:0]     c0_bag;
  logic           c0_first;
  logic           c0_last;
  logic           c0_sweep_end;
  logic [1:0]     c0_release;
  logic [31:0]    c0_scale;
  logic [3:0]     c0_pooled;
  key_tag_t       key_tag [TAG_STAGES];
  value_tag_t     value_tag [TAG_STAGES];
  value_slots_t   delay_slots [VALUE_DELAY];
  value_command_t delay_line [VALUE_DELAY];
  value_slots_t   value_slots;
  value_command_t value_command;
  logic [3:0]     bc_sweep_end;
  logic [3:0]     free_delay;
  logic [3:0][3:0] slots_used;
  logic [DRAIN_WIDTH-1:0] value_drain;
  logic           key_data_clock;
  logic           value_data_clock;
  logic           cfg_clock;
  logic           command_clock;
  logic           delay_clock;
  logic           batch_clock;
  logic           start_clock;

  // pooled bags of the next sweep
  always_comb begin
    pooled_now = batch_active ? batch_pooled : (core_mask & bag_present[batch_buffer]);
    first_onehot_now = pooled_now & ~{pooled_now[2:0], 1'b0} & ~{pooled_now[1:0], 2'b0} & ~{pooled_now[0], 3'b0};
    for (int k = 0; k < 4; k++) begin
      participants_now[k] = group_size >= k[1:0];
    end
  end

  // result slot credits
  always_comb begin
    slots_ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (participants_now[k] && slots_used[k] == 4'(RESULT_SLOTS)) begin
        slots_ok = 1'b0;
      end
    end
  end

  assign start_ok = ready && group_valid && buffer_full[batch_buffer] && slots_ok && !start_now;
  assign start_now = start_allowed && !rows_active && start_holdoff == 2'd0;

  // A start decision is made one cycle ahead from registered state, and never in the cycle after a start,
  // so the group queue and slot counts it reads are always up to date.
  assign start_allowed_next = start_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_allowed <= 1'b0;
    end else begin
      start_allowed <= start_allowed_next;
    end
  end

  // These load only with start_ok. A start comes one cycle after start_ok and reads the values of that cycle.
  clock_gate u_prep_gate (
    .clk         (clk),
    .enable      (start_ok),
    .test_enable (scan_en),
    .gated_clk   (prep_clock)
  );

  always_ff @(posedge prep_clock) begin
    prep_pooled <= pooled_now;
    prep_scale <= batch_active ? batch_scale : core_scale;
    prep_size <= group_size;
    prep_participants <= participants_now;
    prep_last <= group_last;
    prep_first <= !batch_active;
    prep_buffer <= batch_buffer;
    prep_bag_onehot <= first_onehot_now;
    prep_bag_start <= '0;
    prep_bag_length <= '0;
    prep_bag <= 2'd0;
    for (int g = 0; g < 4; g++) begin
      if (first_onehot_now[g]) begin
        prep_bag <= g[1:0];
        prep_bag_start <= bag_start[batch_buffer][g];
        prep_bag_length <= bag_length[batch_buffer][g];
      end
    end
  end

  // batch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_active <= 1'b0;
      batch_buffer <= 1'b0;
      buffer_consume <= 2'b00;
    end else begin
      buffer_consume <= 2'b00;
      if (start_now) begin
        if (prep_last) begin
          batch_active <= 1'b0;
          batch_buffer <= !batch_buffer;
          buffer_consume[prep_buffer] <= 1'b1;
        end else begin
          batch_active <= 1'b1;
        end
      end
    end
  end

  // The batch's scale and pools load only at the first start of a batch.
  clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (start_now && prep_first),
    .test_enable (scan_en),
    .gated_clk   (batch_clock)
  );

  always_ff @(posedge batch_clock) begin
    batch_scale <= prep_scale;
    batch_pooled <= prep_pooled;
  end

  assign holdoff_done_next = !start_now && start_holdoff <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_holdoff <= 2'd0;
    end else if (start_now) begin
      start_holdoff <= 2'd3;
    end else if (start_holdoff != 2'd0) begin
      start_holdoff <= start_holdoff - 2'd1;
    end
  end

  // group_take leaves for the dealer, so it comes from a copy of the start state of its own rather than
  // from the generator's wide start net.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_allowed_take <= 1'b0;
      holdoff_done_take <= 1'b1;
      rows_active_take <= 1'b0;
    end else begin
      start_allowed_take <= start_allowed_next;
      holdoff_done_take <= holdoff_done_next;
      rows_active_take <= rows_active_next;
    end
  end

  assign group_take = start_allowed_take && !rows_active_take && holdoff_done_take;

  // next pooled bag of the sweep
  assign next_onehot_now = remaining & ~{remaining[2:0], 1'b0} & ~{remaining[1:0], 2'b0} & ~{remaining[0], 3'b0};

  always_ff @(posedge clk) begin
    next_valid <= remaining != 4'd0;
    next_onehot <= next_onehot_now;
    next_bag <= 2'd0;
    next_start <= '0;
    next_length <= '0;
    next_single <= 1'b0;
    for (int g = 0; g < 4; g++) begin
      if (next_onehot_now[g]) begin
        next_bag <= g[1:0];
        next_start <= bag_start[sweep_buffer][g];
        next_length <= bag_length[sweep_buffer][g];
        next_single <= bag_length[sweep_buffer][g] == 9'd1;
      end
    end
  end

  // chunk slots
  assign chunk_send = rows_active && pace_ok && !(chunk == 2'd0 && last_row && !gap_ok);
  assign chunk_last_send = chunk_send && chunk == 2'd3 && last_row && !next_valid;

  // chunk pacing below 16 lanes
  if (CHUNK_CYCLES > 1) begin : g_pace
    logic [PACE_WIDTH-1:0] pace_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pace_count <= '0;
      end else if (chunk_send) begin
        pace_count <= PACE_WIDTH'(CHUNK_CYCLES - 1);
      end else if (pace_count != '0) begin
        pace_count <= pace_count - 1'b1;
      end
    end

    assign pace_ok = pace_count == '0;
    assign pace_ok_next = !chunk_send && pace_count <= PACE_WIDTH'(1);
  end else begin : g_no_pace
    assign pace_ok = 1'b1;
    assign pace_ok_next = 1'b1;
  end

  // spacing of last rows
  assign gap_ok_next = !(chunk_send && chunk == 2'd0 && last_row)
                       && (gap_ok || gap_count == GAP_WIDTH'(LAST_ROW_GAP - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_count <= GAP_WIDTH'(LAST_ROW_GAP);
      gap_ok <= 1'b1;
    end else begin
      gap_ok <= gap_ok_next;
      if (chunk_send && chunk == 2'd0 && last_row) begin
        gap_count <= GAP_WIDTH'(1);
      end else if (!gap_ok) begin
        gap_count <= gap_count + 1'b1;
      end
    end
  end

  // key stream generator
  always_comb begin
    rows_active_next = rows_active;
    chunk_next = chunk;
    last_row_next = last_row;
    if (start_now) begin
      rows_active_next = prep_pooled != 4'd0;
      chunk_next = 2'd0;
      last_row_next = prep_bag_length == 9'd1;
    end else if (chunk_send) begin
      chunk_next = chunk + 2'd1;
      if (chunk == 2'd3) begin
        if (!last_row) begin
          last_row_next = rows_after == 9'd1;
        end else if (next_valid) begin
          last_row_next = next_single;
        end else begin
          rows_active_next = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_active <= 1'b0;
    end else begin
      rows_active <= rows_active_next;
    end
  end

  always_ff @(posedge clk) begin
    chunk <= chunk_next;
    last_row <= last_row_next;
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      sweep_buffer <= prep_buffer;
      sweep_last <= prep_last;
      participants <= prep_participants;
      bag <= prep_bag;
      addr <= prep_bag_start;
      rows_after <= prep_bag_length - 9'd1;
      first_row <= 1'b1;
      remaining <= prep_pooled & ~prep_bag_onehot;
    end else if (chunk_send) begin
      if (chunk == 2'd3) begin
        if (!last_row) begin
          addr <= addr + 8'd1;
          rows_after <= rows_after - 9'd1;
          first_row <= 1'b0;
        end else if (next_valid) begin
          bag <= next_bag;
          addr <= next_start;
          rows_after <= next_length - 9'd1;
          first_row <= 1'b1;
          remaining <= remaining & ~next_onehot;
        end
      end
    end
  end

  // Each slice's valid bits come from a copy of the slot state of their own, so that the start and chunk
  // decisions have one driver per slice rather than one net across the broadcast strip.
  for (genvar k = 0; k < 4; k++) begin : g_slot_copy
    logic start_allowed_copy;
    logic holdoff_done_copy;
    logic rows_active_copy;
    logic pace_ok_copy;
    logic gap_ok_copy;
    logic [1:0] chunk_copy;
    logic last_row_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_allowed_copy <= 1'b0;
        holdoff_done_copy <= 1'b1;
        rows_active_copy <= 1'b0;
        pace_ok_copy <= 1'b1;
        gap_ok_copy <= 1'b1;
      end else begin
        start_allowed_copy <= start_allowed_next;
        holdoff_done_copy <= holdoff_done_next;
        rows_active_copy <= rows_active_next;
        pace_ok_copy <= pace_ok_next;
        gap_ok_copy <= gap_ok_next;
      end
    end

    always_ff @(posedge clk) begin
      chunk_copy <= chunk_next;
      last_row_copy <= last_row_next;
    end

    assign slice_start[k] = start_allowed_copy && !rows_active_copy && holdoff_done_copy;
    assign slice_send[k] = rows_active_copy && pace_ok_copy
                           && !(chunk_copy == 2'd0 && last_row_copy && !gap_ok_copy);
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_read <= 1'b0;
      c0_key_slices <= 4'd0;
      c0_start_slices <= 4'd0;
      c0_sweep_end <= 1'b0;
      c0_release <= 2'b00;
    end else begin
      key_read <= chunk_send;
      c0_key_slices <= slice_send & participants;
      c0_start_slices <= slice_start & prep_participants;
      c0_sweep_end <= chunk_last_send || (start_now && prep_pooled == 4'd0);
      c0_release <= 2'b00;
      if (chunk_last_send && sweep_last) begin
        c0_release[sweep_buffer] <= 1'b1;
      end
      if (start_now && prep_pooled == 4'd0 && prep_last) begin
        c0_release[prep_buffer] <= 1'b1;
      end
    end
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (chunk_send),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    key_buffer <= sweep_buffer;
    key_chunk <= chunk;
    key_addr <= addr;
    c0_bag <= bag;
    c0_first <= first_row;
    c0_last <= last_row;
  end

  // The command's scale and pools load only at a start.
  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_now),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    c0_scale <= prep_scale;
    c0_pooled <= prep_pooled;
  end

  // key tags, aligned with the memory pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < TAG_STAGES; s++) begin
        key_tag[s].key_slices <= 4'd0;
        key_tag[s].start_slices <= 4'd0;
        key_tag[s].sweep_end <= 1'b0;
      end
    end else begin
      key_tag[0].key_slices <= c0_key_slices;
      key_tag[0].start_slices <= c0_start_slices;
      key_tag[0].sweep_end <= c0_sweep_end;
      for (int s = 1; s < TAG_STAGES; s++) begin
        key_tag[s].key_slices <= key_tag[s - 1].key_slices;
        key_tag[s].start_slices <= key_tag[s - 1].start_slices;
        key_tag[s].sweep_end <= key_tag[s - 1].sweep_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    key_tag[0].chunk <= key_chunk;
    key_tag[0].bag <= c0_bag;
    key_tag[0].first <= c0_first;
    key_tag[0].last <= c0_last;
    for (int s = 1; s < TAG_STAGES; s++) begin
      key_tag[s].chunk <= key_tag[s - 1].chunk;
      key_tag[s].bag <= key_tag[s - 1].bag;
      key_tag[s].first <= key_tag[s - 1].first;
      key_tag[s].last <= key_tag[s - 1].last;
    end
  end

  // value delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < VALUE_DELAY; i++) begin
        delay_slots[i].slices <= 4'd0;
        delay_slots[i].release_buffer <= 2'b00;
      end
    end else begin
      delay_slots[0].slices <= c0_key_slices;
      delay_slots[0].release_buffer <= c0_release;
      for (int i = 1; i < VALUE_DELAY; i++) begin
        delay_slots[i].slices <= delay_slots[i - 1].slices;
        delay_slots[i].release_buffer <= delay_slots[i - 1].release_buffer;
      end
    end
  end

  // The command fields shift only while value_drain runs. It is reloaded to VALUE_DELAY + 4 in every cycle of
  // rows_active, one cycle before the key command enters, so every command leaves the line before the gate closes.
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (value_drain != '0),
    .test_enable (scan_en),
    .gated_clk   (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay_line[0].buffer <= key_buffer;
    delay_line[0].chunk <= key_chunk;
    delay_line[0].addr <= key_addr;
    for (int i = 1; i < VALUE_DELAY; i++) begin
      delay_line[i].buffer <= delay_line[i - 1].buffer;
      delay_line[i].chunk <= delay_line[i - 1].chunk;
      delay_line[i].addr <= delay_line[i - 1].addr;
    end
  end

  assign value_slots = delay_slots[VALUE_DELAY - 1];
  assign value_command = delay_line[VALUE_DELAY - 1];
  assign value_read = value_slots.slices != 4'd0;
  assign value_buffer = value_command.buffer;
  assign value_chunk = value_command.chunk;
  assign value_addr = value_command.addr;
  assign buffer_release = value_slots.release_buffer;

  // value tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < TAG_STAGES; s++) begin
        value_tag[s].slices <= 4'd0;
      end
    end else begin
      value_tag[0].slices <= value_slots.slices;
      for (int s = 1; s < TAG_STAGES; s++) begin
        value_tag[s].slices <= value_tag[s - 1].slices;
      end
    end
  end

  always_ff @(posedge clk) begin
    value_tag[0].chunk <= value_command.chunk;
    for (int s = 1; s < TAG_STAGES; s++) begin
      value_tag[s].chunk <= value_tag[s - 1].chunk;
    end
  end

  // broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_start <= 4'd0;
      bc_key_valid <= 4'd0;
      bc_val_valid <= 4'd0;
      bc_sweep_end <= 4'd0;
    end else begin
      bc_start <= key_tag[TAG_STAGES - 1].start_slices;
      bc_key_valid <= key_tag[TAG_STAGES - 1].key_slices;
      bc_val_valid <= value_tag[TAG_STAGES - 1].slices;
      bc_sweep_end <= key_tag[TAG_STAGES - 1].sweep_end
                      ? (key_tag[TAG_STAGES - 1].key_slices | key_tag[TAG_STAGES - 1].start_slices) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    bc_key_chunk <= key_tag[TAG_STAGES - 1].chunk;
    bc_key_bag <= key_tag[TAG_STAGES - 1].bag;
    bc_key_first <= key_tag[TAG_STAGES - 1].first;
    bc_key_last <= key_tag[TAG_STAGES - 1].last;
    bc_val_chunk <= value_tag[TAG_STAGES - 1].chunk;
  end

  clock_gate u_key_data_gate (
    .clk         (clk),
    .enable      (key_tag[TAG_STAGES - 1].key_slices != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (key_data_clock)
  );

  always_ff @(posedge key_data_clock) begin
    bc_key_data <= key_data;
  end

  clock_gate u_value_data_gate (
    .clk         (clk),
    .enable      (value_tag[TAG_STAGES - 1].slices != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (value_data_clock)
  );

  always_ff @(posedge value_data_clock) begin
    bc_val_data <= value_data;
  end

  // The start tag's configuration stays in the command register until the tag leaves the pipeline,
  // because starts are at least four cycles apart.
  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (key_tag[TAG_STAGES - 1].start_slices != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    cfg_scale <= c0_scale;
    cfg_mask <= c0_pooled;
  end

  // Queries are freed two cycles after the sweep's end leaves the broadcast register, once the slice has
  // read the last query chunk, so a new query never lands in a slot that is still being read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_delay <= 4'd0;
      query_free <= 4'd0;
    end else begin
      free_delay <= bc_sweep_end;
      query_free <= free_delay;
    end
  end

  // result slots and records
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        slots_used[k] <= 4'd0;
      end else begin
        slots_used[k] <= slots_used[k] + 4'(start_now && prep_participants[k]) - 4'(slot_free[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= start_now;
    end
  end

  always_ff @(posedge clk) begin
    record_size <= prep_size;
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_drain <= '0;
      sweep_busy <= 1'b0;
      results_pending <= 1'b0;
    end else begin
      if (rows_active || start_now) begin
        value_drain <= DRAIN_WIDTH'(VALUE_DELAY + 4);
      end else if (value_drain != '0) begin
        value_drain <= value_drain - 1'b1;
      end
      sweep_busy <= rows_active || value_drain != '0;
      results_pending <= slots_used != '0;
    end
  end

endmodule
