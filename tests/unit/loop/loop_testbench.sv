// ----------------------------------------------------------------------------
// loop_testbench.sv
// Tracking loop and interpolators against a buffer model
// ----------------------------------------------------------------------------

module loop_testbench;

  localparam int BUFFER_SAMPLES = 7168;
  localparam int BLOCK_SAMPLES  = 6400;
  localparam int HEADER_WORDS   = 4;
  localparam int BLOCK_WORDS    = 9;
  localparam int MAX_BLOCKS     = 4;
  localparam int READY_DELAY    = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Case file: header, block parameters, buffer contents
  // ==========================================================================

  logic [31:0] header [HEADER_WORDS];
  logic [31:0] parameters [MAX_BLOCKS * BLOCK_WORDS];
  logic [31:0] memory [BUFFER_SAMPLES];
  string       case_path;
  string       result_path;
  string       gain_path;
  int          result_file;
  int          gain_file;

  // Header: block count, strobe mode, ready delay
  int block_count;
  int strobe_mode;
  int ready_delay;

  // ==========================================================================
  // Strobe: every third cycle, or 3 to 5 cycles apart
  // ==========================================================================

  logic [15:0] lfsr = 16'hACE1;
  int          strobe_wait = 0;
  logic        strobe;

  assign strobe = rst_n && strobe_wait == 0;

  always_ff @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (!rst_n) begin
      strobe_wait <= 2;
    end else if (strobe_wait == 0) begin
      strobe_wait <= (strobe_mode == 0) ? 2 : 2 + int'(lfsr[1:0]) % 3;
    end else begin
      strobe_wait <= strobe_wait - 1;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        block_start = 1'b0;
  logic [12:0] block_base = '0;
  logic [23:0] block_delay0 = '0;
  logic [23:0] block_delay1 = '0;
  logic [14:0] block_delay_change = '0;
  logic [31:0] block_gain_first0 = '0;
  logic [31:0] block_gain_first1 = '0;
  logic [31:0] block_gain_next0 = '0;
  logic [31:0] block_gain_next1 = '0;
  logic [11:0] loop_gain = '0;

  logic [31:0] z0, z1;
  logic        z0_valid, z1_valid;
  logic [7:0]  delay_fraction0, delay_fraction1;
  logic        delay_valid;
  logic [1:0]  path_ready;
  logic [1:0]  path_start;
  logic [12:0] path_address0, path_address1;
  logic [1:0]  path_take0, path_take1;
  logic [31:0] path_sample0_0, path_sample0_1;
  logic [31:0] path_sample1_0, path_sample1_1;
  logic [31:0] path0_sample, path1_sample;
  logic        path_valid;
  logic [31:0] gain0, gain1;

  delay_tracking_loop loop (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .strobe             (strobe),
    .block_start        (block_start),
    .block_base         (block_base),
    .block_delay0       (block_delay0),
    .block_delay1       (block_delay1),
    .block_delay_change (block_delay_change),
    .block_gain_first0  (block_gain_first0),
    .block_gain_first1  (block_gain_first1),
    .block_gain_next0   (block_gain_next0),
    .block_gain_next1   (block_gain_next1),
    .loop_gain          (loop_gain),
    .z0                 (z0),
    .z0_valid           (z0_valid),
    .z1                 (z1),
    .z1_valid           (z1_valid),
    .delay_fraction0    (delay_fraction0),
    .delay_fraction1    (delay_fraction1),
    .delay_valid        (delay_valid),
    .path_ready         (path_ready),
    .path_start         (path_start),
    .path_address0      (path_address0),
    .path_address1      (path_address1),
    .path_take0         (path_take0),
    .path_take1         (path_take1),
    .path0_sample       (path0_sample),
    .path1_sample       (path1_sample),
    .path_valid         (path_valid),
    .gain0              (gain0),
    .gain1              (gain1)
  );

  delay_interpolator interpolator0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .strobe         (strobe),
    .sample_first   (path_sample0_0),
    .sample_next    (path_sample0_1),
    .sample_take    (path_take0),
    .delay_valid    (delay_valid),
    .delay_fraction (delay_fraction0),
    .z              (z0),
    .z_valid        (z0_valid)
  );

  delay_interpolator interpolator1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .strobe         (strobe),
    .sample_first   (path_sample1_0),
    .sample_next    (path_sample1_1),
    .sample_take    (path_take1),
    .delay_valid    (delay_valid),
    .delay_fraction (delay_fraction1),
    .z              (z1),
    .z_valid        (z1_valid)
  );

  // ==========================================================================
  // Buffer model of the path ports
  // ==========================================================================

  int pointer [2];
  int ready_count [2];
  int errors = 0;
  int take_count [2][3];

  function automatic int wrap_address(input int address);
    return address % BUFFER_SAMPLES;
  endfunction

  assign path_sample0_0 = memory[pointer[0]];
  assign path_sample0_1 = memory[wrap_address(pointer[0] + 1)];
  assign path_sample1_0 = memory[pointer[1]];
  assign path_sample1_1 = memory[wrap_address(pointer[1] + 1)];
  assign path_ready     = {ready_count[1] == 0, ready_count[0] == 0};

  always_ff @(posedge clk) begin
    logic [1:0] take [2];
    take[0] = path_take0;
    take[1] = path_take1;
    for (int a = 0; a < 2; a++) begin
      if (path_start[a]) begin
        pointer[a]     <= (a == 0) ? int'(path_address0) : int'(path_address1);
        ready_count[a] <= ready_delay;
      end else begin
        if (ready_count[a] > 0) begin
          ready_count[a] <= ready_count[a] - 1;
        end
        if (strobe && take[a] != 2'd0) begin
          if (ready_count[a] != 0) begin
            $display("ERROR: path %0d takes %0d while not ready", a, take[a]);
            errors++;
          end
          if (take[a] == 2'd3) begin
            $display("ERROR: path %0d takes 3", a);
            errors++;
          end
          pointer[a] <= wrap_address(pointer[a] + int'(take[a]));
        end
      end
      if (strobe && delay_valid) begin
        take_count[a][take[a] % 3]++;
      end
    end
  end

  // ==========================================================================
  // Output capture
  // ==========================================================================

  int captured = 0;

  always_ff @(posedge clk) begin
    if (strobe && path_valid) begin
      $fwrite(result_file, "%08x %08x\n", path0_sample, path1_sample);
      captured <= captured + 1;
    end
  end

  // The combiner takes the gains of sample n in the two cycles after the
  // strobe that loads z[n], so they are written out in both.
  logic after_strobe1 = 1'b0;
  logic after_strobe2 = 1'b0;

  always_ff @(posedge clk) begin
    after_strobe1 <= strobe;
    after_strobe2 <= after_strobe1;
    if ((after_strobe1 || after_strobe2) && path_valid) begin
      $fwrite(gain_file, "%08x %08x\n", gain0, gain1);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_strobes(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk iff strobe);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("result=%s", result_path) ||
        !$value$plusargs("gains=%s", gain_path)) begin
      $display("ERROR: +case, +result and +gains are required");
      $finish;
    end
    $readmemh({case_path, ".header"}, header);
    $readmemh({case_path, ".blocks"}, parameters);
    $readmemh({case_path, ".memory"}, memory);
    block_count = int'(header[0]);
    strobe_mode = int'(header[1]);
    ready_delay = int'(header[2]);
    result_file = $fopen(result_path, "w");
    gain_file = $fopen(gain_path, "w");
    pointer[0] = 0;
    pointer[1] = 0;
    ready_count[0] = READY_DELAY;
    ready_count[1] = READY_DELAY;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait_strobes(5);

    for (int k = 0; k < block_count; k++) begin
      int expected;
      expected = (k + 1) * BLOCK_SAMPLES;
      @(negedge clk iff strobe);
      block_start        = 1'b1;
      block_base         = parameters[k * BLOCK_WORDS][12:0];
      block_delay0       = parameters[k * BLOCK_WORDS + 1][23:0];
      block_delay1       = parameters[k * BLOCK_WORDS + 2][23:0];
      block_gain_first0  = parameters[k * BLOCK_WORDS + 3];
      block_gain_first1  = parameters[k * BLOCK_WORDS + 4];
      block_gain_next0   = parameters[k * BLOCK_WORDS + 5];
      block_gain_next1   = parameters[k * BLOCK_WORDS + 6];
      loop_gain          = parameters[k * BLOCK_WORDS + 7][11:0];
      block_delay_change = parameters[k * BLOCK_WORDS + 8][14:0];
      @(negedge clk);
      block_start = 1'b0;
      while (captured < expected) begin
        @(posedge clk);
      end
      wait_strobes(40);
      if (captured != expected) begin
        $display("ERROR: %0d samples captured, %0d expected", captured, expected);
        errors++;
      end
    end

    $display("TAKES path0 %0d %0d %0d path1 %0d %0d %0d",
             take_count[0][0], take_count[0][1], take_count[0][2],
             take_count[1][0], take_count[1][1], take_count[1][2]);
    $display("ERRORS %0d", errors);
    $fclose(result_file);
    $fclose(gain_file);
    $finish;
  end

  // Time-out
  initial begin
    #50ms;
    $display("ERROR: time-out");
    $finish;
  end

endmodule
