// ----------------------------------------------------------------------------
// trellis_detector_tb.sv
// Trellis detector against the reference's bytes
// ----------------------------------------------------------------------------

module trellis_detector_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK_BYTES  = 400;
  localparam int BYTE_SPACING = 48;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        block_start = 1'b0;
  logic [15:0] trellis_c0 = '0;
  logic [15:0] trellis_c1 = '0;
  logic [15:0] observation = '0;
  logic        observation_valid = 1'b0;
  logic [15:0] cross_term = '0;
  logic [7:0]  byte_data;
  logic        byte_valid;
  logic        block_done;

  trellis_detector dut (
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

  always #4.34 clk = !clk;

  string directory;
  int    stimulus_file;
  int    expected_file;
  int    errors = 0;
  int    checked = 0;
  int    cycle = 0;
  int    block_bytes = 0;
  int    blocks_done = 0;
  int    blocks_started = 0;
  bit    stimulus_done = 1'b0;

  always @(negedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change and outputs are read on the falling edge. The observation
  // is valid only in its own cycle and the next, the cross term from the
  // valid to three cycles after it, and both carry random values outside
  // those cycles. The coefficients change after block_start.

  initial begin
    string       kind;
    int          gap;
    int          items;
    logic [15:0] value;
    logic [15:0] term;
    logic [15:0] c0;
    logic [15:0] c1;

    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "no +cases= directory");
    end
    stimulus_file = $fopen({directory, "/trellis_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/trellis_expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the case files in %s", directory);
    end

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    while ($fscanf(stimulus_file, "%s", kind) == 1) begin
      if (kind == "B") begin
        items = $fscanf(stimulus_file, "%h %h", c0, c1);
        if (items != 2) begin
          $fatal(1, "bad block line");
        end
        @(negedge clk);
        block_start <= 1'b1;
        trellis_c0  <= c0;
        trellis_c1  <= c1;
        @(negedge clk);
        block_start <= 1'b0;
        trellis_c0  <= 16'($urandom());
        trellis_c1  <= 16'($urandom());
        blocks_started++;
        repeat (5) @(negedge clk);
      end else if (kind == "D") begin
        wait (blocks_done == blocks_started);
        repeat (20) @(negedge clk);
      end else begin
        items = $fscanf(stimulus_file, "%h %h %h", gap, value, term);
        if (items != 3) begin
          $fatal(1, "bad observation line");
        end
        repeat (gap - 6) @(negedge clk);
        observation_valid <= 1'b1;
        observation       <= value;
        cross_term        <= term;
        @(negedge clk);
        observation_valid <= 1'b0;
        @(negedge clk);
        observation <= 16'($urandom());
        repeat (2) @(negedge clk);
        cross_term <= 16'($urandom());
        repeat (2) @(negedge clk);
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

  int last_byte_cycle = -1000;
  int last_byte_block = -1;

  always @(negedge clk) begin
    logic [7:0] expected_byte;

    if (byte_valid) begin
      if (last_byte_block == blocks_done && cycle - last_byte_cycle < BYTE_SPACING) begin
        errors++;
        $display("ERROR cycle %0d: byte %0d cycles after the last", cycle, cycle - last_byte_cycle);
      end
      last_byte_cycle = cycle;
      last_byte_block = blocks_done;
      block_bytes++;
      if ($fscanf(expected_file, "%h", expected_byte) != 1) begin
        errors++;
        $display("ERROR cycle %0d: byte beyond the expected ones", cycle);
      end else begin
        if (byte_data !== expected_byte) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR block %0d byte %0d: %h, expected %h", checked / BLOCK_BYTES, checked % BLOCK_BYTES,
                     byte_data, expected_byte);
          end
        end
        checked++;
      end
    end

    if (block_done) begin
      if (byte_valid || block_bytes != BLOCK_BYTES) begin
        errors++;
        $display("ERROR cycle %0d: block_done after %0d bytes", cycle, block_bytes);
      end
      if (cycle - last_byte_cycle != 1) begin
        errors++;
        $display("ERROR cycle %0d: block_done %0d cycles after the last byte", cycle, cycle - last_byte_cycle);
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
    if (blocks_done != blocks_started) begin
      errors++;
      $display("ERROR %0d blocks started, %0d done", blocks_started, blocks_done);
    end
    $display("trellis_detector: %0d bytes of %0d blocks checked, %0d errors", checked, blocks_done, errors);
    if (errors == 0 && checked > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
