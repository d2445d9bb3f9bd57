// ----------------------------------------------------------------------------
// alamouti_combiner_tb.sv
// Filters and combiner against the reference's observations
// ----------------------------------------------------------------------------

module alamouti_combiner_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK_BITS = 3200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        strobe = 1'b0;
  logic        block_start = 1'b0;
  logic [31:0] block_gain_first0 = '0;
  logic [31:0] block_gain_first1 = '0;
  logic [31:0] block_gain_next0 = '0;
  logic [31:0] block_gain_next1 = '0;
  logic [31:0] path0_sample = '0;
  logic [31:0] path1_sample = '0;
  logic        path_valid = 1'b0;
  logic [15:0] observation;
  logic        observation_valid;
  logic [15:0] cross_term;
  logic        gain_load = 1'b0;
  logic        gain_advance;
  logic [31:0] gain0;
  logic [31:0] gain1;

  alamouti_combiner dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .strobe            (strobe),
    .block_start       (block_start),
    .gain0             (gain0),
    .gain1             (gain1),
    .path0_sample      (path0_sample),
    .path1_sample      (path1_sample),
    .path_valid        (path_valid),
    .observation       (observation),
    .observation_valid (observation_valid),
    .cross_term        (cross_term)
  );

  // ==========================================================================
  // Gain ramp
  // ==========================================================================

  // As in the tracking loop, the ramp is loaded in the cycle after
  // block_start and advances in the second cycle after the strobe of sample
  // 8j+7.
  logic after_strobe1 = 1'b0;
  logic after_strobe2 = 1'b0;
  int   sample_count = 0;

  gain_interpolator gains (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .load        (gain_load),
    .advance     (gain_advance),
    .gain_first0 (block_gain_first0),
    .gain_first1 (block_gain_first1),
    .gain_next0  (block_gain_next0),
    .gain_next1  (block_gain_next1),
    .gain0       (gain0),
    .gain1       (gain1)
  );

  assign gain_advance = after_strobe2 && path_valid && (sample_count % 8 == 7);

  always_ff @(posedge clk) begin
    gain_load     <= block_start;
    after_strobe1 <= strobe;
    after_strobe2 <= after_strobe1;
    if (block_start) begin
      sample_count <= 0;
    end else if (after_strobe2 && path_valid) begin
      sample_count <= sample_count + 1;
    end
  end

  always #4.34 clk = !clk;

  string directory;
  int    stimulus_file;
  int    expected_file;
  int    errors = 0;
  int    checked = 0;
  int    cycle = 0;
  bit    stimulus_done = 1'b0;
  bit    cut_block = 1'b0;

  always @(negedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change and outputs are read on the falling edge. Verilator clocks
  // the gated registers after an initial block's rising-edge assignments have
  // taken effect, which would shift them by a cycle.

  initial begin
    string kind;
    int    gap;
    int    valid;
    int    items;
    logic [31:0] word [6];

    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "no +cases= directory");
    end
    stimulus_file = $fopen({directory, "/combiner_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/combiner_expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the case files in %s", directory);
    end

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    while ($fscanf(stimulus_file, "%s", kind) == 1) begin
      if (kind == "B" || kind == "C") begin
        items = $fscanf(stimulus_file, "%h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5]);
        if (items != 6) begin
          $fatal(1, "bad block line");
        end
        cut_block = (kind == "C");
        @(negedge clk);
        strobe            <= 1'b1;
        block_start       <= 1'b1;
        block_gain_first0 <= word[0];
        block_gain_first1 <= word[1];
        block_gain_next0  <= word[2];
        block_gain_next1  <= word[3];
        @(negedge clk);
        strobe      <= 1'b0;
        block_start <= 1'b0;
        path_valid  <= 1'b0;
        repeat (2) @(negedge clk);
      end else begin
        items = $fscanf(stimulus_file, "%h %d %h %h", gap, valid, word[0], word[1]);
        if (items != 4) begin
          $fatal(1, "bad strobe line");
        end
        // The path samples stand for the interpolators' output registers,
        // loaded by the strobe and held until the next one
        repeat (gap - 1) @(negedge clk);
        strobe <= 1'b1;
        @(negedge clk);
        strobe       <= 1'b0;
        path_valid   <= valid[0];
        path0_sample <= word[0];
        path1_sample <= word[1];
      end
    end
    repeat (20) @(negedge clk);
    stimulus_done = 1'b1;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("ERROR watchdog expired");
    $display("0 passed, 1 failed");
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Observations of a cut block, and those still leaving until the next
  // block's first sample, are not checked
  int last_valid_cycle = -100;
  int block_bits = 0;
  int starts_seen = 0;
  int cut_blocks = 0;
  int ignored = 0;
  bit block_is_cut = 1'b0;
  bit draining = 1'b0;
  bit valid_before = 1'b0;

  always @(negedge clk) begin
    logic [15:0] expected_observation;
    logic [15:0] expected_cross;
    int          items;

    if (observation_valid && (block_is_cut || draining)) begin
      ignored++;
    end else if (observation_valid) begin
      if (cycle - last_valid_cycle < 6) begin
        errors++;
        $display("ERROR cycle %0d: observation_valid %0d cycles after the last", cycle, cycle - last_valid_cycle);
      end
      last_valid_cycle = cycle;
      items = $fscanf(expected_file, "%h %h", expected_observation, expected_cross);
      if (items != 2) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR cycle %0d: observation beyond the expected ones", cycle);
        end
      end else begin
        if (observation !== expected_observation || cross_term !== expected_cross) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR block %0d bit %0d: observation %h cross %h, expected %h %h",
                     checked / BLOCK_BITS, checked % BLOCK_BITS, observation, cross_term,
                     expected_observation, expected_cross);
          end
        end
        checked++;
      end
      block_bits++;
    end

    if (block_start) begin
      if (starts_seen > 0 && !block_is_cut && block_bits != BLOCK_BITS) begin
        errors++;
        $display("ERROR cycle %0d: block %0d gave %0d observations", cycle, starts_seen - 1, block_bits);
      end
      draining     = block_is_cut;
      block_is_cut = cut_block;
      cut_blocks += int'(cut_block);
      starts_seen++;
      block_bits = 0;
    end
    if (path_valid && !valid_before) begin
      draining = 1'b0;
    end
    valid_before = path_valid;
  end

  initial begin
    logic [15:0] extra_observation;
    logic [15:0] extra_cross;

    wait (stimulus_done);
    if ($fscanf(expected_file, "%h %h", extra_observation, extra_cross) == 2) begin
      errors++;
      $display("ERROR observations missing after %0d", checked);
    end
    if (block_bits != BLOCK_BITS) begin
      errors++;
      $display("ERROR last block gave %0d observations", block_bits);
    end
    $display("alamouti_combiner: %0d observations of %0d blocks checked, %0d observations of %0d cut blocks ignored, %0d errors",
             checked, starts_seen - cut_blocks, ignored, cut_blocks, errors);
    if (errors == 0 && checked > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
