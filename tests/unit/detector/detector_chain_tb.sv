// ----------------------------------------------------------------------------
// detector_chain_tb.sv
// Combiner and trellis together against the reference bytes
// ----------------------------------------------------------------------------

module detector_chain_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK_BYTES  = 400;
  localparam int BYTE_SPACING = 48;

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
  logic [15:0] trellis_c0 = '0;
  logic [15:0] trellis_c1 = '0;
  logic [15:0] observation;
  logic        observation_valid;
  logic [15:0] cross_term;
  logic        gain_load = 1'b0;
  logic        gain_advance;
  logic [31:0] gain0;
  logic [31:0] gain1;
  logic [7:0]  byte_data;
  logic        byte_valid;
  logic        block_done;

  alamouti_combiner combiner (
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

  trellis_detector trellis (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .block_start       (block_start),
    .trellis_c0        (trellis_c0),
    .trellis_c1        (trellis_c1),
    .observation       (observation),
    .observation_valid (observation_valid),
    .cross_term        (cross_term),
    .byte_data         (byte_data),
    .byte_valid        (byte_valid),
    .block_done        (block_done)
  );

  // ==========================================================================
  // Gain ramp
  // ==========================================================================

  // As in the tracking loop, the ramp is loaded in the cycle after
  // block_start and advances in the second cycle after the strobe of sample
  // 8j+7, the earliest cycle the combiner allows.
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
  int    block_bytes = 0;
  int    blocks_started = 0;
  int    blocks_done = 0;
  bit    stimulus_done = 1'b0;

  always @(negedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change and outputs are read on the falling edge, as in the unit
  // benches. The block start waits for the previous block_done, as the
  // sequencer does. Cut blocks of the combiner's cases are skipped, since
  // the sequencer never cuts a block.
  initial begin
    string       kind;
    int          gap;
    int          valid;
    int          items;
    logic [31:0] word [6];
    bit          skipping;

    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "no +cases= directory");
    end
    stimulus_file = $fopen({directory, "/combiner_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/chain_expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the case files in %s", directory);
    end

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    while ($fscanf(stimulus_file, "%s", kind) == 1) begin
      if (kind == "C") begin
        items = $fscanf(stimulus_file, "%h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5]);
        skipping = 1'b1;
      end else if (kind == "B") begin
        items = $fscanf(stimulus_file, "%h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5]);
        if (items != 6) begin
          $fatal(1, "bad block line");
        end
        wait (blocks_done == blocks_started);
        @(negedge clk);
        strobe            <= 1'b1;
        block_start       <= 1'b1;
        block_gain_first0 <= word[0];
        block_gain_first1 <= word[1];
        block_gain_next0  <= word[2];
        block_gain_next1  <= word[3];
        trellis_c0        <= word[4][15:0];
        trellis_c1        <= word[5][15:0];
        blocks_started++;
        skipping = 1'b0;
        @(negedge clk);
        strobe      <= 1'b0;
        block_start <= 1'b0;
        path_valid  <= 1'b0;
        trellis_c0  <= 16'($urandom());
        trellis_c1  <= 16'($urandom());
        repeat (2) @(negedge clk);
      end else begin
        items = $fscanf(stimulus_file, "%h %d %h %h", gap, valid, word[0], word[1]);
        if (items != 4) begin
          $fatal(1, "bad strobe line");
        end
        if (skipping) begin
          continue;
        end
        // The path samples stand for the interpolators' output registers
        repeat (gap - 1) @(negedge clk);
        strobe <= 1'b1;
        @(negedge clk);
        strobe       <= 1'b0;
        path_valid   <= valid[0];
        path0_sample <= word[0];
        path1_sample <= word[1];
      end
    end
    wait (blocks_done == blocks_started);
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

  int last_byte_cycle = -1000;

  always @(negedge clk) begin
    logic [7:0] expected_byte;

    if (byte_valid) begin
      if (block_bytes != 0 && cycle - last_byte_cycle < BYTE_SPACING) begin
        errors++;
        $display("ERROR cycle %0d: byte %0d cycles after the last", cycle, cycle - last_byte_cycle);
      end
      last_byte_cycle = cycle;
      block_bytes++;
      if ($fscanf(expected_file, "%h", expected_byte) != 1) begin
        errors++;
        $display("ERROR cycle %0d: byte beyond the expected ones", cycle);
      end else begin
        if (byte_data !== expected_byte) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR byte %0d: %h, expected %h", checked, byte_data, expected_byte);
          end
        end
        checked++;
      end
    end

    if (block_done) begin
      if (block_bytes != BLOCK_BYTES) begin
        errors++;
        $display("ERROR cycle %0d: block_done after %0d bytes", cycle, block_bytes);
      end
      block_bytes = 0;
      blocks_done++;
    end
  end

  initial begin
    logic [7:0] extra_byte;

    wait (stimulus_done);
    if ($fscanf(expected_file, "%h", extra_byte) == 1) begin
      errors++;
      $display("ERROR bytes missing after %0d", checked);
    end
    $display("detector chain: %0d bytes of %0d blocks checked, %0d errors", checked, blocks_done, errors);
    if (errors == 0 && checked > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
