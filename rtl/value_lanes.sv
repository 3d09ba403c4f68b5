// Weighted accumulation of the value rows, one accumulator per dimension.
// Each value chunk is multiplied by its row's weight, shifted to units of
// 2^-24 and added to the rescaled accumulators of its dimensions. A bag's
// last row hands its finished sums to the normalizer's holding bank instead
// of leaving them for the next row, whose bag then starts from zero.
module value_lanes import attnpool_pkg::*; #(
  parameter int LANES = VALUE_LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [1:0]                   in_chunk,
  input  logic [127:0]                 in_data,
  input  logic                         row_valid,
  input  logic [19:0]                  row_weight,
  input  logic [5:0]                   row_shift,
  input  logic                         row_first,
  input  logic                         row_last,
  output logic                         row_pop,
  output logic                         bank_write,
  output logic [$clog2(64/LANES)-1:0]  bank_group,
  output logic [LANES-1:0][41:0]       bank_sum,
  output logic                         bag_done,
  output logic                         bag_value_nan
);

  localparam int PARTS = 16 / LANES;
  localparam int GROUPS = 64 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic                  lane_valid;
  logic [GROUP_BITS-1:0] lane_group;
  logic [LANES*8-1:0]    lane_data;

  logic [LANES-1:0]      lane_nan;
  logic [LANES-1:0]      lane_sign;
  logic [LANES-1:0][3:0] lane_mantissa;
  logic [LANES-1:0][3:0] lane_exponent;

  logic                   p1_valid;
  logic [GROUP_BITS-1:0]  p1_group;
  logic [5:0]             p1_shift;
  logic                   p1_first;
  logic                   p1_last;
  logic                   p1_nan;
  logic [LANES-1:0][23:0] p1_product;
  logic [LANES-1:0][3:0]  p1_exponent;
  logic [LANES-1:0]       p1_sign;
  logic                   p1_clock;

  logic [LANES-1:0][37:0] term_wide;
  logic [LANES-1:0][41:0] accumulator_read;

  logic                   p2_valid;
  logic [GROUP_BITS-1:0]  p2_group;
  logic                   p2_last;
  logic [LANES-1:0][41:0] p2_accumulator;
  logic [LANES-1:0][33:0] p2_magnitude;
  logic [LANES-1:0]       p2_sign;
  logic                   value_nan;
  logic                   p2_clock;

  logic [LANES-1:0][41:0] sum;
  logic [LANES-1:0][41:0] accumulator [GROUPS];
  logic [GROUPS-1:0]      group_clk;

  // lane input
  if (PARTS == 1) begin : g_full_chunk
    assign lane_valid = in_valid;
    assign lane_group = in_chunk;
    assign lane_data = in_data;
  end else begin : g_half_chunk
    // At eight lanes the upper half of a chunk waits one cycle in a holding
    // register while the lower half goes through.
    logic        second_half;
    logic [1:0]  held_chunk;
    logic [63:0] held_data;
    logic        held_clock;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_half <= 1'b0;
      end else begin
        second_half <= in_valid;
      end
    end

    clock_gate u_held_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(scan_en),
      .gated_clk  (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_chunk <= in_chunk;
      held_data <= in_data[127:64];
    end

    assign lane_valid = in_valid || second_half;
    assign lane_group = second_half ? {held_chunk, 1'b1} : {in_chunk, 1'b0};
    assign lane_data = second_half ? held_data : in_data[63:0];

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(in_valid && second_half))
          else $error("value chunks closer than two cycles at eight lanes");
      end
    end
  end

  assign row_pop = lane_valid && (lane_group == GROUP_BITS'(GROUPS - 1));

  // element decode
  for (genvar l = 0; l < LANES; l++) begin : g_decode
    logic [7:0] element;

    assign element = lane_data[8*l +: 8];
    assign lane_sign[l] = element[7];
    assign lane_nan[l] = (element[6:0] == 7'h7F);
    assign lane_mantissa[l] = lane_nan[l] ? 4'd0 : {element[6:3] != 4'd0, element[2:0]};
    assign lane_exponent[l] = (element[6:3] == 4'd0) ? 4'd1 : element[6:3];
  end

  // stage 1: weight times mantissa
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= lane_valid;
    end
  end

  clock_gate u_p1_gate (
    .clk        (clk),
    .enable     (lane_valid),
    .test_enable(scan_en),
    .gated_clk  (p1_clock)
  );

  always_ff @(posedge p1_clock) begin
    p1_group <= lane_group;
    p1_shift <= row_shift;
    p1_first <= row_first;
    p1_last <= row_last;
    p1_nan <= |lane_nan;
    for (int l = 0; l < LANES; l++) begin
      p1_product[l] <= row_weight * lane_mantissa[l];
      p1_exponent[l] <= lane_exponent[l];
      p1_sign[l] <= lane_sign[l];
    end
  end

  // stage 2: term alignment, accumulator read and rescale
  for (genvar l = 0; l < LANES; l++) begin : g_align
    assign term_wide[l] = {14'd0, p1_product[l]} << (p1_exponent[l] - 4'd1);
    assign accumulator_read[l] = accumulator[p1_group][l];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  clock_gate u_p2_gate (
    .clk        (clk),
    .enable     (p1_valid),
    .test_enable(scan_en),
    .gated_clk  (p2_clock)
  );

  always_ff @(posedge p2_clock) begin
    p2_group <= p1_group;
    p2_last <= p1_last;
    for (int l = 0; l < LANES; l++) begin
      p2_magnitude[l] <= term_wide[l][37:4];
      p2_sign[l] <= p1_sign[l];
      p2_accumulator[l] <= p1_first ? 42'd0 : 42'($signed(accumulator_read[l]) >>> p1_shift);
    end
  end

  // value NaN of the bag
  always_ff @(posedge p2_clock) begin
    value_nan <= (p1_nan || (value_nan && !(p1_first && p1_group == '0)));
  end

  // stage 3: add and write back
  for (genvar l = 0; l < LANES; l++) begin : g_add
    assign sum[l] = p2_accumulator[l] + ({8'd0, p2_magnitude[l]} ^ {42{p2_sign[l]}}) + 42'(p2_sign[l]);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_gate u_gate (
      .clk        (clk),
      .enable     (p2_valid && (p2_group == GROUP_BITS'(g))),
      .test_enable(scan_en),
      .gated_clk  (group_clk[g])
    );

    logic [LANES-1:0][41:0] group_accumulator;

    always_ff @(posedge group_clk[g]) begin
      group_accumulator <= sum;
    end

    assign accumulator[g] = group_accumulator;
  end

  // hand-off to the holding bank
  assign bank_write = p2_valid && p2_last;
  assign bank_group = p2_group;
  assign bank_sum = sum;
  assign bag_done = bank_write && (p2_group == GROUP_BITS'(GROUPS - 1));
  assign bag_value_nan = value_nan;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lane_valid && !row_valid))
        else $error("value chunk without a row entry");
    end
  end

endmodule
