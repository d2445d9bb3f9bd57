// ----------------------------------------------------------------------------
// alamouti_combiner.sv
// Rail filters and Alamouti block combiner
// ----------------------------------------------------------------------------

module alamouti_combiner
  import detector_tables_pkg::FILTER_TAP0;
  import detector_tables_pkg::FILTER_TAP1;
  import detector_tables_pkg::FILTER_TAP2;
  import detector_tables_pkg::FILTER_TAP3;
  import detector_tables_pkg::FILTER_TAP4;
  import detector_tables_pkg::FILTER_SHIFT;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        strobe,
  input  logic        block_start,
  input  logic [31:0] gain0,
  input  logic [31:0] gain1,
  input  logic [31:0] path0_sample,
  input  logic [31:0] path1_sample,
  input  logic        path_valid,
  output logic [15:0] observation,
  output logic        observation_valid,
  output logic [15:0] cross_term,
  output logic        block_end
);

  // y[n] is formed when z[n+4] arrives, and u[n] leaves ten samples after
  // z[n]. The count runs on past the block's last sample to feed the filter
  // its four zero samples and to release the last observations.
  localparam logic [12:0] FIRST_EVENT   = 13'd4;
  localparam logic [12:0] LAST_EVENT    = 13'd6402;
  localparam logic [12:0] FIRST_RELEASE = 13'd10;
  localparam logic [12:0] LAST_INDEX    = 13'd6408;

  // The filter sum below is written as shifts and adds of these taps
  if (FILTER_TAP0 != -6 || FILTER_TAP1 != -1 || FILTER_TAP2 != 14 || FILTER_TAP3 != 24 ||
      FILTER_TAP4 != 25 || FILTER_SHIFT != 6) begin : tap_check
    $error("alamouti_combiner: the generated rail filter taps differ from the shift-add form");
  end

  // ==========================================================================
  // Position in the block
  // ==========================================================================

  // sample_index is m from the strobe after the one that loads z[m] up to
  // the strobe that loads z[m+1]. The path samples hold for that whole
  // period, and strobes are at least three cycles apart.
  logic        loaded;
  logic        settled;
  logic [12:0] sample_index;
  logic        counting;
  logic        step_clock;

  assign counting = path_valid || (sample_index != 13'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded  <= 1'b0;
      settled <= 1'b0;
    end else begin
      loaded  <= strobe;
      settled <= loaded;
    end
  end

  clock_gate step_gate (
    .clk         (clk),
    .enable      (block_start || (strobe && counting)),
    .test_enable (test_mode),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 13'd0;
    end else if (block_start || sample_index == LAST_INDEX) begin
      sample_index <= 13'd0;
    end else begin
      sample_index <= sample_index + 13'd1;
    end
  end

  // Last strobe of the block, a cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end <= 1'b0;
    end else begin
      block_end <= strobe && sample_index == LAST_INDEX;
    end
  end

  // Filter events, gain loads, cross term and releases
  logic       filter_issue;
  logic       filter_second;
  logic       gain_load;
  logic       cross_issue;
  logic       release_sample;
  logic [1:0] event_kind;
  logic [1:0] release_kind;

  assign filter_issue   = loaded && counting && !sample_index[0] &&
                          sample_index >= FIRST_EVENT && sample_index <= LAST_EVENT;
  assign gain_load      = settled && path_valid && sample_index[2:0] == 3'd3;
  assign cross_issue    = loaded && path_valid && sample_index[2:0] == 3'd4;
  assign release_sample = loaded && counting && !sample_index[0] && sample_index >= FIRST_RELEASE;

  // Position of y[m-4] and of u[m-10] in their Alamouti block, in pairs
  // of samples: 0 and 1 are i = 0 and 2, 2 and 3 are i = 4 and 6
  assign event_kind   = {~sample_index[2], sample_index[1]};
  assign release_kind = sample_index[2:1] - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_second <= 1'b0;
    end else begin
      filter_second <= filter_issue;
    end
  end

  // ==========================================================================
  // Sample history
  // ==========================================================================

  // Entry k of each path's history holds z[m-1-k]. Samples outside the
  // block enter as zero. Path 0 keeps seven samples, because its history
  // sums are formed ahead of the shift that would fill an eighth.
  logic [31:0] live          [2];
  logic [31:0] path0_history [7];
  logic [31:0] path1_history [8];
  logic        path0_history_clock;
  logic        path1_history_clock;

  assign live[0] = path_valid ? path0_sample : 32'd0;
  assign live[1] = path_valid ? path1_sample : 32'd0;

  clock_gate path0_history_gate (
    .clk         (clk),
    .enable      (block_start || (strobe && counting)),
    .test_enable (test_mode),
    .gated_clk   (path0_history_clock)
  );

  clock_gate path1_history_gate (
    .clk         (clk),
    .enable      (block_start || (strobe && counting)),
    .test_enable (test_mode),
    .gated_clk   (path1_history_clock)
  );

  always_ff @(posedge path0_history_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 7; k++) begin
        path0_history[k] <= 32'd0;
      end
    end else if (block_start) begin
      for (int k = 0; k < 7; k++) begin
        path0_history[k] <= 32'd0;
      end
    end else begin
      path0_history[0] <= live[0];
      for (int k = 1; k < 7; k++) begin
        path0_history[k] <= path0_history[k - 1];
      end
    end
  end

  always_ff @(posedge path1_history_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        path1_history[k] <= 32'd0;
      end
    end else if (block_start) begin
      for (int k = 0; k < 8; k++) begin
        path1_history[k] <= 32'd0;
      end
    end else begin
      path1_history[0] <= live[1];
      for (int k = 1; k < 8; k++) begin
        path1_history[k] <= path1_history[k - 1];
      end
    end
  end

  // ==========================================================================
  // Stage 0: filter sums over the history
  // ==========================================================================

  // The eight older taps of y[m-4] are summed a cycle ahead of stage 1, in
  // two halves, so that stage 1 only adds z[m]. Path 0 is summed in the
  // strobe cycle that loads z[m], from the samples ahead of the shift, and
  // path 1 in the cycle after, from the shifted history.
  logic               history_issue;
  logic [15:0]        history_path;
  logic               history_sum_clock;
  logic signed [22:0] centre_sum [2];
  logic signed [21:0] outer_sum  [2];

  assign history_issue = strobe && sample_index[0] &&
                         sample_index >= FIRST_EVENT - 13'd1 && sample_index < LAST_EVENT;

  // Path select, high in the cycle after a strobe that leaves sample_index
  // even, the only cycle in which a filter event takes path 1's sums. It
  // stays low otherwise, so the older samples do not flip between the paths
  // into the sums in cycles that load nothing. One copy per tap and lane,
  // and the keep attribute stops synthesis from merging the copies back into
  // one widely loaded flop.
  for (genvar copy = 0; copy < 16; copy++) begin : path_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        history_path[copy] <= 1'b0;
      end else begin
        history_path[copy] <= strobe && counting && sample_index[0];
      end
    end
  end

  clock_gate history_sum_gate (
    .clk         (clk),
    .enable      (history_issue || filter_issue),
    .test_enable (test_mode),
    .gated_clk   (history_sum_clock)
  );

  for (genvar c = 0; c < 2; c++) begin : history_lane
    logic signed [15:0] older [8];
    logic signed [22:0] centre_next;
    logic signed [21:0] outer_next;

    // older[k] = z[m-1-k], I in lane 0 and Q in lane 1
    assign older[0] = history_path[8 * c] ? path1_history[0][31 - 16 * c -: 16] :
                                            live[0][31 - 16 * c -: 16];

    for (genvar k = 1; k < 8; k++) begin : older_select
      assign older[k] = history_path[8 * c + k] ? path1_history[k][31 - 16 * c -: 16] :
                                                  path0_history[k - 1][31 - 16 * c -: 16];
    end

    // 24, 25 and 24 on z[m-3] to z[m-5]. The constant is the rounding
    // offset of stage 2 and the two 1s that complete the inverted rows of
    // -6 z[m] in stage 1.
    assign centre_next = (23'(older[2]) <<< 4) + (23'(older[2]) <<< 3)
                         + (23'(older[4]) <<< 4) + (23'(older[4]) <<< 3)
                         + (23'(older[3]) <<< 4) + (23'(older[3]) <<< 3) + 23'(older[3])
                         + 23'sd34;

    // -1, 14, 14, -1 and -6 on z[m-1], z[m-2], z[m-6], z[m-7] and z[m-8]
    assign outer_next = - 22'(older[0]) - 22'(older[6])
                        + (22'(older[1]) <<< 4) - (22'(older[1]) <<< 1)
                        + (22'(older[5]) <<< 4) - (22'(older[5]) <<< 1)
                        - (22'(older[7]) <<< 2) - (22'(older[7]) <<< 1);

    always_ff @(posedge history_sum_clock or negedge rst_n) begin
      if (!rst_n) begin
        centre_sum[c] <= 23'sd0;
        outer_sum[c]  <= 22'sd0;
      end else begin
        centre_sum[c] <= centre_next;
        outer_sum[c]  <= outer_next;
      end
    end
  end

  // ==========================================================================
  // Stage 1: rail filter sums
  // ==========================================================================

  // Path 0 in the first cycle after the strobe and path 1 in the second.
  // The two history sums and -6 z[m] are reduced to two rows, which are
  // added apart below and above bit 6, the rounding point. The carry
  // between the two parts goes to stage 2, so no carry runs the full 23
  // bits here.
  logic               filter_path;
  logic               filter_valid;
  logic               filter_clock;
  logic [1:0]         filter_kind;
  logic [5:0]         filter_low   [2];
  logic               filter_carry [2];
  logic signed [16:0] filter_high  [2];

  assign filter_path = filter_second;

  clock_gate filter_gate (
    .clk         (clk),
    .enable      (filter_issue || filter_second),
    .test_enable (test_mode),
    .gated_clk   (filter_clock)
  );

  for (genvar c = 0; c < 2; c++) begin : filter_lane
    logic signed [15:0] newest;
    logic [22:0]        row [4];
    logic [22:0]        first_sum;
    logic [22:0]        first_carry;
    logic [22:0]        sum_row;
    logic [22:0]        carry_row;
    logic [6:0]         low_next;
    logic [16:0]        high_next;

    assign newest = filter_path ? live[1][31 - 16 * c -: 16] : live[0][31 - 16 * c -: 16];

    assign row[0] = centre_sum[c];
    assign row[1] = 23'(outer_sum[c]);
    assign row[2] = ~(23'(newest) <<< 2);
    assign row[3] = ~(23'(newest) <<< 1);

    // Carry-save reduction of four rows to two
    assign first_sum   = row[0] ^ row[1] ^ row[2];
    assign first_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign sum_row     = first_sum ^ first_carry ^ row[3];
    assign carry_row   = ((first_sum & first_carry) | (first_sum & row[3]) |
                          (first_carry & row[3])) << 1;

    assign low_next  = 7'(sum_row[5:0]) + 7'(carry_row[5:0]);
    assign high_next = sum_row[22:6] + carry_row[22:6];

    always_ff @(posedge filter_clock or negedge rst_n) begin
      if (!rst_n) begin
        filter_low[c]   <= 6'd0;
        filter_carry[c] <= 1'b0;
        filter_high[c]  <= 17'sd0;
      end else begin
        filter_low[c]   <= low_next[5:0];
        filter_carry[c] <= low_next[6];
        filter_high[c]  <= high_next;
      end
    end
  end

  always_ff @(posedge filter_clock or negedge rst_n) begin
    if (!rst_n) begin
      filter_kind <= 2'd0;
    end else begin
      filter_kind <= event_kind;
    end
  end

  logic filter_path_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid     <= 1'b0;
      filter_path_held <= 1'b0;
    end else begin
      filter_valid     <= filter_issue || filter_second;
      filter_path_held <= filter_path;
    end
  end

  // ==========================================================================
  // Block gains
  // ==========================================================================

  // G[j] is taken from the broadcast once per Alamouti block, after the
  // last product with G[j-1] and before the first with G[j]. The products
  // of y[8j+4] and y[8j+6] come after the ramp has moved on to G[j+1].
  logic               gain_clock;
  logic signed [15:0] gain0_real;
  logic signed [15:0] gain0_imag;
  logic signed [15:0] gain1_real;
  logic signed [15:0] gain1_imag;

  clock_gate gain_gate (
    .clk         (clk),
    .enable      (gain_load),
    .test_enable (test_mode),
    .gated_clk   (gain_clock)
  );

  always_ff @(posedge gain_clock or negedge rst_n) begin
    if (!rst_n) begin
      gain0_real <= 16'sd0;
      gain0_imag <= 16'sd0;
      gain1_real <= 16'sd0;
      gain1_imag <= 16'sd0;
    end else begin
      gain0_real <= gain0[31:16];
      gain0_imag <= gain0[15:0];
      gain1_real <= gain1[31:16];
      gain1_imag <= gain1[15:0];
    end
  end

  // ==========================================================================
  // Stage 2: filter rounding and multiplier operands
  // ==========================================================================

  // rnd(x, 6) from the biased sum s = x + 32, held as its six low bits, the
  // carry out of them, and the upper bits without that carry. A negative x
  // rounds from s - 1, which differs from s only when the six low bits of s
  // are zero. q = upper + carry is at most 0 when the upper bits are
  // negative, or zero without a carry.
  function automatic logic signed [15:0] round_filter(input logic [5:0]         low,
                                                      input logic               carry,
                                                      input logic signed [16:0] upper);
    logic               correction;
    logic signed [17:0] scaled;
    correction = (low == 6'd0) && (upper[16] || (!carry && upper == 17'd0));
    scaled     = 18'(upper) + 18'(carry) - 18'(correction);
    if (scaled > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (scaled < -18'sd32768) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction

  // Operands b of the two multipliers, whose operands a are the block
  // gains of the item's path (G0 for path 0 and the cross term)
  //   real part:       Gr * yr and Gi * yi
  //   imaginary part:  Gr * yi and Gi * yr
  //   cross term:      G0r * G1i and G0i * G1r
  logic signed [15:0] filtered_real;
  logic signed [15:0] filtered_imag;
  logic signed [15:0] operand_a_side;
  logic signed [15:0] operand_b_side;
  logic signed [15:0] operand_first;
  logic signed [15:0] operand_second;
  logic               operand_valid;
  logic               operand_path;
  logic               operand_cross;
  logic [1:0]         operand_kind;
  logic               operand_clock;

  assign filtered_real = round_filter(filter_low[0], filter_carry[0], filter_high[0]);
  assign filtered_imag = round_filter(filter_low[1], filter_carry[1], filter_high[1]);

  always_comb begin
    if (cross_issue) begin
      operand_a_side = gain1_imag;
      operand_b_side = gain1_real;
    end else if (filter_kind[0]) begin
      operand_a_side = filtered_imag;
      operand_b_side = filtered_real;
    end else begin
      operand_a_side = filtered_real;
      operand_b_side = filtered_imag;
    end
  end

  clock_gate operand_gate (
    .clk         (clk),
    .enable      (filter_valid || cross_issue),
    .test_enable (test_mode),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_first  <= 16'sd0;
      operand_second <= 16'sd0;
      operand_path   <= 1'b0;
      operand_cross  <= 1'b0;
      operand_kind   <= 2'd0;
    end else begin
      operand_first  <= operand_a_side;
      operand_second <= operand_b_side;
      operand_path   <= filter_path_held && !cross_issue;
      operand_cross  <= cross_issue;
      operand_kind   <= filter_kind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= filter_valid || cross_issue;
    end
  end

  // ==========================================================================
  // Stage 3: partial products
  // ==========================================================================

  // Each 16 x 16 product is formed as two 16 x 8 products on the halves of
  // operand b, added in stage 4.
  logic signed [15:0] factor [2];
  logic signed [15:0] operand [2];
  logic signed [23:0] partial_low  [2];
  logic signed [23:0] partial_high [2];
  logic               multiply_valid;
  logic               multiply_path;
  logic               multiply_cross;
  logic [1:0]         multiply_kind;
  logic               multiply_clock;

  assign factor[0]  = operand_path ? gain1_real : gain0_real;
  assign factor[1]  = operand_path ? gain1_imag : gain0_imag;
  assign operand[0] = operand_first;
  assign operand[1] = operand_second;

  clock_gate multiply_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_mode),
    .gated_clk   (multiply_clock)
  );

  for (genvar k = 0; k < 2; k++) begin : multiplier
    logic signed [23:0] low_product;
    logic signed [23:0] high_product;

    assign low_product  = factor[k] * $signed({1'b0, operand[k][7:0]});
    assign high_product = factor[k] * $signed(operand[k][15:8]);

    always_ff @(posedge multiply_clock or negedge rst_n) begin
      if (!rst_n) begin
        partial_low[k]  <= 24'sd0;
        partial_high[k] <= 24'sd0;
      end else begin
        partial_low[k]  <= low_product;
        partial_high[k] <= high_product;
      end
    end
  end

  always_ff @(posedge multiply_clock or negedge rst_n) begin
    if (!rst_n) begin
      multiply_path  <= 1'b0;
      multiply_cross <= 1'b0;
      multiply_kind  <= 2'd0;
    end else begin
      multiply_path  <= operand_path;
      multiply_cross <= operand_cross;
      multiply_kind  <= operand_kind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= operand_valid;
    end
  end

  // ==========================================================================
  // Stage 4: exact sums
  // ==========================================================================

  // Path 0 imaginary parts and the cross term subtract the second product,
  // path 1 imaginary parts the first. A product is negated as the inverse
  // of both its shifted halves plus 2, and the sum carries the rounding
  // offset of 2^14 for stage 5.
  logic               negate [2];
  logic signed [32:0] high_term [2];
  logic signed [32:0] low_term  [2];
  logic signed [32:0] sum_next;
  logic signed [32:0] product_sum;
  logic               sum_valid;
  logic               sum_path;
  logic               sum_cross;
  logic [1:0]         sum_kind;
  logic               sum_clock;

  assign negate[0] = multiply_kind[0] && multiply_path && !multiply_cross;
  assign negate[1] = multiply_cross || (multiply_kind[0] && !multiply_path);

  for (genvar k = 0; k < 2; k++) begin : product_join
    assign high_term[k] = negate[k] ? ~(33'(partial_high[k]) <<< 8) : (33'(partial_high[k]) <<< 8);
    assign low_term[k]  = negate[k] ? ~33'(partial_low[k]) : 33'(partial_low[k]);
  end

  assign sum_next = high_term[0] + low_term[0] + high_term[1] + low_term[1] + 33'sd16384 +
                    (negate[0] || negate[1] ? 33'sd2 : 33'sd0);

  clock_gate sum_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (test_mode),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_sum <= 33'sd0;
      sum_path    <= 1'b0;
      sum_cross   <= 1'b0;
      sum_kind    <= 2'd0;
    end else begin
      product_sum <= sum_next;
      sum_path    <= multiply_path;
      sum_cross   <= multiply_cross;
      sum_kind    <= multiply_kind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= multiply_valid;
    end
  end

  // ==========================================================================
  // Stage 5: rounding and block combining
  // ==========================================================================

  // rnd(x, 15) from the biased sum, as in stage 2
  function automatic logic signed [15:0] round_product(input logic signed [32:0] biased);
    logic               correction;
    logic signed [17:0] scaled;
    correction = (biased[14:0] == 15'd0) && (biased[32] || biased[32:15] == 18'd0);
    scaled     = 18'(biased >>> 15) - 18'(correction);
    if (scaled > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (scaled < -18'sd32768) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction

  function automatic logic signed [15:0] saturate_sum(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Terms of samples i = 0 and 2 of a block wait for those of i + 4. Only
  // the observed component of each combined sample is formed:
  //   u[8j+i]   = P0[8j+i]   + P1[8j+4+i]  into the path 0 term's store
  //   u[8j+4+i] = P0[8j+4+i] - P1[8j+i]    into the late store
  logic signed [15:0] rounded;
  logic               half;
  logic               second_half;
  logic signed [15:0] stored;
  logic signed [16:0] joined;
  logic signed [15:0] combined;
  logic signed [15:0] path0_term  [2];
  logic signed [15:0] path1_term  [2];
  logic signed [15:0] late_result [2];
  logic signed [15:0] block_cross;
  logic               cross_clock;

  assign rounded     = round_product(product_sum);
  assign half        = sum_kind[0];
  assign second_half = sum_kind[1];
  assign stored      = sum_path ? path0_term[half] : path1_term[half];
  assign joined      = sum_path ? 17'(stored) + 17'(rounded) : 17'(rounded) - 17'(stored);
  assign combined    = saturate_sum(joined);

  for (genvar h = 0; h < 2; h++) begin : term_store
    logic path0_clock;
    logic path1_clock;
    logic late_clock;

    clock_gate path0_gate (
      .clk         (clk),
      .enable      (sum_valid && !sum_cross && half == h[0] && (sum_path == second_half)),
      .test_enable (test_mode),
      .gated_clk   (path0_clock)
    );

    clock_gate path1_gate (
      .clk         (clk),
      .enable      (sum_valid && !sum_cross && half == h[0] && !second_half && sum_path),
      .test_enable (test_mode),
      .gated_clk   (path1_clock)
    );

    clock_gate late_gate (
      .clk         (clk),
      .enable      (sum_valid && !sum_cross && half == h[0] && second_half && !sum_path),
      .test_enable (test_mode),
      .gated_clk   (late_clock)
    );

    logic signed [15:0] path0_value;
    logic signed [15:0] path1_value;
    logic signed [15:0] late_value;

    always_ff @(posedge path0_clock or negedge rst_n) begin
      if (!rst_n) begin
        path0_value <= 16'sd0;
      end else begin
        path0_value <= second_half ? combined : rounded;
      end
    end

    always_ff @(posedge path1_clock or negedge rst_n) begin
      if (!rst_n) begin
        path1_value <= 16'sd0;
      end else begin
        path1_value <= rounded;
      end
    end

    always_ff @(posedge late_clock or negedge rst_n) begin
      if (!rst_n) begin
        late_value <= 16'sd0;
      end else begin
        late_value <= combined;
      end
    end

    assign path0_term[h]  = path0_value;
    assign path1_term[h]  = path1_value;
    assign late_result[h] = late_value;
  end

  // X[j] waits here until u[8j] leaves, which is after the last
  // observation of block j-1 has taken X[j-1].
  clock_gate cross_gate (
    .clk         (clk),
    .enable      (sum_valid && sum_cross),
    .test_enable (test_mode),
    .gated_clk   (cross_clock)
  );

  always_ff @(posedge cross_clock or negedge rst_n) begin
    if (!rst_n) begin
      block_cross <= 16'sd0;
    end else begin
      block_cross <= rounded;
    end
  end

  // ==========================================================================
  // Observations
  // ==========================================================================

  // u[n] leaves with the strobe of sample n + 10, so observations are two
  // strobes apart. u[8j+2] is stored in the cycle before, at the shortest
  // strobe spacing.
  logic observation_clock;
  logic cross_out_clock;

  clock_gate observation_gate (
    .clk         (clk),
    .enable      (release_sample),
    .test_enable (test_mode),
    .gated_clk   (observation_clock)
  );

  clock_gate cross_out_gate (
    .clk         (clk),
    .enable      (release_sample && release_kind == 2'd0),
    .test_enable (test_mode),
    .gated_clk   (cross_out_clock)
  );

  always_ff @(posedge observation_clock or negedge rst_n) begin
    if (!rst_n) begin
      observation <= 16'd0;
    end else if (release_kind[1]) begin
      observation <= late_result[release_kind[0]];
    end else begin
      observation <= path0_term[release_kind[0]];
    end
  end

  always_ff @(posedge cross_out_clock or negedge rst_n) begin
    if (!rst_n) begin
      cross_term <= 16'd0;
    end else begin
      cross_term <= block_cross;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      observation_valid <= 1'b0;
    end else begin
      observation_valid <= release_sample;
    end
  end

endmodule
