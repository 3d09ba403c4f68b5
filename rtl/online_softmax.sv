// Logit, running maximum and running sum of each bag
//
// Every row's FP32 score is multiplied by the scale of its own sweep and turned into a fixed-point
// logit. The bag's running maximum M and sum L then follow the row recurrence, and each row leaves with
// its weight and the rise of M, the bag's last row also with the final L and NaN flag. A sweep's scale
// is captured at its start into one of four entries; its rows carry the entry's number through the
// dot product, so rows of the previous sweep still in flight keep their own scale.
module online_softmax
  import attnpool_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] scale,
  input  logic        key_valid,
  input  logic [1:0]  key_bag,
  input  logic        key_first,
  input  logic        key_last,
  output logic [5:0]  key_info,
  input  logic        score_valid,
  input  logic [31:0] score,
  input  logic        score_nan,
  input  logic [5:0]  score_info,
  output logic        row_valid,
  output logic [19:0] row_weight,
  output logic [5:0]  row_shift,
  output logic        row_first,
  output logic        row_last,
  output logic        bag_valid,
  output logic [27:0] bag_sum,
  output logic        bag_nan,
  output logic [1:0]  bag_id
);

  localparam int PRODUCT_WIDTH = 48;

  typedef logic [PRODUCT_WIDTH-1:0] product_t;

  function automatic product_t carry_save_sum(input product_t a, input product_t b, input product_t c);
    return a ^ b ^ c;
  endfunction

  function automatic product_t carry_save_carry(input product_t a, input product_t b, input product_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // sweep scale capture
  logic [1:0]  sweep_tag;
  logic        sweep_fresh;
  logic [31:0] scale_entry [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_tag <= '0;
      sweep_fresh <= 1'b0;
    end else begin
      if (start) begin
        sweep_fresh <= 1'b1;
      end else if (key_valid) begin
        sweep_fresh <= 1'b0;
      end

      if (key_valid && sweep_fresh) begin
        sweep_tag <= sweep_tag + 1'b1;
      end
    end
  end

  // A sweep without rows never moves the tag, so the next start simply replaces its entry.
  always_ff @(posedge clk) begin
    if (start) begin
      scale_entry[sweep_tag + 1'b1] <= scale;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && key_valid));
    end
  end

  assign key_info = {sweep_tag, key_bag, key_first, key_last};

  // partial products
  logic [31:0] row_scale;
  logic [23:0] score_mantissa;
  logic [23:0] scale_mantissa;
  product_t    partial [24];
  product_t    partial1 [16];
  product_t    partial2 [11];
  product_t    partial3 [8];
  product_t    partial4 [6];
  product_t    partial5 [4];

  assign row_scale = scale_entry[score_info[5:4]];
  assign score_mantissa = {1'b1, score[22:0]};
  assign scale_mantissa = {1'b1, row_scale[22:0]};

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      partial[i] = score_mantissa[i] ? (product_t'(scale_mantissa) << i) : '0;
    end

    for (int i = 0; i < 8; i++) begin
      partial1[2*i] = carry_save_sum(partial[3*i], partial[3*i+1], partial[3*i+2]);
      partial1[2*i+1] = carry_save_carry(partial[3*i], partial[3*i+1], partial[3*i+2]);
    end

    for (int i = 0; i < 5; i++) begin
      partial2[2*i] = carry_save_sum(partial1[3*i], partial1[3*i+1], partial1[3*i+2]);
      partial2[2*i+1] = carry_save_carry(partial1[3*i], partial1[3*i+1], partial1[3*i+2]);
    end

    partial2[10] = partial1[15];

    for (int i = 0; i < 3; i++) begin
      partial3[2*i] = carry_save_sum(partial2[3*i], partial2[3*i+1], partial2[3*i+2]);
      partial3[2*i+1] = carry_save_carry(partial2[3*i], partial2[3*i+1], partial2[3*i+2]);
    end

    partial3[6] = partial2[9];
    partial3[7] = partial2[10];

    for (int i = 0; i < 2; i++) begin
      partial4[2*i] = carry_save_sum(partial3[3*i], partial3[3*i+1], partial3[3*i+2]);
      partial4[2*i+1] = carry_save_carry(partial3[3*i], partial3[3*i+1], partial3[3*i+2]);
    end

    partial4[4] = partial3[6];
    partial4[5] = partial3[7];

    for (int i = 0; i < 2; i++) begin
      partial5[2*i] = carry_save_sum(partial4[3*i], partial4[3*i+1], partial4[3*i+2]);
      partial5[2*i+1] = carry_save_carry(partial4[3*i], partial4[3*i+1], partial4[3*i+2]);
    end
  end

  // A scale with exponent field 0 counts as zero. One with 255 makes the logit NaN, which marks the
  // bag and is taken as zero. A NaN element has already counted as zero in the score.
  logic              multiply_valid;
  logic              multiply_first;
  logic              multiply_last;
  logic [1:0]        multiply_bag;
  logic              multiply_nan;
  logic              multiply_zero;
  logic              multiply_sign;
  logic signed [9:0] multiply_exponent;
  product_t          multiply_vector [4];
  logic              multiply_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= score_valid;
    end
  end

  clock_gate u_multiply_gate (
    .clk        (clk),
    .enable     (score_valid),
    .test_enable(scan_en),
    .gated_clk  (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    multiply_first <= score_info[1];
    multiply_last <= score_info[0];
    multiply_bag <= score_info[3:2];
    multiply_nan <= score_nan || (row_scale[30:23] == 8'hFF);
    multiply_zero <= (score[30:23] == 8'h00) || (row_scale[30:23] == 8'h00) || (row_scale[30:23] == 8'hFF);
    multiply_sign <= score[31] ^ row_scale[31];
    multiply_exponent <= 10'(score[30:23]) + 10'(row_scale[30:23]) - 10'sd254;
    multiply_vector <= partial5;
  end

  // product and exponent limits
  // The rounded product may gain up to two in exponent, from bit 47 and from a rounding carry, so
  // the clamp and flush limits are prepared for all three cases.
  logic signed [10:0] shift_unlimited;

  assign shift_unlimited = 11'sd15 - 11'(multiply_exponent);

  logic              product_valid;
  logic              product_first;
  logic              product_last;
  logic [1:0]        product_bag;
  logic              product_nan;
  logic              product_zero;
  logic              product_sign;
  product_t          product;
  logic [2:0]        product_clamp;
  logic [2:0]        product_flush;
  logic [5:0]        product_shift;
  logic              product_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
    end
  end

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (multiply_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_first <= multiply_first;
    product_last <= multiply_last;
    product_bag <= multiply_bag;
    product_nan <= multiply_nan;
    product_zero <= multiply_zero;
    product_sign <= multiply_sign;
    product <= multiply_vector[0] + multiply_vector[1] + multiply_vector[2] + multiply_vector[3];

    for (int j = 0; j < 3; j++) begin
      product_clamp[j] <= multiply_exponent >= 10'(11 - j);
      product_flush[j] <= multiply_exponent < 10'(-126 - j);
    end

    if (shift_unlimited > 11'sd63) begin
      product_shift <= 6'd63;
    end else begin
      product_shift <= shift_unlimited[5:0];
    end
  end

  // rounded logit product
  logic        product_normal;
  logic [23:0] product_truncated;
  logic        product_guard;
  logic        product_sticky;
  logic        product_round;
  logic        product_carry;
  logic [1:0]  product_gain;

  assign product_normal = product[47];
  assign product_truncated = product_normal ? product[47:24] : product[46:23];
  assign product_guard = product_normal ? product[23] : product[22];
  assign product_sticky = product_normal ? (|product[22:0]) : (|product[21:0]);
  assign product_round = product_guard && (product_sticky || product_truncated[0]);
  assign product_carry = product_round && (&product_truncated);
  assign product_gain = 2'(product_normal) + 2'(product_carry);

  logic        fixed_valid;
  logic        fixed_first;
  logic        fixed_last;
  logic [1:0]  fixed_bag;
  logic        fixed_nan;
  logic        fixed_zero;
  logic        fixed_clamp;
  logic        fixed_sign;
  logic [23:0] fixed_mantissa;
  logic [5:0]  fixed_shift;
  logic        fixed_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_valid <= 1'b0;
    end else begin
      fixed_valid <= product_valid;
    end
  end

  clock_gate u_fixed_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (fixed_clock)
  );

  always_ff @(posedge fixed_clock) begin
    fixed_first <= product_first;
    fixed_last <= product_last;
    fixed_bag <= product_bag;
    fixed_nan <= product_nan;
    fixed_zero <= product_zero || product_flush[product_gain];
    fixed_clamp <= product_clamp[product_gain];
    fixed_sign <= product_sign;
    fixed_mantissa <= (product_truncated + 24'(product_round)) | {product_carry, 23'd0};
    fixed_shift <= product_shift - 6'(product_gain);
  end

  // logit in units of 2^-8
  // Outside the clamp the shift is at least 5, so the integer part fits in 19 bits.
  logic [18:0] fixed_integer;
  logic        fixed_inexact;
  logic [19:0] fixed_floor;

  assign fixed_integer = 19'(fixed_mantissa >> fixed_shift);
  assign fixed_inexact = |(fixed_mantissa & ~(24'hFFFFFF << fixed_shift));
  assign fixed_floor = fixed_sign ? (~{1'b0, fixed_integer} + 20'(!fixed_inexact)) : {1'b0, fixed_integer};

  logic        logit_valid;
  logic        logit_first;
  logic        logit_last;
  logic [1:0]  logit_bag;
  logic        logit_nan;
  logic [19:0] logit;
  logic        logit_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      logit_valid <= 1'b0;
    end else begin
      logit_valid <= fixed_valid;
    end
  end

  clock_gate u_logit_gate (
    .clk        (clk),
    .enable     (fixed_valid),
    .test_enable(scan_en),
    .gated_clk  (logit_clock)
  );

  always_ff @(posedge logit_clock) begin
    logit_first <= fixed_first;
    logit_last <= fixed_last;
    logit_bag <= fixed_bag;
    logit_nan <= fixed_nan;

    if (fixed_zero) begin
      logit <= '0;
    end else if (fixed_clamp) begin
      logit <= fixed_sign ? 20'h80000 : 20'h7FFFF;
    end else begin
      logit <= fixed_floor;
    end
  end

  // running maximum
  // With c = ceil(x / 256), excess is c - M - 1, so c rises above M exactly when excess is not
  // negative, and M - c is its complement.
  logic signed [12:0] running_max;
  logic signed [11:0] logit_high;
  logic               logit_fraction;
  logic signed [12:0] logit_ceiling;
  logic signed [13:0] logit_excess;
  logic               logit_rise;
  logic [19:0]        table_weight;

  assign logit_high = logit[19:8];
  assign logit_fraction = |logit[7:0];
  assign logit_ceiling = 13'(logit_high) + 13'(logit_fraction);
  assign logit_excess = 14'(logit_high) + ~14'(running_max) + 14'(logit_fraction);
  assign logit_rise = !logit_excess[13];

  always_ff @(posedge clk) begin
    if (logit_valid && (logit_first || logit_rise)) begin
      running_max <= logit_ceiling;
    end
  end

  weight_table u_weight_table (
    .fraction(logit[7:0]),
    .weight  (table_weight)
  );

  // rise and distance limits
  // The largest table value is 2^19, so a distance of 20 steps or more shifts it out completely.
  logic [5:0] rise_shift;
  logic [4:0] fall_steps;

  always_comb begin
    if (logit_first || !logit_rise) begin
      rise_shift = '0;
    end else if (logit_excess >= 14'sd62) begin
      rise_shift = 6'd63;
    end else begin
      rise_shift = logit_excess[5:0] + 1'b1;
    end

    if (logit_first || logit_rise) begin
      fall_steps = '0;
    end else if (~logit_excess > 14'sd20) begin
      fall_steps = 5'd20;
    end else begin
      fall_steps = 5'(~logit_excess);
    end
  end

  logic        distance_valid;
  logic        distance_first;
  logic        distance_last;
  logic [1:0]  distance_bag;
  logic        distance_nan;
  logic [5:0]  distance_shift;
  logic [4:0]  distance_steps;
  logic [19:0] distance_weight;
  logic        distance_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= logit_valid;
    end
  end

  clock_gate u_distance_gate (
    .clk        (clk),
    .enable     (logit_valid),
    .test_enable(scan_en),
    .gated_clk  (distance_clock)
  );

  always_ff @(posedge distance_clock) begin
    distance_first <= logit_first;
    distance_last <= logit_last;
    distance_bag <= logit_bag;
    distance_nan <= logit_nan;
    distance_shift <= rise_shift;
    distance_steps <= fall_steps;
    distance_weight <= table_weight;
  end

  // weight and running sum
  logic [19:0] weight;
  logic [27:0] carried_sum;
  logic [27:0] running_sum;
  logic        result_clock;

  assign weight = distance_weight >> distance_steps;
  assign carried_sum = distance_first ? '0 : (running_sum >> distance_shift);

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (distance_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clock)
  );

  always_ff @(posedge result_clock) begin
    running_sum <= carried_sum + 28'(weight);
  end

  // row and bag results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      bag_valid <= 1'b0;
    end else begin
      row_valid <= distance_valid;
      bag_valid <= distance_valid && distance_last;
    end
  end

  always_ff @(posedge result_clock) begin
    row_weight <= weight;
    row_shift <= distance_shift;
    row_first <= distance_first;
    row_last <= distance_last;
    bag_id <= distance_bag;
    bag_nan <= (distance_first ? 1'b0 : bag_nan) | distance_nan;
  end

  assign bag_sum = running_sum;

endmodule
