// History stream slave
//
// Beats are taken into one input register and written from there into the history buffer, four beats per
// row at the row's address. hist_tready comes from a register, cleared at the first clock edge of a core
// reset, and is raised only when the next beat can be written at once: within a history always, and at the
// start of one only while the buffer in turn is free. Rows are counted and checked for order at their first
// beat, and each buffer keeps the start and length of its bags until the sweep releases it.
module hist_loader import attnpool_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stream_enable,
  input  logic                 ready,

  input  logic [255:0]         hist_tdata,
  input  logic [1:0]           hist_tuser,
  input  logic                 hist_tlast,
  input  logic                 hist_tvalid,
  output logic                 hist_tready,

  input  logic [1:0]           buffer_consume,
  input  logic [1:0]           buffer_release,
  output logic [1:0]           buffer_full,
  output logic [1:0]           buffer_busy,
  output logic [1:0][3:0]      bag_present,
  output logic [1:0][3:0][7:0] bag_start,
  output logic [1:0][3:0][8:0] bag_length,

  output logic                 write_valid,
  output logic                 write_buffer,
  output logic [1:0]           write_beat,
  output logic [7:0]           write_addr,
  output logic [255:0]         write_data,

  output logic                 row_overflow_event,
  output logic                 bag_order_event,
  output logic                 partial_row_event
);

  logic         tready_q;
  logic         ready_copy;
  logic [1:0]   released;
  logic         accept;
  logic         accept_mid;
  logic         accept_buffer;
  logic         accept_mid_next;
  logic         accept_buffer_next;
  logic [1:0]   buffer_free;
  logic [1:0]   buffer_free_next;
  logic [1:0]   buffer_open;
  logic         claim;
  logic         tready_next;

  logic         input_clock;
  logic         bag_clock;
  logic         in_valid;
  logic [255:0] in_data;
  logic [1:0]   in_user;
  logic         in_last;
  logic         in_buffer;

  logic [1:0]   beat;
  logic [7:0]   rows_received;
  logic         rows_overflow;
  logic [8:0]   rows_stored;
  logic [1:0]   previous_bag;
  logic         any_stored;
  logic [8:0]   run_length;
  logic [8:0]   run_length_next;
  logic [1:0]   row_bag;
  logic         row_drop;
  logic         row_drop_overflow;
  logic         first_drop;
  logic         drop;
  logic         row_done;

  // The ready flag and the buffer releases come from the far side of the block, so the loader works from
  // copies registered here and hist_tready depends only on nearby registers and the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 1'b0;
      released <= 2'b00;
    end else begin
      ready_copy <= ready;
      released <= buffer_release;
    end
  end

  // acceptance
  assign hist_tready = tready_q;
  assign accept = hist_tvalid && hist_tready;
  assign claim = accept && !accept_mid;
  assign accept_mid_next = accept ? !hist_tlast : accept_mid;
  assign accept_buffer_next = (accept && hist_tlast) ? !accept_buffer : accept_buffer;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_free_next[b] = (buffer_free[b] && !(claim && accept_buffer == b[0])) || released[b];
    end
  end

  // A claim always falls on the buffer of the current history, never on the one a new history would take,
  // so the input beat only picks between two ready values.
  assign buffer_open = buffer_free | released;
  assign tready_next = stream_enable && ready_copy && (accept ? (!hist_tlast || buffer_open[!accept_buffer])
                                                              : (accept_mid || buffer_open[accept_buffer]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      accept_mid <= 1'b0;
      accept_buffer <= 1'b0;
      buffer_free <= 2'b11;
    end else begin
      tready_q <= tready_next;
      accept_mid <= accept_mid_next;
      accept_buffer <= accept_buffer_next;
      buffer_free <= buffer_free_next;
    end
  end

  assign buffer_busy = ~buffer_free;

  // input register
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    in_data <= hist_tdata;
    in_user <= hist_tuser;
    in_last <= hist_tlast;
    in_buffer <= accept_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // row checks at the first beat
  assign first_drop = rows_overflow || in_user < previous_bag;
  assign drop = beat == 2'd0 ? first_drop : row_drop;
  assign row_done = in_valid && beat == 2'd3;
  assign run_length_next = (any_stored && row_bag == previous_bag) ? run_length + 9'd1 : 9'd1;

  always_ff @(posedge clk) begin
    if (in_valid && beat == 2'd0) begin
      row_bag <= in_user;
      row_drop <= first_drop;
      row_drop_overflow <= rows_overflow;
    end
  end

  // buffer writes
  assign write_valid = in_valid && !drop;
  assign write_buffer = in_buffer;
  assign write_beat = beat;
  assign write_addr = rows_stored[7:0];
  assign write_data = in_data;

  // row and history bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
      rows_received <= 8'd0;
      rows_overflow <= 1'b0;
      rows_stored <= 9'd0;
      previous_bag <= 2'd0;
      any_stored <= 1'b0;
      run_length <= 9'd0;
    end else if (in_valid && in_last) begin
      beat <= 2'd0;
      rows_received <= 8'd0;
      rows_overflow <= 1'b0;
      rows_stored <= 9'd0;
      previous_bag <= 2'd0;
      any_stored <= 1'b0;
      run_length <= 9'd0;
    end else if (in_valid) begin
      beat <= beat + 2'd1;
      if (row_done) begin
        rows_received <= rows_received + 8'd1;
        if (rows_received == 8'(HISTORY_ROWS - 1)) begin
          rows_overflow <= 1'b1;
        end
        if (!row_drop) begin
          rows_stored <= rows_stored + 9'd1;
          previous_bag <= row_bag;
          any_stored <= 1'b1;
          run_length <= run_length_next;
        end
      end
    end
  end

  // bag table per buffer, behind a gate that a reset, a release or a stored row opens
  clock_gate u_bag_gate (
    .clk         (clk),
    .enable      (!rst_n || released != 2'b00 || (row_done && !row_drop)),
    .test_enable (scan_en),
    .gated_clk   (bag_clock)
  );

  always_ff @(posedge bag_clock) begin
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < 4; g++) begin
        if (!rst_n || released[b]) begin
          bag_present[b][g] <= 1'b0;
          bag_length[b][g] <= 9'd0;
        end else if (row_done && !row_drop && in_buffer == b[0] && row_bag == g[1:0]) begin
          bag_present[b][g] <= 1'b1;
          bag_length[b][g] <= run_length_next;
          if (run_length_next == 9'd1) begin
            bag_start[b][g] <= rows_stored[7:0];
          end
        end
      end
    end
  end

  // buffer states
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n || buffer_consume[b]) begin
        buffer_full[b] <= 1'b0;
      end else if (in_valid && in_last && in_buffer == b[0]) begin
        buffer_full[b] <= 1'b1;
      end
    end
  end

  // protocol errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_overflow_event <= 1'b0;
      bag_order_event <= 1'b0;
      partial_row_event <= 1'b0;
    end else begin
      row_overflow_event <= row_done && row_drop && row_drop_overflow;
      bag_order_event <= row_done && row_drop && !row_drop_overflow;
      partial_row_event <= in_valid && in_last && beat != 2'd3;
    end
  end

endmodule
