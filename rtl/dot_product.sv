// Row score of the key stream against the sweep's query
//
// Each key chunk meets its query chunk two cycles after it arrives, once the query queue has read it.
// The sixteen FP8 products are summed exactly in units of 2^-18 by a carry-save tree and added over the
// row's four chunks into a 44-bit total, which is then rounded once to the FP32 score. The row's info
// word travels beside its chunks and leaves with the score, taken from chunk 3.
module dot_product
  import attnpool_pkg::*;
#(
  parameter int INFO_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  key_valid,
  input  logic [1:0]            key_chunk,
  input  logic [127:0]          key_data,
  input  logic [INFO_WIDTH-1:0] key_info,
  input  logic [127:0]          query_data,
  output logic                  score_valid,
  output logic [31:0]           score,
  output logic                  score_nan,
  output logic [INFO_WIDTH-1:0] score_info
);

  localparam int LANES = 16;
  localparam int SUM_WIDTH = 44;
  localparam int MAGNITUDE_WIDTH = 42;

  typedef logic [SUM_WIDTH-1:0] sum_t;

  function automatic sum_t carry_save_sum(input sum_t a, input sum_t b, input sum_t c);
    return a ^ b ^ c;
  endfunction

  function automatic sum_t carry_save_carry(input sum_t a, input sum_t b, input sum_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // The value gets a sentinel one below it, so a zero value counts 42.
  function automatic logic [5:0] leading_zeros(input logic [MAGNITUDE_WIDTH-1:0] value);
    logic [47:0] padded;
    logic [5:0]  group_nonzero;
    logic [2:0]  group_count [6];
    logic [5:0]  count;

    padded = {value, 6'b100000};
    count = '0;

    for (int g = 0; g < 6; g++) begin
      group_nonzero[g] = |padded[8*g +: 8];
      group_count[g] = '0;

      for (int b = 0; b < 8; b++) begin
        if (padded[8*g + b]) begin
          group_count[g] = 3'(7 - b);
        end
      end
    end

    for (int g = 0; g < 6; g++) begin
      if (group_nonzero[g]) begin
        count = {3'(5 - g), group_count[g]};
      end
    end

    return count;
  endfunction

  // key alignment with the query read
  logic                  align1_valid;
  logic                  align1_first;
  logic                  align1_last;
  logic [INFO_WIDTH-1:0] align1_info;
  logic [127:0]          align1_key;
  logic                  align2_valid;
  logic                  align2_first;
  logic                  align2_last;
  logic [INFO_WIDTH-1:0] align2_info;
  logic [127:0]          align2_key;
  logic                  align1_clock;
  logic                  align2_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align1_valid <= 1'b0;
      align2_valid <= 1'b0;
    end else begin
      align1_valid <= key_valid;
      align2_valid <= align1_valid;
    end
  end

  clock_gate u_align1_gate (
    .clk        (clk),
    .enable     (key_valid),
    .test_enable(scan_en),
    .gated_clk  (align1_clock)
  );

  always_ff @(posedge align1_clock) begin
    align1_first <= key_chunk == 2'd0;
    align1_last <= key_chunk == 2'd3;
    align1_info <= key_info;
    align1_key <= key_data;
  end

  clock_gate u_align2_gate (
    .clk        (clk),
    .enable     (align1_valid),
    .test_enable(scan_en),
    .gated_clk  (align2_clock)
  );

  always_ff @(posedge align2_clock) begin
    align2_first <= align1_first;
    align2_last <= align1_last;
    align2_info <= align1_info;
    align2_key <= align1_key;
  end

  // lane products
  logic [7:0]       query_element [LANES];
  logic [7:0]       key_element [LANES];
  logic [3:0]       query_mantissa [LANES];
  logic [3:0]       key_mantissa [LANES];
  logic [3:0]       query_exponent [LANES];
  logic [3:0]       key_exponent [LANES];
  logic [LANES-1:0] lane_nan;
  logic [LANES-1:0] lane_sign;
  logic [4:0]       lane_negatives;

  always_comb begin
    lane_negatives = '0;

    for (int i = 0; i < LANES; i++) begin
      query_element[i] = query_data[8*i +: 8];
      key_element[i] = align2_key[8*i +: 8];
      query_mantissa[i] = {query_element[i][6:3] != 4'd0, query_element[i][2:0]};
      key_mantissa[i] = {key_element[i][6:3] != 4'd0, key_element[i][2:0]};
      query_exponent[i] = (query_element[i][6:3] == 4'd0) ? 4'd1 : query_element[i][6:3];
      key_exponent[i] = (key_element[i][6:3] == 4'd0) ? 4'd1 : key_element[i][6:3];
      lane_nan[i] = (query_element[i][6:0] == 7'h7F) || (key_element[i][6:0] == 7'h7F);
      lane_sign[i] = query_element[i][7] ^ key_element[i][7];
      lane_negatives = lane_negatives + 5'(lane_sign[i]);
    end
  end

  logic                  product_valid;
  logic                  product_first;
  logic                  product_last;
  logic [INFO_WIDTH-1:0] product_info;
  logic                  product_nan;
  logic [7:0]            product_mantissa [LANES];
  logic [4:0]            product_shift [LANES];
  logic [LANES-1:0]      product_sign;
  logic [4:0]            product_negatives;
  logic                  product_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= align2_valid;
    end
  end

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (align2_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clock)
  );

  // A NaN element counts as zero and only marks the row.
  always_ff @(posedge product_clock) begin
    product_first <= align2_first;
    product_last <= align2_last;
    product_info <= align2_info;
    product_nan <= |lane_nan;
    product_sign <= lane_sign;
    product_negatives <= lane_negatives;

    for (int i = 0; i < LANES; i++) begin
      product_mantissa[i] <= lane_nan[i] ? 8'd0 : query_mantissa[i] * key_mantissa[i];
      product_shift[i] <= 5'(query_exponent[i]) + 5'(key_exponent[i]) - 5'd2;
    end
  end

  // lane terms and first reductions
  // Negative terms are taken as one's complement here, and the count of negative lanes adds the
  // missing ones in the tree.
  sum_t lane_term [LANES];
  sum_t lane_level1 [11];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_term[i] = (sum_t'(product_mantissa[i]) << product_shift[i]) ^ {SUM_WIDTH{product_sign[i]}};
    end

    for (int i = 0; i < 5; i++) begin
      lane_level1[2*i] = carry_save_sum(lane_term[3*i], lane_term[3*i+1], lane_term[3*i+2]);
      lane_level1[2*i+1] = carry_save_carry(lane_term[3*i], lane_term[3*i+1], lane_term[3*i+2]);
    end

    lane_level1[10] = lane_term[15];
  end

  logic                  term_valid;
  logic                  term_first;
  logic                  term_last;
  logic [INFO_WIDTH-1:0] term_info;
  logic                  term_nan;
  sum_t                  term_vector [8];
  logic [4:0]            term_count;
  logic                  term_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  clock_gate u_term_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (term_clock)
  );

  always_ff @(posedge term_clock) begin
    term_first <= product_first;
    term_last <= product_last;
    term_info <= product_info;
    term_nan <= product_nan;
    term_count <= product_negatives;

    for (int i = 0; i < 3; i++) begin
      term_vector[2*i] <= carry_save_sum(lane_level1[3*i], lane_level1[3*i+1], lane_level1[3*i+2]);
      term_vector[2*i+1] <= carry_save_carry(lane_level1[3*i], lane_level1[3*i+1], lane_level1[3*i+2]);
    end

    term_vector[6] <= lane_level1[9];
    term_vector[7] <= lane_level1[10];
  end

  // carry-save tree, 9 vectors to 2
  sum_t level1 [6];
  sum_t level2 [4];
  sum_t level3 [3];
  sum_t tree_sum_next;
  sum_t tree_carry_next;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level1[2*i] = carry_save_sum(term_vector[3*i], term_vector[3*i+1], term_vector[3*i+2]);
      level1[2*i+1] = carry_save_carry(term_vector[3*i], term_vector[3*i+1], term_vector[3*i+2]);
    end

    level1[4] = carry_save_sum(term_vector[6], term_vector[7], sum_t'(term_count));
    level1[5] = carry_save_carry(term_vector[6], term_vector[7], sum_t'(term_count));

    for (int i = 0; i < 2; i++) begin
      level2[2*i] = carry_save_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = carry_save_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    level3[0] = carry_save_sum(level2[0], level2[1], level2[2]);
    level3[1] = carry_save_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];

    tree_sum_next = carry_save_sum(level3[0], level3[1], level3[2]);
    tree_carry_next = carry_save_carry(level3[0], level3[1], level3[2]);
  end

  logic                  tree_valid;
  logic                  tree_first;
  logic                  tree_last;
  logic [INFO_WIDTH-1:0] tree_info;
  logic                  tree_nan;
  sum_t                  tree_sum;
  sum_t                  tree_carry;
  logic                  tree_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= term_valid;
    end
  end

  clock_gate u_tree_gate (
    .clk        (clk),
    .enable     (term_valid),
    .test_enable(scan_en),
    .gated_clk  (tree_clock)
  );

  always_ff @(posedge tree_clock) begin
    tree_first <= term_first;
    tree_last <= term_last;
    tree_info <= term_info;
    tree_nan <= term_nan;
    tree_sum <= tree_sum_next;
    tree_carry <= tree_carry_next;
  end

  // row total over four chunks
  logic                  row_done;
  logic [INFO_WIDTH-1:0] row_info;
  logic                  row_nan;
  sum_t                  row_sum;
  logic                  row_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= tree_valid && tree_last;
    end
  end

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (tree_valid),
    .test_enable(scan_en),
    .gated_clk  (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_sum <= (tree_first ? '0 : row_sum) + tree_sum + tree_carry;
    row_nan <= (tree_first ? 1'b0 : row_nan) | tree_nan;
    row_info <= tree_info;
  end

  // magnitude and leading zeros
  // The count is taken from the one's complement of a negative total, which is one below its
  // magnitude. Only a magnitude that is a power of two then has its leading one a place higher. It
  // lands in bit 42 after normalization, with every lower bit zero, so the fraction bits need no
  // correction and only the exponent gains one.
  logic [MAGNITUDE_WIDTH-1:0] folded_sum;

  assign folded_sum = row_sum[SUM_WIDTH-1] ? ~row_sum[MAGNITUDE_WIDTH-1:0] : row_sum[MAGNITUDE_WIDTH-1:0];

  logic                       magnitude_valid;
  logic [INFO_WIDTH-1:0]      magnitude_info;
  logic                       magnitude_nan;
  logic                       magnitude_negative;
  logic                       magnitude_zero;
  logic [MAGNITUDE_WIDTH-1:0] magnitude;
  logic [5:0]                 magnitude_leading;
  logic                       magnitude_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= row_done;
    end
  end

  clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (row_done),
    .test_enable(scan_en),
    .gated_clk  (magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    magnitude_info <= row_info;
    magnitude_nan <= row_nan;
    magnitude_negative <= row_sum[SUM_WIDTH-1];
    magnitude_zero <= row_sum == '0;
    magnitude <= row_sum[SUM_WIDTH-1] ? (~row_sum[MAGNITUDE_WIDTH-1:0] + 1'b1) : row_sum[MAGNITUDE_WIDTH-1:0];
    magnitude_leading <= leading_zeros(folded_sum);
  end

  // normalization and rounding to the FP32 score
  // A total of 2^41 units has its leading one at bit 41 and the biased exponent 127 + 23. A carry out
  // of the rounded fraction leaves it zero and moves the exponent up by one.
  logic [MAGNITUDE_WIDTH:0] normalized;
  logic                     normalized_over;
  logic [22:0]              normalized_fraction;
  logic                     normalized_guard;
  logic                     normalized_sticky;
  logic                     normalized_up;
  logic [23:0]              rounded_fraction;
  logic [7:0]               rounded_exponent;
  logic                     score_clock;

  assign normalized = {1'b0, magnitude} << magnitude_leading;
  assign normalized_over = normalized[MAGNITUDE_WIDTH];
  assign normalized_fraction = normalized[MAGNITUDE_WIDTH-2 -: 23];
  assign normalized_guard = normalized[MAGNITUDE_WIDTH-25];
  assign normalized_sticky = |normalized[MAGNITUDE_WIDTH-26:0];
  assign normalized_up = normalized_guard && (normalized_sticky || normalized_fraction[0]);
  assign rounded_fraction = 24'(normalized_fraction) + 24'(normalized_up);
  assign rounded_exponent = 8'd150 - 8'(magnitude_leading) + 8'(normalized_over) + 8'(rounded_fraction[23]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= magnitude_valid;
    end
  end

  clock_gate u_score_gate (
    .clk        (clk),
    .enable     (magnitude_valid),
    .test_enable(scan_en),
    .gated_clk  (score_clock)
  );

  always_ff @(posedge score_clock) begin
    score_info <= magnitude_info;
    score_nan <= magnitude_nan;

    if (magnitude_zero) begin
      score <= '0;
    end else begin
      score <= {magnitude_negative, rounded_exponent, rounded_fraction[22:0]};
    end
  end

endmodule
