// Candidate stream slave
//
// Beats enter a register slice at the pins, whose cand_tready comes from a register, and are dealt from its
// output register to the query bus, with q_valid raised for the slice in turn (candidate i of a batch to
// slice i mod 4). The top registers the bus once more beside each slice. A queue credit is taken with the
// first beat and returned when the sweep that used the query has passed the slice. Every fourth candidate,
// and the last of a batch, closes a group of candidates that one sweep pools together.
module cand_dealer import attnpool_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stream_enable,
  input  logic         ready,

  input  logic [255:0] cand_tdata,
  input  logic         cand_tlast,
  input  logic         cand_tvalid,
  output logic         cand_tready,

  output logic [3:0]   q_valid,
  output logic         q_half,
  output logic [255:0] q_data,

  input  logic [3:0]   query_free,
  output logic         queries_queued,

  output logic         group_valid,
  output logic [1:0]   group_size,
  output logic         group_last,
  input  logic         group_take
);

  localparam int GROUP_DEPTH = QUERY_SLOTS;
  localparam int POINTER_WIDTH = $clog2(GROUP_DEPTH);

  // register slice
  logic                     tready_q;
  logic                     accept;
  logic                     beat_valid;
  logic                     beat_valid_next;
  logic                     beat_load;
  logic                     beat_clock;
  logic [255:0]             beat_data;
  logic                     beat_last;
  logic                     skid_valid;
  logic                     skid_valid_next;
  logic                     skid_load;
  logic                     skid_clock;
  logic [255:0]             skid_data;
  logic                     skid_last;

  // dealing
  logic                     take;
  logic [3:0]               take_slice;
  logic                     half;
  logic [3:0]               turn;
  logic [1:0]               slice;
  logic [3:0]               credit_ok;
  logic [3:0]               reserve;
  logic [3:0][6:0]          used;
  logic [3:0][6:0]          used_next;
  logic [3:0]               full;
  logic                     query_clock;

  // group queue
  logic                     push;
  logic [2:0]               group_store [GROUP_DEPTH];
  logic                     group_clock;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   stored;
  logic                     head_load;

  // register slice at the pins
  assign cand_tready = tready_q;
  assign accept = cand_tvalid && tready_q;
  assign beat_valid_next = skid_valid || accept || (beat_valid && !take);
  assign skid_valid_next = (skid_valid || (accept && beat_valid)) && !take;
  assign beat_load = (accept && (!beat_valid || take)) || (skid_valid && take);
  assign skid_load = accept && beat_valid && !take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tready_q <= stream_enable && ready && !skid_valid_next;
      beat_valid <= beat_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= skid_valid ? skid_data : cand_tdata;
    beat_last <= skid_valid ? skid_last : cand_tlast;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= cand_tdata;
    skid_last <= cand_tlast;
  end

  // Each slice has its own turn flag, credit check and take term, so the choice of slice reaches its
  // q_valid and credit registers without a shared select.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_ok[k] = !full[k] || query_free[k];
      take_slice[k] = beat_valid && turn[k] && (half || credit_ok[k]);
      reserve[k] = take_slice[k] && !half;
      used_next[k] = used[k] + {6'd0, reserve[k]} - {6'd0, query_free[k]};
    end
  end

  assign take = take_slice != 4'd0;
  assign slice = {turn[3] || turn[2], turn[3] || turn[1]};

  // A group is queued as its last beat is dealt. That beat enters the slice three cycles later, and the
  // sweep's start tag at least nine, so the slice has written every query of the group before its sweep
  // reads them, even after two cycles in its holding register.
  assign push = take && half && (beat_last || turn[3]);

  // dealing order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      turn <= 4'b0001;
    end else if (take) begin
      half <= !half;
      if (push) begin
        turn <= 4'b0001;
      end else if (half) begin
        turn <= {turn[2:0], 1'b0};
      end
    end
  end

  // queue credits
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        used[k] <= 7'd0;
        full[k] <= 1'b0;
      end else begin
        used[k] <= used_next[k];
        full[k] <= used_next[k] == 7'(QUERY_SLOTS);
      end
    end
  end

  assign queries_queued = |{used[0], used[1], used[2], used[3]};

  // query bus
  clock_gate u_query_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (query_clock)
  );

  always_ff @(posedge query_clock) begin
    q_data <= beat_data;
    q_half <= half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 4'd0;
    end else begin
      q_valid <= take_slice;
    end
  end

  // group queue, with the head held in registers
  assign head_load = stored != '0 && (!group_valid || group_take);

  // The group queue's entries load only on a push, so they sit behind a gate that the push opens.
  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_store[write_pointer] <= {slice, beat_last};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      group_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !head_load) begin
        stored <= stored + 1'b1;
      end else if (head_load && !push) begin
        stored <= stored - 1'b1;
      end
      if (head_load) begin
        group_valid <= 1'b1;
      end else if (group_take) begin
        group_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      group_size <= group_store[read_pointer][2:1];
      group_last <= group_store[read_pointer][0];
    end
  end

endmodule
