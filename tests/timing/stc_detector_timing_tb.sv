// ----------------------------------------------------------------------------
// stc_detector_timing_tb.sv
// Byte timing against block strobes at reduced sample rates
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module stc_detector_timing_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SAMPLE_CAPACITY = 131072;
  localparam int BYTE_CAPACITY   = 16384;
  localparam int BLOCK_BYTES     = 400;
  localparam int BLOCK_CAPACITY  = BYTE_CAPACITY / BLOCK_BYTES;
  localparam int BLOCK_SAMPLES   = 6400;
  localparam int STROBE_STEP     = 16;
  localparam int STROBE_FIRST    = 100;
  localparam int BYTE_DEADLINE   = 320;
  localparam int GAP_MINIMUM     = 3;
  localparam int PAUSE_LONGEST   = 64;
  localparam int DRAIN_QUIET     = 1000;
  localparam int DRAIN_LIMIT     = 2000;
  localparam int ERROR_LIMIT     = 20;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_period_ns = 8.68;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.68;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [31:0] smp_data = 32'd0;
  logic        smp_valid = 1'b0;
  logic        smp_sof = 1'b0;
  logic [7:0]  out_byte;
  logic        out_valid;
  logic [63:0] est_data;
  logic        est_valid;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [8:0]  scan_out;

  stc_detector dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_sof   (smp_sof),
    .out_byte  (out_byte),
    .out_valid (out_valid),
    .est_data  (est_data),
    .est_valid (est_valid),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Result
  // ==========================================================================

  int     error_count = 0;
  longint watchdog_cycle = 100000;
  bit     finished = 1'b0;

  // The process that ends the run stops here, and reports in the rest of the
  // time step are dropped, to keep the verdict last.
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
    wait (1'b0);
  endtask

  task automatic report_error(input string message);
    if (finished)
      wait (1'b0);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic fatal_error(input string message);
    report_error(message);
    finish_run();
  endtask

  always @(posedge clk)
    if (cycle > watchdog_cycle)
      fatal_error($sformatf("watchdog expired at cycle %0d", cycle));

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Entries are preset with a bit above the data, so a short file is caught.
  logic [35:0] sample_words [SAMPLE_CAPACITY];
  logic [8:0]  byte_values  [BYTE_CAPACITY];
  logic [32:0] lengths      [3];
  logic [32:0] block_first  [BLOCK_CAPACITY];

  string case_name = "";
  int    sample_count = 0;
  int    byte_count = 0;
  int    block_count = 0;

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};

    foreach (lengths[index])
      lengths[index] = {1'b1, 32'd0};
    $readmemh({folder, "length.hex"}, lengths);
    sample_count = int'(lengths[0][31:0]);
    byte_count = int'(lengths[2][31:0]);
    block_count = byte_count / BLOCK_BYTES;
    if (lengths[0][32] || lengths[2][32] || sample_count < 1 || sample_count > SAMPLE_CAPACITY ||
        byte_count > BYTE_CAPACITY || byte_count % BLOCK_BYTES != 0)
      fatal_error({"case ", name, ": length.hex missing or out of range"});

    for (int index = 0; index < sample_count; index++)
      sample_words[index] = {4'hF, 32'd0};
    $readmemh({folder, "samples.hex"}, sample_words);
    for (int index = 0; index < sample_count; index++)
      if (sample_words[index][35:33] != 3'd0)
        fatal_error($sformatf("case %s: samples.hex missing or short at line %0d", name, index + 1));

    for (int index = 0; index < byte_count; index++)
      byte_values[index] = 9'h100;
    for (int index = 0; index < block_count; index++)
      block_first[index] = {1'b1, 32'd0};
    if (byte_count > 0) begin
      $readmemh({folder, "bytes.hex"}, byte_values);
      $readmemh({folder, "blocks.hex"}, block_first);
    end
    for (int index = 0; index < byte_count; index++)
      if (byte_values[index][8])
        fatal_error($sformatf("case %s: bytes.hex missing or short at line %0d", name, index + 1));
    for (int index = 0; index < block_count; index++)
      if (block_first[index][32] || int'(block_first[index][31:0]) + BLOCK_SAMPLES > sample_count)
        fatal_error($sformatf("case %s: blocks.hex missing or out of range at line %0d", name, index + 1));
  endtask

  // ==========================================================================
  // Byte checks
  // ==========================================================================

  // Rising edge that accepts each sample, numbered as cycle counts
  longint accept_cycle [SAMPLE_CAPACITY];
  int     samples_sent = 0;
  int     byte_index = 0;
  int     bytes_matched = 0;
  int     late_byte = -1;
  longint delay_largest = 0;
  int     delay_byte = -1;

  // Stream index of the strobe that byte index waits for
  function automatic int byte_strobe(input int index);
    int strobe;
    strobe = (index % BLOCK_BYTES) * STROBE_STEP + STROBE_FIRST;
    if (strobe > BLOCK_SAMPLES)
      strobe = BLOCK_SAMPLES;
    return int'(block_first[index / BLOCK_BYTES][31:0]) + strobe - 1;
  endfunction

  // At a rising edge, cycle still holds the edge after which out_valid rose.
  task automatic check_byte_sent(input int index);
    int strobe;
    strobe = byte_strobe(index);
    if (strobe < samples_sent && cycle - accept_cycle[strobe] > delay_largest) begin
      delay_largest = cycle - accept_cycle[strobe];
      delay_byte = index;
    end

    // Last byte after the last strobe
    if (index % BLOCK_BYTES == BLOCK_BYTES - 1 && (strobe >= samples_sent || accept_cycle[strobe] >= cycle))
      report_error($sformatf("%s: byte %0d of block %0d sent at edge %0d, before sample %0d was accepted (%s)",
                             case_name, index % BLOCK_BYTES, index / BLOCK_BYTES, cycle, strobe,
                             strobe < samples_sent ? $sformatf("at edge %0d", accept_cycle[strobe])
                                                   : $sformatf("%0d samples presented", samples_sent)));
  endtask

  task automatic check_byte_deadline();
    int strobe;
    if (byte_index >= byte_count || byte_index == late_byte)
      return;
    strobe = byte_strobe(byte_index);
    if (strobe < samples_sent && cycle >= accept_cycle[strobe] + BYTE_DEADLINE) begin
      late_byte = byte_index;
      report_error($sformatf("%s: byte %0d of block %0d not sent %0d cycles after sample %0d was accepted",
                             case_name, byte_index % BLOCK_BYTES, byte_index / BLOCK_BYTES,
                             BYTE_DEADLINE, strobe));
    end
  endtask

  always @(posedge clk)
    if (rst_n) begin
      if (out_valid === 1'b1) begin
        if (byte_index >= byte_count)
          report_error($sformatf("%s: byte %02h beyond the %0d expected", case_name, out_byte, byte_count));
        else begin
          if (out_byte !== byte_values[byte_index][7:0])
            report_error($sformatf("%s: byte %0d is %02h, expected %02h",
                                   case_name, byte_index, out_byte, byte_values[byte_index][7:0]));
          else
            bytes_matched++;
          check_byte_sent(byte_index);
        end
        byte_index++;
      end
      check_byte_deadline();
    end

  // ==========================================================================
  // Sample input
  // ==========================================================================

  int          gap = GAP_MINIMUM;
  bit          pause_enable = 1'b0;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // One sample every gap cycles, with a rare bounded pause when seeded
  task automatic stream_samples();
    for (int index = 0; index < sample_count; index++) begin
      @(negedge clk);
      smp_valid <= 1'b1;
      smp_data <= sample_words[index][31:0];
      smp_sof <= sample_words[index][32];
      accept_cycle[index] = cycle + 1;
      samples_sent = index + 1;
      @(negedge clk);
      smp_valid <= 1'b0;
      smp_sof <= 1'b0;
      repeat (gap - 2) @(negedge clk);
      if (pause_enable && random_below(64) == 0)
        repeat (1 + random_below(PAUSE_LONGEST)) @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Case player
  // ==========================================================================

  // A sample driven at the second falling edge after the release is taken at
  // the third rising edge.
  task automatic play_case(input string name);
    longint quiet_until;
    longint limit;

    @(negedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    load_case(name);
    samples_sent = 0;
    byte_index = 0;
    bytes_matched = 0;
    late_byte = -1;
    delay_largest = 0;
    delay_byte = -1;
    watchdog_cycle = cycle + longint'(sample_count) * (gap + (pause_enable ? PAUSE_LONGEST : 0)) +
                     DRAIN_LIMIT + 100;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    stream_samples();

    // Drain
    quiet_until = cycle + DRAIN_QUIET;
    limit = cycle + DRAIN_LIMIT;
    while ((byte_index < byte_count || cycle < quiet_until) && cycle < limit)
      @(negedge clk);
    if (byte_index < byte_count)
      report_error($sformatf("%s: %0d of %0d bytes missing %0d cycles after the last sample",
                             name, byte_count - byte_index, byte_count, DRAIN_LIMIT));
    $display("case %s: %0d of %0d bytes matched, largest delay %0d of %0d cycles (byte %0d of block %0d)",
             name, bytes_matched, byte_count, delay_largest, BYTE_DEADLINE,
             delay_byte < 0 ? -1 : delay_byte % BLOCK_BYTES, delay_byte < 0 ? -1 : delay_byte / BLOCK_BYTES);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string list;
    string names [$];
    string pauses;
    int    start;
    int    seed;

    if (!$value$plusargs("case=%s", list))
      list = "stream_end_15";
    start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list.getc(index) == ",") begin
        if (index > start)
          names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    if (!$value$plusargs("gap=%d", gap))
      gap = GAP_MINIMUM;
    pauses = "";
    if ($value$plusargs("seed=%d", seed)) begin
      pause_enable = 1'b1;
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
      pauses = $sformatf(", random pauses from seed %0d", seed);
    end
    $display("timing test, gap %0d cycles%s, clk %0.3f ns", gap, pauses, clk_period_ns);
    if (gap < GAP_MINIMUM)
      fatal_error($sformatf("gap %0d below %0d cycles", gap, GAP_MINIMUM));

    // Both resets together at power-up
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (12) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    foreach (names[index])
      play_case(names[index]);
    finish_run();
  end

endmodule
