// ----------------------------------------------------------------------------
// stc_detector_tb.sv
// Self-checking top-level testbench of stc_detector
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module stc_detector_tb;

  import detector_tables_pkg::LOOP_GAIN_RESET;
  import detector_tables_pkg::TRELLIS_C0_RESET;
  import detector_tables_pkg::TRELLIS_C1_RESET;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SAMPLE_CAPACITY   = 131072;
  localparam int ESTIMATE_CAPACITY = 4096;
  localparam int BYTE_CAPACITY     = 16384;
  localparam int MARK_CAPACITY     = 1024;
  localparam int COUNTERS          = 6;
  localparam int BLOCK_BYTES       = 400;
  localparam int BLOCK_CAPACITY    = BYTE_CAPACITY / BLOCK_BYTES;
  localparam int BLOCK_SAMPLES     = 6400;
  localparam int BYTE_STROBE_STEP  = 16;
  localparam int BYTE_STROBE_FIRST = 100;
  localparam int BYTE_DEADLINE     = 320;
  localparam int PILOT_LAST        = 255;
  localparam int ERROR_LIMIT       = 20;
  localparam int DRAIN_QUIET       = 1500;
  localparam int DRAIN_LIMIT       = 30000;

  localparam logic [15:0] ID_ADDRESS         = 16'h0000;
  localparam logic [15:0] LOOP_GAIN_ADDRESS  = 16'h0001;
  localparam logic [15:0] TRELLIS_C0_ADDRESS = 16'h0002;
  localparam logic [15:0] TRELLIS_C1_ADDRESS = 16'h0003;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h0004;
  localparam logic [15:0] SCRATCH_ADDRESS    = 16'h0005;
  localparam logic [15:0] COUNTER_ADDRESS    = 16'h0008;

  localparam logic [31:0] ID_VALUE           = 32'h5354_4344;
  localparam logic [31:0] LOOP_GAIN_MASK     = 32'h0000_0F0F;
  localparam logic [31:0] TRELLIS_MASK       = 32'h0000_FFFF;
  localparam logic [31:0] COUNTER_MAXIMUM    = 32'h0000_FFFF;

  localparam logic [15:0] UNMAPPED [5] = '{16'h0006, 16'h0007, 16'h000E, 16'h000F, 16'hFFFF};

  localparam int OVERRUN_COUNT  = 2;

  localparam logic [31:0] LOOP_GAIN_DEFAULT  = {20'd0, LOOP_GAIN_RESET};
  localparam logic [31:0] TRELLIS_C0_DEFAULT = {16'd0, TRELLIS_C0_RESET};
  localparam logic [31:0] TRELLIS_C1_DEFAULT = {16'd0, TRELLIS_C1_RESET};

  string counter_names [COUNTERS] = '{"BLOCK_COUNT", "ESTIMATE_COUNT", "OVERRUN_COUNT",
                                      "MARK_ABNORMAL_COUNT", "MARK_MISSING_COUNT",
                                      "SEQUENCE_STOP_COUNT"};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_period_ns = 8.68;
  real  reg_period_ns = 20.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.68;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts 1.3 ns late to keep its edges off the main
  // clock's edges at the start.
  initial begin
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 20.0;
    #1.3;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n = 1'b1;
  logic [31:0] smp_data = 32'd0;
  logic        smp_valid = 1'b0;
  logic        smp_sof = 1'b0;
  logic [7:0]  out_byte;
  logic        out_valid;
  logic [63:0] est_data;
  logic        est_valid;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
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
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  int monitor_errors;

  interface_monitor monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .out_valid   (out_valid),
    .est_valid   (est_valid),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .error_count (monitor_errors)
  );

  // ==========================================================================
  // Result
  // ==========================================================================

  int     error_count = 0;
  longint watchdog_cycle = 100000;

  // $finish lets the current time step run on, so the process that ends the
  // run stops here and later reports are dropped, to keep the verdict last.
  bit finished = 1'b0;

  task automatic finish_run();
    int total;
    if (!finished) begin
      finished = 1'b1;
      total = error_count + monitor_errors;
      if (total == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", total);
      $finish;
    end
    wait (1'b0);
  endtask

  task automatic report_error(input string message);
    if (finished)
      wait (1'b0);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count + monitor_errors >= ERROR_LIMIT)
      finish_run();
  endtask

  always @(posedge clk) begin
    if (monitor_errors >= ERROR_LIMIT)
      finish_run();
    if (cycle > watchdog_cycle) begin
      report_error($sformatf("watchdog expired at cycle %0d", cycle));
      finish_run();
    end
  end

  task automatic arm_watchdog(input longint cycles);
    watchdog_cycle = cycle + cycles;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Each array is one bit wider than its data, and entries are preset to a
  // value with that bit set, so a missing file or one shorter than
  // length.hex is caught.
  logic [35:0] sample_words   [SAMPLE_CAPACITY];
  logic [64:0] estimate_words [ESTIMATE_CAPACITY];
  logic [8:0]  byte_values    [BYTE_CAPACITY];
  logic [32:0] length_values  [3];
  logic [32:0] counter_values [COUNTERS];
  logic [32:0] setting_values [3];
  logic [32:0] change_values  [3];
  logic [32:0] block_first    [BLOCK_CAPACITY];

  string case_name = "";
  bit    settings_enable = 1'b0;
  bit    change_enable = 1'b0;
  int    sample_count = 0;
  int    estimate_word_count = 0;
  int    byte_count = 0;
  int    block_total = 0;
  int    mark_count = 0;
  int    mark_sample [MARK_CAPACITY];

  task automatic load_case(input string name);
    string folder;

    case_name = name;
    folder = {"tests/cases/", name, "/"};

    // Lengths
    foreach (length_values[index])
      length_values[index] = {1'b1, 32'd0};
    $readmemh({folder, "length.hex"}, length_values);
    foreach (length_values[index])
      if (length_values[index][32]) begin
        report_error({"case ", name, ": length.hex missing or shorter than three lines"});
        finish_run();
      end
    sample_count = int'(length_values[0][31:0]);
    estimate_word_count = int'(length_values[1][31:0]);
    byte_count = int'(length_values[2][31:0]);
    if (sample_count < 1 || sample_count > SAMPLE_CAPACITY ||
        estimate_word_count > ESTIMATE_CAPACITY || estimate_word_count % 2 != 0 ||
        byte_count > BYTE_CAPACITY || byte_count % BLOCK_BYTES != 0) begin
      report_error($sformatf("case %s: lengths %0d %0d %0d out of range",
                             name, sample_count, estimate_word_count, byte_count));
      finish_run();
    end

    // Samples
    for (int index = 0; index < sample_count; index++)
      sample_words[index] = {4'hF, 32'd0};
    $readmemh({folder, "samples.hex"}, sample_words);
    mark_count = 0;
    for (int index = 0; index < sample_count; index++) begin
      if (sample_words[index][35:33] != 3'd0) begin
        report_error($sformatf("case %s: samples.hex missing, short or malformed at line %0d", name, index + 1));
        finish_run();
      end
      if (sample_words[index][32]) begin
        if (mark_count < MARK_CAPACITY)
          mark_sample[mark_count] = index;
        mark_count++;
      end
    end

    // Expected outputs
    for (int index = 0; index < estimate_word_count; index++)
      estimate_words[index] = {1'b1, 64'd0};
    if (estimate_word_count > 0)
      $readmemh({folder, "estimates.hex"}, estimate_words);
    for (int index = 0; index < estimate_word_count; index++)
      if (estimate_words[index][64]) begin
        report_error($sformatf("case %s: estimates.hex missing or short at line %0d", name, index + 1));
        finish_run();
      end
    for (int index = 0; index < byte_count; index++)
      byte_values[index] = 9'h100;
    if (byte_count > 0)
      $readmemh({folder, "bytes.hex"}, byte_values);
    for (int index = 0; index < byte_count; index++)
      if (byte_values[index][8]) begin
        report_error($sformatf("case %s: bytes.hex missing or short at line %0d", name, index + 1));
        finish_run();
      end
    block_total = byte_count / BLOCK_BYTES;
    for (int index = 0; index < block_total; index++)
      block_first[index] = {1'b1, 32'd0};
    if (block_total > 0)
      $readmemh({folder, "blocks.hex"}, block_first);
    for (int index = 0; index < block_total; index++)
      if (block_first[index][32] || int'(block_first[index][31:0]) + BLOCK_SAMPLES > sample_count) begin
        report_error($sformatf("case %s: blocks.hex missing, short or out of range at line %0d", name, index + 1));
        finish_run();
      end
    foreach (counter_values[index])
      counter_values[index] = {1'b1, 32'd0};
    $readmemh({folder, "counters.hex"}, counter_values);
    foreach (counter_values[index])
      if (counter_values[index][32]) begin
        report_error({"case ", name, ": counters.hex missing or shorter than six lines"});
        finish_run();
      end

    // Register values that the settings test writes before the stream
    if (settings_enable) begin
      foreach (setting_values[index])
        setting_values[index] = {1'b1, 32'd0};
      $readmemh({folder, "settings.hex"}, setting_values);
      foreach (setting_values[index])
        if (setting_values[index][32]) begin
          report_error({"case ", name, ": settings.hex missing or shorter than three lines"});
          finish_run();
        end
    end

    // Register values that the block write test writes in the first block
    if (change_enable) begin
      foreach (change_values[index])
        change_values[index] = {1'b1, 32'd0};
      $readmemh({folder, "change.hex"}, change_values);
      foreach (change_values[index])
        if (change_values[index][32]) begin
          report_error({"case ", name, ": change.hex missing or shorter than three lines"});
          finish_run();
        end
    end

    $display("case %s: %0d samples, %0d marks, %0d estimates, %0d bytes",
             name, sample_count, mark_count, estimate_word_count / 2, byte_count);
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int     byte_index = 0;
  int     bytes_matched = 0;
  int     estimate_word_index = 0;
  int     estimate_words_matched = 0;
  int     zero_bytes_from = -1;
  longint estimate_cycle [ESTIMATE_CAPACITY / 2];

  function automatic logic [7:0] expected_byte(input int index);
    if (zero_bytes_from >= 0 && index >= zero_bytes_from)
      return 8'h00;
    return byte_values[index][7:0];
  endfunction

  // Byte timing against the block's strobes. The input keeps the edge that
  // takes each stream sample, and a main reset voids the records, so that
  // only samples of the stream since the last reset count.
  longint sample_accept_cycle [SAMPLE_CAPACITY];
  int     samples_accepted = 0;
  int     bytes_timed = 0;
  int     last_bytes_timed = 0;
  longint byte_delay_largest = 0;
  int     late_byte = -1;

  // Sample whose strobe a byte waits for
  function automatic int byte_strobe(input int index);
    int strobe;
    strobe = (index % BLOCK_BYTES) * BYTE_STROBE_STEP + BYTE_STROBE_FIRST;
    if (strobe > BLOCK_SAMPLES)
      strobe = BLOCK_SAMPLES;
    return int'(block_first[index / BLOCK_BYTES][31:0]) + strobe - 1;
  endfunction

  task automatic check_byte_sent(input int index);
    int strobe;
    strobe = byte_strobe(index);
    bytes_timed++;
    if (strobe < samples_accepted && cycle - sample_accept_cycle[strobe] > byte_delay_largest)
      byte_delay_largest = cycle - sample_accept_cycle[strobe];

    // Last byte after the block's last sample
    if (index % BLOCK_BYTES == BLOCK_BYTES - 1) begin
      last_bytes_timed++;
      if (strobe >= samples_accepted || sample_accept_cycle[strobe] >= cycle)
        report_error($sformatf("%s: last byte of block %0d sent before sample %0d was accepted",
                               case_name, index / BLOCK_BYTES, strobe));
    end
  endtask

  task automatic check_byte_deadline();
    int strobe;
    if (byte_index >= byte_count || byte_index == late_byte)
      return;
    strobe = byte_strobe(byte_index);
    if (strobe < samples_accepted && cycle >= sample_accept_cycle[strobe] + BYTE_DEADLINE) begin
      late_byte = byte_index;
      report_error($sformatf("%s: byte %0d not sent %0d cycles after sample %0d was accepted",
                             case_name, byte_index, BYTE_DEADLINE, strobe));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && out_valid === 1'b1) begin
      if (byte_index >= byte_count)
        report_error($sformatf("%s: byte %02h beyond the %0d expected", case_name, out_byte, byte_count));
      else if (out_byte !== expected_byte(byte_index))
        report_error($sformatf("%s: byte %0d is %02h, expected %02h",
                               case_name, byte_index, out_byte, expected_byte(byte_index)));
      else
        bytes_matched++;
      if (byte_index < byte_count)
        check_byte_sent(byte_index);
      byte_index++;
    end
    if (rst_n)
      check_byte_deadline();

    if (rst_n && est_valid === 1'b1) begin
      if (estimate_word_index >= estimate_word_count)
        report_error($sformatf("%s: estimate word %016h beyond the %0d expected",
                               case_name, est_data, estimate_word_count));
      else if (est_data !== estimate_words[estimate_word_index][63:0])
        report_error($sformatf("%s: estimate %0d word %0d is %016h, expected %016h",
                               case_name, estimate_word_index / 2, estimate_word_index % 2,
                               est_data, estimate_words[estimate_word_index][63:0]));
      else
        estimate_words_matched++;
      if (estimate_word_index % 2 == 0 && estimate_word_index < ESTIMATE_CAPACITY)
        estimate_cycle[estimate_word_index / 2] = cycle;
      estimate_word_index++;
    end
  end

  // Outputs sent before a main reset may be any prefix of the expected ones,
  // and the expected stream starts again after it.
  int bytes_before_reset = 0;
  int estimate_words_before_reset = 0;

  always @(negedge rst_n) begin
    bytes_before_reset = byte_index;
    estimate_words_before_reset = estimate_word_index;
    byte_index = 0;
    bytes_matched = 0;
    estimate_word_index = 0;
    estimate_words_matched = 0;
    samples_accepted = 0;
    bytes_timed = 0;
    last_bytes_timed = 0;
    byte_delay_largest = 0;
    late_byte = -1;
  end

  // ==========================================================================
  // Sample input
  // ==========================================================================

  bit     pause_enable = 1'b0;
  bit     overrun_enable = 1'b0;
  bit     idle_junk = 1'b1;
  bit     stream_abort = 1'b0;
  bit     junk_enable = 1'b0;
  int     stream_position = 0;
  int     frame_start = 0;
  int     overrun_injected = 0;
  longint first_sample_cycle = 0;
  longint last_sample_cycle = 0;
  longint pilot_end_cycle [MARK_CAPACITY];

  // Junk valids carry a mark, so an accepted one would upset the sequence.
  task automatic drive_junk();
    smp_valid <= 1'b1;
    smp_data <= random_word();
    smp_sof <= 1'b1;
  endtask

  task automatic drive_idle();
    smp_valid <= 1'b0;
    smp_sof <= 1'b0;
    if (idle_junk) begin
      smp_data <= random_word();
      smp_sof <= random_word() > 32'h8000_0000;
    end
  endtask

  // Gap in cycles before sample index, counted from the previous sample.
  // Pauses favour the pilot passes (positions 165 to about 560) and put a
  // long stall inside a pass and right after the pilot's last sample.
  function automatic int sample_gap(input int index);
    int position;
    int draw;
    if (!pause_enable)
      return 3;
    position = index - frame_start;
    draw = random_below(1000);
    if (position == 200 || position == PILOT_LAST + 1)
      return 1500 + random_below(1500);
    if (position >= 160 && position < 600) begin
      if (draw < 250)
        return 4 + random_below(12);
      if (draw < 280)
        return 50 + random_below(400);
      return 3;
    end
    if (draw < 60)
      return 4 + random_below(20);
    if (draw < 65)
      return 50 + random_below(500);
    return 3;
  endfunction

  // Presents samples first to last - 1. The first one is driven at the next
  // edge, each later one a gap after the one before.
  task automatic stream_samples(input int first, input int last);
    int gap;
    int mark;
    mark = 0;
    while (mark < mark_count && mark < MARK_CAPACITY && mark_sample[mark] + PILOT_LAST < first)
      mark++;
    for (int index = first; index < last; index++) begin
      gap = (index == first) ? 1 : sample_gap(index);
      for (int offset = 1; offset < gap; offset++) begin
        @(negedge clk);
        if (stream_abort)
          return;
        if (overrun_enable && offset <= 2 && random_below(4) == 0) begin
          drive_junk();
          overrun_injected++;
        end else begin
          drive_idle();
        end
      end
      @(negedge clk);
      if (stream_abort)
        return;
      smp_valid <= 1'b1;
      smp_data <= sample_words[index][31:0];
      smp_sof <= sample_words[index][32];
      // Taken at the next rising edge
      sample_accept_cycle[index] = cycle + 1;
      samples_accepted = index + 1;
      if (sample_words[index][32])
        frame_start = index;
      if (index == 0)
        first_sample_cycle = cycle;
      last_sample_cycle = cycle;
      if (mark < mark_count && mark < MARK_CAPACITY && index == mark_sample[mark] + PILOT_LAST) begin
        pilot_end_cycle[mark] = cycle;
        mark++;
      end
      stream_position = index + 1;
    end
    @(negedge clk);
    drive_idle();
  endtask

  // Valids every cycle while junk_enable is set, for the cycles around a
  // main reset, in which no sample may be accepted.
  always @(negedge clk)
    if (junk_enable)
      drive_junk();

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserts rst_n between clock edges.
  task automatic assert_main_reset();
    @(negedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  // Releases rst_n between edges. With junk set, valids with a mark come at
  // the first and second edges after the release, which must be ignored and
  // not counted. A sample driven at the next falling edge is taken at the
  // third.
  task automatic release_main_reset(input bit junk);
    junk_enable = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    stream_abort = 1'b0;
    if (junk)
      drive_junk();
    else
      drive_idle();
    @(negedge clk);
    if (junk)
      drive_junk();
    else
      drive_idle();
  endtask

  task automatic reset_both();
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic release_main_reset_idle(input bit junk);
    release_main_reset(junk);
    @(negedge clk);
    drive_idle();
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  localparam int ACK_MINIMUM     = 6;
  localparam int ACK_MAXIMUM     = 8;
  localparam int RELEASE_MAXIMUM = 5;

  int ack_fastest = 1000;
  int ack_slowest = 0;

  // Four-phase access, driven and sampled on falling edges. The request
  // rises at the next falling edge of reg_clk, or at once when now is set.
  // wait_limit is the longest wait for reg_ack in reg_clk cycles. The 6 to
  // 8 cycle rule is checked when check_time is set, counted as for a
  // requester that raises reg_req just after a rising edge, from that edge to
  // the edge that raises reg_ack. The release is counted the same way.
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data,
                                 input int wait_limit = ACK_MAXIMUM + 4,
                                 input bit check_time = 1'b1, input bit now = 1'b0);
    longint request_cycle;
    int     ack_cycles;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    if (!now)
      @(negedge reg_clk);
    reg_req = 1'b1;
    request_cycle = reg_cycle;
    read_data = 32'd0;

    // Acknowledge
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b1 && reg_cycle - request_cycle <= longint'(wait_limit));
    if (reg_ack !== 1'b1) begin
      report_error($sformatf("no reg_ack within %0d cycles, address %04h", wait_limit, address));
      reg_req = 1'b0;
      return;
    end
    ack_cycles = int'(reg_cycle - request_cycle);
    if (check_time) begin
      if (ack_cycles < ack_fastest)
        ack_fastest = ack_cycles;
      if (ack_cycles > ack_slowest)
        ack_slowest = ack_cycles;
      if (ack_cycles < ACK_MINIMUM || ack_cycles > ACK_MAXIMUM)
        report_error($sformatf("reg_ack after %0d reg_clk cycles, address %04h", ack_cycles, address));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;

    // Release
    request_cycle = reg_cycle;
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b0 && reg_cycle - request_cycle <= 64);
    if (reg_ack !== 1'b0)
      report_error($sformatf("reg_ack still high 64 cycles after reg_req fell, address %04h", address));
    else if (reg_cycle - request_cycle > longint'(RELEASE_MAXIMUM))
      report_error($sformatf("reg_ack fell %0d reg_clk cycles after reg_req, address %04h",
                             reg_cycle - request_cycle, address));
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic check_counters(input int overrun_extra);
    logic [31:0] value;
    logic [31:0] expected;
    for (int index = 0; index < COUNTERS; index++) begin
      register_read(COUNTER_ADDRESS + 16'(index), value);
      expected = counter_values[index][31:0];
      if (index == OVERRUN_COUNT)
        expected = (expected + 32'(overrun_extra) > COUNTER_MAXIMUM) ? COUNTER_MAXIMUM
                                                                     : expected + 32'(overrun_extra);
      if (value !== expected)
        report_error($sformatf("%s: %s reads %0d, expected %0d",
                               case_name, counter_names[index], value, expected));
    end
  endtask

  // ==========================================================================
  // Case player
  // ==========================================================================

  task automatic drain_case();
    longint quiet_until;
    longint limit;
    quiet_until = last_sample_cycle + DRAIN_QUIET;
    limit = last_sample_cycle + DRAIN_LIMIT;
    while (byte_index < byte_count || estimate_word_index < estimate_word_count || cycle < quiet_until) begin
      @(negedge clk);
      if (cycle > limit) begin
        report_error($sformatf("%s: %0d of %0d bytes and %0d of %0d estimate words after %0d cycles",
                               case_name, byte_index, byte_count, estimate_word_index,
                               estimate_word_count, DRAIN_LIMIT));
        break;
      end
    end
    $display("case %s: byte timing checked on %0d bytes and %0d last bytes, largest delay %0d cycles",
             case_name, bytes_timed, last_bytes_timed, byte_delay_largest);
  endtask

  task automatic write_settings();
    register_write(LOOP_GAIN_ADDRESS, setting_values[0][31:0]);
    register_write(TRELLIS_C0_ADDRESS, setting_values[1][31:0]);
    register_write(TRELLIS_C1_ADDRESS, setting_values[2][31:0]);
    register_expect(LOOP_GAIN_ADDRESS, setting_values[0][31:0], {case_name, " LOOP_GAIN setting"});
    register_expect(TRELLIS_C0_ADDRESS, setting_values[1][31:0], {case_name, " TRELLIS_C0 setting"});
    register_expect(TRELLIS_C1_ADDRESS, setting_values[2][31:0], {case_name, " TRELLIS_C1 setting"});
  endtask

  // Runs one case from a main reset: samples from the third edge after the
  // release, outputs checked in order, counters read at the end. With
  // settings, the registers are written first and the stream follows.
  task automatic play_case(input string name, input bit junk);
    assert_main_reset();
    load_case(name);
    overrun_injected = 0;
    frame_start = 0;
    arm_watchdog(longint'(sample_count) * (pause_enable ? 12 : 4) + 100000);
    repeat (4) @(negedge clk);
    if (settings_enable) begin
      release_main_reset_idle(junk);
      write_settings();
    end else begin
      release_main_reset(junk);
    end
    stream_samples(0, sample_count);
    drain_case();
    check_counters(overrun_injected);
    $display("case %s: %0d of %0d bytes and %0d of %0d estimate words matched",
             name, bytes_matched, byte_count, estimate_words_matched, estimate_word_count);
    if (overrun_enable)
      $display("case %s: %0d valids injected one or two cycles after a sample", name, overrun_injected);
  endtask

  // Splits a comma-separated +case list.
  task automatic case_list(output string names [$]);
    string list;
    int    start;
    if (!$value$plusargs("case=%s", list))
      list = "workload";
    start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list.getc(index) == ",") begin
        if (index > start)
          names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    logic [31:0] overruns;
    int          accepted;
    int          missing;
    int          pilots;
    longint      latency;
    longint      latency_worst;
    real         span_ns;

    idle_junk = 1'b0;
    reset_both();
    play_case("workload", 1'b0);
    register_read(COUNTER_ADDRESS + 16'(OVERRUN_COUNT), overruns);

    // Rate over the accepted samples' intervals
    accepted = sample_count - int'(overruns);
    span_ns = real'(last_sample_cycle - first_sample_cycle) * clk_period_ns;
    missing = byte_count - bytes_matched;

    // Pilot k gives estimate k, since every mark of the workload is normal
    pilots = estimate_word_count / 2;
    latency_worst = 0;
    if (pilots > mark_count || pilots > MARK_CAPACITY)
      report_error($sformatf("workload: %0d estimates for %0d marks", pilots, mark_count));
    else if (estimate_word_index < estimate_word_count)
      report_error("workload: estimate latency not measured, estimates missing");
    else
      for (int pilot = 0; pilot < pilots; pilot++) begin
        latency = estimate_cycle[pilot] - 1 - pilot_end_cycle[pilot];
        $display("pilot %0d: est_valid %0d cycles after position 255", pilot, latency);
        if (latency > latency_worst)
          latency_worst = latency;
      end

    $display("FIGURE sample_rate_msps %0.3f", real'(accepted - 1) / span_ns * 1000.0);
    $display("FIGURE dropped_samples %0d", int'(overruns) + missing);
    $display("FIGURE estimate_latency_cycles %0d", latency_worst);
  endtask

  // ==========================================================================
  // Test: pauses and overrun
  // ==========================================================================

  task automatic test_stream(input bit pauses, input bit overruns);
    string names [$];
    int    seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    pause_enable = pauses;
    overrun_enable = overruns;
    case_list(names);
    reset_both();
    foreach (names[index])
      play_case(names[index], 1'b1);
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  int  trigger_block = -1;
  bit  coefficients_written = 1'b0;
  bit  pilot_probe = 1'b0;
  bit  block_probe = 1'b0;
  bit  stream_done = 1'b0;

  task automatic check_reset_values(input string what);
    register_expect(ID_ADDRESS, ID_VALUE, what);
    register_expect(LOOP_GAIN_ADDRESS, LOOP_GAIN_DEFAULT, what);
    register_expect(TRELLIS_C0_ADDRESS, TRELLIS_C0_DEFAULT, what);
    register_expect(TRELLIS_C1_ADDRESS, TRELLIS_C1_DEFAULT, what);
    register_expect(STATUS_ADDRESS, 32'd0, what);
    register_expect(SCRATCH_ADDRESS, 32'd0, what);
    for (int index = 0; index < COUNTERS; index++)
      register_expect(COUNTER_ADDRESS + 16'(index), 32'd0, {what, " ", counter_names[index]});
  endtask

  task automatic registers_idle();
    logic [31:0] pattern;
    logic [15:0] address;

    check_reset_values("reset value");

    // Scratch data bits
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      register_write(SCRATCH_ADDRESS, 32'd1 << bit_index);
      register_expect(SCRATCH_ADDRESS, 32'd1 << bit_index, "SCRATCH walking one");
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      register_write(SCRATCH_ADDRESS, ~(32'd1 << bit_index));
      register_expect(SCRATCH_ADDRESS, ~(32'd1 << bit_index), "SCRATCH walking zero");
    end

    // Writable fields
    register_write(LOOP_GAIN_ADDRESS, 32'hFFFF_FFFF);
    register_expect(LOOP_GAIN_ADDRESS, LOOP_GAIN_MASK, "LOOP_GAIN fields");
    register_write(LOOP_GAIN_ADDRESS, 32'h0000_0A05);
    register_expect(LOOP_GAIN_ADDRESS, 32'h0000_0A05, "LOOP_GAIN KP and KI");
    register_write(TRELLIS_C0_ADDRESS, 32'hFFFF_FFFF);
    register_expect(TRELLIS_C0_ADDRESS, TRELLIS_MASK, "TRELLIS_C0 field");
    register_write(TRELLIS_C1_ADDRESS, 32'hFFFF_5AA5);
    register_expect(TRELLIS_C1_ADDRESS, 32'h0000_5AA5, "TRELLIS_C1 field");
    register_write(TRELLIS_C0_ADDRESS, 32'h0000_A55A);
    register_expect(TRELLIS_C0_ADDRESS, 32'h0000_A55A, "TRELLIS_C0 field");

    // Read-only registers
    register_write(ID_ADDRESS, 32'd0);
    register_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
    register_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    register_expect(STATUS_ADDRESS, 32'd0, "STATUS after a write");

    // Unmapped addresses, including every upper address bit over the
    // writable registers
    pattern = 32'h1357_9BDF;
    register_write(SCRATCH_ADDRESS, pattern);
    for (int bit_index = 4; bit_index < 16; bit_index++) begin
      address = (16'd1 << bit_index) | SCRATCH_ADDRESS;
      register_write(address, 32'hFFFF_FFFF);
      register_expect(address, 32'd0, "unmapped read");
      address = (16'd1 << bit_index) | LOOP_GAIN_ADDRESS;
      register_write(address, 32'd0);
      register_expect(address, 32'd0, "unmapped read");
    end
    foreach (UNMAPPED[index]) begin
      register_write(UNMAPPED[index], 32'hFFFF_FFFF);
      register_expect(UNMAPPED[index], 32'd0, "unmapped read");
    end
    register_expect(SCRATCH_ADDRESS, pattern, "SCRATCH after unmapped writes");
    register_expect(LOOP_GAIN_ADDRESS, 32'h0000_0A05, "LOOP_GAIN after unmapped writes");
    register_expect(TRELLIS_C0_ADDRESS, 32'h0000_A55A, "TRELLIS_C0 after unmapped writes");
    register_expect(TRELLIS_C1_ADDRESS, 32'h0000_5AA5, "TRELLIS_C1 after unmapped writes");

    // Counters cleared while zero stay zero
    for (int index = 0; index < COUNTERS; index++) begin
      register_write(COUNTER_ADDRESS + 16'(index), 32'hFFFF_FFFF);
      register_expect(COUNTER_ADDRESS + 16'(index), 32'd0, {"cleared ", counter_names[index]});
    end

    // Defaults back for the stream
    register_write(LOOP_GAIN_ADDRESS, LOOP_GAIN_DEFAULT);
    register_write(TRELLIS_C0_ADDRESS, TRELLIS_C0_DEFAULT);
    register_write(TRELLIS_C1_ADDRESS, TRELLIS_C1_DEFAULT);
    register_write(SCRATCH_ADDRESS, 32'd0);
    check_reset_values("restored value");
  endtask

  // Register traffic beside the workload stream. The coefficient writes land
  // during block trigger_block, which must keep the old values, and the
  // next block then runs with both trellis coefficients at zero. Every branch
  // metric of a bit is then equal, every tie goes to the lower predecessor
  // and the traceback starts from state 0, so that block's bytes are zero.
  task automatic registers_beside_stream();
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] last_count [COUNTERS];
    int          counter;

    foreach (last_count[index])
      last_count[index] = 32'd0;
    scratch = 32'd0;
    counter = 0;
    while (!stream_done) begin
      if (pilot_probe) begin
        pilot_probe = 1'b0;
        register_read(STATUS_ADDRESS, value);
        if (value[1:0] !== 2'b11)
          report_error($sformatf("STATUS %08h after a pilot's last sample, expected running and estimator busy", value));
      end else if (block_probe && !coefficients_written) begin
        block_probe = 1'b0;
        coefficients_written = 1'b1;
        register_read(STATUS_ADDRESS, value);
        if (value[2] !== 1'b1 || value[0] !== 1'b1)
          report_error($sformatf("STATUS %08h during a block, expected running and detecting", value));
        register_write(LOOP_GAIN_ADDRESS, LOOP_GAIN_DEFAULT ^ 32'h0000_0101);
        register_write(TRELLIS_C0_ADDRESS, 32'd0);
        register_write(TRELLIS_C1_ADDRESS, 32'd0);
        register_expect(LOOP_GAIN_ADDRESS, LOOP_GAIN_DEFAULT ^ 32'h0000_0101, "LOOP_GAIN during a block");
        register_expect(TRELLIS_C0_ADDRESS, 32'd0, "TRELLIS_C0 during a block");
      end else begin
        case (counter % 4)
          0: register_expect(ID_ADDRESS, ID_VALUE, "ID during traffic");
          1: begin
            scratch = random_word();
            register_write(SCRATCH_ADDRESS, scratch);
            register_expect(SCRATCH_ADDRESS, scratch, "SCRATCH during traffic");
          end
          2: register_expect(16'h0010 + 16'(counter % 7), 32'd0, "unmapped read during traffic");
          default: begin
            for (int index = 0; index < COUNTERS; index++) begin
              register_read(COUNTER_ADDRESS + 16'(index), value);
              if (value < last_count[index] || value > counter_values[index][31:0])
                report_error($sformatf("%s reads %0d during traffic, last %0d, final %0d",
                                       counter_names[index], value, last_count[index],
                                       counter_values[index][31:0]));
              last_count[index] = value;
            end
          end
        endcase
        counter++;
      end
    end
  endtask

  // Watches the stream for the two probe points.
  task automatic probe_points();
    if (mark_count >= 2) begin
      wait (stream_done || stream_position > mark_sample[1] + PILOT_LAST + 1);
      pilot_probe = 1'b1;
    end
    if (trigger_block >= 0) begin
      wait (stream_done || byte_index >= trigger_block * BLOCK_BYTES + 20);
      block_probe = 1'b1;
    end
  endtask

  // A clear written during a steady valid, which drops two samples in every
  // three cycles. The clear lands in some cycle between the request and the
  // acknowledge, and every event from that cycle on is counted, so the count
  // lies between the events after the access and those after its start.
  task automatic clear_during_events(input int trial);
    logic [31:0] value;
    longint      train_start;
    longint      train_end;
    longint      request_cycle;
    longint      return_cycle;
    int          upper;
    int          lower;

    @(negedge clk);
    smp_valid <= 1'b1;
    smp_sof <= 1'b0;
    train_start = cycle;
    repeat (30 + trial * 7) @(negedge clk);
    request_cycle = cycle;
    register_write(COUNTER_ADDRESS + 16'(OVERRUN_COUNT), 32'd0);
    return_cycle = cycle;
    repeat (20) @(negedge clk);
    smp_valid <= 1'b0;
    train_end = cycle;
    repeat (10) @(negedge clk);

    upper = 0;
    lower = 0;
    for (longint at = train_start; at < train_end; at++)
      if ((at - train_start) % 3 != 0) begin
        if (at >= request_cycle - 2)
          upper++;
        if (at > return_cycle)
          lower++;
      end
    register_read(COUNTER_ADDRESS + 16'(OVERRUN_COUNT), value);
    if (int'(value) > upper || int'(value) < lower)
      report_error($sformatf("OVERRUN_COUNT %0d after a clear among events, expected %0d to %0d",
                             value, lower, upper));
  endtask

  task automatic test_registers();
    reset_both();
    repeat (4) @(negedge clk);
    release_main_reset_idle(1'b0);
    arm_watchdog(400000);
    registers_idle();

    // Traffic with register accesses beside it
    assert_main_reset();
    load_case("workload");
    if (byte_count >= 2 * BLOCK_BYTES) begin
      trigger_block = byte_count / BLOCK_BYTES - 2;
      zero_bytes_from = (trigger_block + 1) * BLOCK_BYTES;
    end else if (byte_count >= BLOCK_BYTES) begin
      trigger_block = 0;
    end
    arm_watchdog(longint'(sample_count) * 4 + 100000);
    repeat (4) @(negedge clk);
    release_main_reset(1'b1);
    stream_done = 1'b0;
    fork
      begin
        stream_samples(0, sample_count);
        drain_case();
        stream_done = 1'b1;
      end
      registers_beside_stream();
      probe_points();
    join
    check_counters(0);
    zero_bytes_from = -1;

    // Counter clears, while the counters hold the workload's counts
    for (int index = 0; index < COUNTERS; index++) begin
      register_write(COUNTER_ADDRESS + 16'(index), random_word());
      register_expect(COUNTER_ADDRESS + 16'(index), 32'd0, {"written ", counter_names[index]});
    end
    if (coefficients_written)
      register_expect(LOOP_GAIN_ADDRESS, LOOP_GAIN_DEFAULT ^ 32'h0000_0101, "LOOP_GAIN after the stream");
    else
      report_error("registers: no block reached the coefficient write");

    // A reset first, since samples without marks would flywheel the
    // sequence into another block
    arm_watchdog(300000);
    assert_main_reset();
    repeat (4) @(negedge clk);
    release_main_reset_idle(1'b0);
    for (int trial = 0; trial < 4; trial++)
      clear_during_events(trial);

    // Saturation
    register_write(COUNTER_ADDRESS + 16'(OVERRUN_COUNT), 32'd0);
    @(negedge clk);
    smp_valid <= 1'b1;
    smp_sof <= 1'b0;
    repeat (3 * 32768 + 60) @(negedge clk);
    smp_valid <= 1'b0;
    register_expect(COUNTER_ADDRESS + 16'(OVERRUN_COUNT), COUNTER_MAXIMUM, "OVERRUN_COUNT saturated");
    for (int index = 0; index < COUNTERS; index++)
      if (index != OVERRUN_COUNT)
        register_expect(COUNTER_ADDRESS + 16'(index), 32'd0, {counter_names[index], " without marks"});
  endtask

  // ==========================================================================
  // Test: register writes during a block
  // ==========================================================================

  localparam int CHANGE_AFTER_BYTES = 20;

  // The first block must keep the reset values to its last byte, and the
  // second block must use the written ones, as the case's bytes expect.
  task automatic write_during_block();
    wait (stream_done || byte_index >= CHANGE_AFTER_BYTES);
    if (stream_done) begin
      report_error({case_name, ": no block reached the register writes"});
      return;
    end
    $display("%s: registers written from byte %0d and sample %0d of the case",
             case_name, byte_index, stream_position);
    register_write(LOOP_GAIN_ADDRESS, change_values[0][31:0]);
    register_write(TRELLIS_C0_ADDRESS, change_values[1][31:0]);
    register_write(TRELLIS_C1_ADDRESS, change_values[2][31:0]);
    if (byte_index >= BLOCK_BYTES)
      report_error($sformatf("%s: register writes ended at byte %0d, after the first block",
                             case_name, byte_index));
    register_expect(LOOP_GAIN_ADDRESS, change_values[0][31:0], {case_name, " LOOP_GAIN during a block"});
    register_expect(TRELLIS_C0_ADDRESS, change_values[1][31:0], {case_name, " TRELLIS_C0 during a block"});
    register_expect(TRELLIS_C1_ADDRESS, change_values[2][31:0], {case_name, " TRELLIS_C1 during a block"});
  endtask

  task automatic test_block_write();
    string names [$];
    change_enable = 1'b1;
    case_list(names);
    reset_both();
    foreach (names[index]) begin
      stream_done = 1'b0;
      fork
        begin
          play_case(names[index], 1'b1);
          stream_done = 1'b1;
        end
        begin
          @(posedge rst_n);
          write_during_block();
        end
      join
    end
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Starts an access and cuts it with rst_n after hold_cycles reg_clk cycles
  // of the request. The request stays up until it is acknowledged, which
  // must come within the normal access time. When no acknowledge comes
  // within 60 cycles the reset is released, so that the run can go on.
  task automatic cut_by_main_reset(input logic write, input logic [15:0] address,
                                   input logic [31:0] data, input int hold_cycles,
                                   output logic [31:0] read_data, output bit released);
    longint request_cycle;
    longint raise_cycle;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1'b1;
    raise_cycle = reg_cycle;
    repeat (hold_cycles) @(negedge reg_clk);
    #(reg_period_ns * 0.35);
    rst_n = 1'b0;
    stream_abort = 1'b1;
    junk_enable = 1'b1;
    read_data = 32'd0;
    released = 1'b0;
    request_cycle = reg_cycle;
    while (reg_ack !== 1'b1 && reg_cycle - request_cycle < 60)
      @(negedge reg_clk);
    if (reg_ack === 1'b1 && reg_cycle - raise_cycle > longint'(ACK_MAXIMUM))
      report_error($sformatf("access cut by rst_n acknowledged after %0d reg_clk cycles",
                             reg_cycle - raise_cycle));
    if (reg_ack !== 1'b1) begin
      report_error("access cut by rst_n not acknowledged during the reset");
      release_main_reset_idle(1'b1);
      released = 1'b1;
      while (reg_ack !== 1'b1 && reg_cycle - request_cycle < 200)
        @(negedge reg_clk);
    end
    if (reg_ack !== 1'b1)
      report_error("access cut by rst_n never acknowledged");
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && reg_cycle - request_cycle < 300)
      @(negedge reg_clk);
  endtask

  // Starts an access and cuts it with reg_rst_n after hold_cycles reg_clk
  // cycles of the request. The request falls with the reset.
  task automatic cut_by_port_reset(input logic write, input logic [15:0] address,
                                   input logic [31:0] data, input int hold_cycles);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1'b1;
    repeat (hold_cycles) @(negedge reg_clk);
    #(reg_period_ns * 0.35);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Reads in the first reg_clk cycle after a reset, so the 6 to 8 cycle
  // rule is not applied. With now set the request rises with the call.
  task automatic register_read_first(input logic [15:0] address, output logic [31:0] data,
                                     input bit now);
    register_access(1'b0, address, 32'd0, data, 100, 1'b0, now);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          cut_at;
    bit          released;

    idle_junk = 1'b1;
    reset_both();
    load_case("workload");
    repeat (4) @(negedge clk);
    arm_watchdog(longint'(sample_count) * 8 + 200000);

    // Main reset in mid-traffic and mid-handshake, with a block and an
    // estimate in progress
    cut_at = (mark_count >= 3 && mark_count <= MARK_CAPACITY) ? mark_sample[2] + 300 : sample_count / 2;
    fork
      begin
        release_main_reset(1'b1);
        stream_samples(0, sample_count);
      end
      begin
        @(posedge rst_n);
        register_read_first(SCRATCH_ADDRESS, value, 1'b0);
        if (value !== 32'd0)
          report_error($sformatf("SCRATCH %08h after the first reset, expected 0", value));
        register_write(SCRATCH_ADDRESS, 32'h0BAD_F00D);
        wait (stream_position >= cut_at);
        cut_by_main_reset(1'b1, SCRATCH_ADDRESS, 32'hC0DE_0001, 4, value, released);
      end
    join
    $display("rst_n in traffic after %0d samples: %0d bytes and %0d estimate words sent before it",
             cut_at, bytes_before_reset, estimate_words_before_reset);
    if (!released) begin
      repeat (40) @(negedge clk);
      release_main_reset_idle(1'b1);
    end
    register_read(SCRATCH_ADDRESS, value);
    if (value !== 32'd0 && value !== 32'hC0DE_0001)
      report_error($sformatf("SCRATCH %08h after a write cut by rst_n, expected 0 or C0DE0001", value));
    register_expect(STATUS_ADDRESS, 32'd0, "STATUS after valids around rst_n");
    register_expect(COUNTER_ADDRESS + 16'(OVERRUN_COUNT), 32'd0, "OVERRUN_COUNT after valids around rst_n");

    // Main reset during a read
    register_write(SCRATCH_ADDRESS, 32'h1234_5678);
    cut_by_main_reset(1'b0, SCRATCH_ADDRESS, 32'd0, 3, value, released);
    if (value !== 32'd0 && value !== 32'h1234_5678)
      report_error($sformatf("read cut by rst_n returns %08h, expected 0 or 12345678", value));
    if (!released) begin
      repeat (20) @(negedge clk);
      release_main_reset_idle(1'b0);
    end

    // Request made during a main reset, which must wait for its end
    assert_main_reset();
    repeat (4) @(negedge reg_clk);
    fork
      register_access(1'b1, SCRATCH_ADDRESS, 32'h600D_CAFE, value, 400, 1'b0);
      begin
        repeat (60) begin
          @(negedge reg_clk);
          if (reg_ack !== 1'b0)
            report_error("reg_ack while the main domain is in reset");
        end
        release_main_reset_idle(1'b0);
      end
    join
    register_expect(SCRATCH_ADDRESS, 32'h600D_CAFE, "SCRATCH written during rst_n");

    // A request waiting for the end of a main reset is cut by reg_rst_n,
    // and a write to another register follows in the first reg_clk cycle
    // after it. Only the second write must be acknowledged and performed.
    assert_main_reset();
    repeat (4) @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = SCRATCH_ADDRESS;
    reg_wdata = 32'h5EED_0001;
    @(negedge reg_clk);
    reg_req = 1'b1;
    repeat (16) @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      report_error("reg_ack for a request waiting for the end of rst_n");
    #(reg_period_ns * 0.35);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    fork
      register_access(1'b1, TRELLIS_C0_ADDRESS, 32'h0000_4321, value, 400, 1'b0, 1'b1);
      begin
        repeat (40) @(negedge reg_clk);
        release_main_reset_idle(1'b0);
      end
    join
    register_expect(TRELLIS_C0_ADDRESS, 32'h0000_4321, "TRELLIS_C0 written after reg_rst_n cut a waiting request");
    register_read(SCRATCH_ADDRESS, value);
    if (value !== 32'd0 && value !== 32'h5EED_0001)
      report_error($sformatf("SCRATCH %08h after reg_rst_n cut its waiting write, expected 0 or 5EED0001", value));

    // Values for the next reset to clear
    register_write(LOOP_GAIN_ADDRESS, 32'h0000_0F0F);
    register_write(TRELLIS_C0_ADDRESS, 32'h0000_1111);
    register_write(TRELLIS_C1_ADDRESS, 32'h0000_2222);

    // Short main reset, then a register access in the first reg_clk cycle
    // and a sample in the first cycle the input accepts, and the whole
    // workload with port resets cutting accesses at every stage
    assert_main_reset();
    repeat (4) @(negedge clk);
    frame_start = 0;
    fork
      begin
        release_main_reset(1'b1);
        stream_samples(0, sample_count);
      end
      begin
        @(posedge rst_n);
        register_read_first(SCRATCH_ADDRESS, value, 1'b0);
        if (value !== 32'd0)
          report_error($sformatf("SCRATCH %08h in the first reg_clk cycle after rst_n, expected 0", value));
        register_expect(LOOP_GAIN_ADDRESS, LOOP_GAIN_DEFAULT, "LOOP_GAIN after rst_n");
        register_expect(TRELLIS_C0_ADDRESS, TRELLIS_C0_DEFAULT, "TRELLIS_C0 after rst_n");
        register_expect(TRELLIS_C1_ADDRESS, TRELLIS_C1_DEFAULT, "TRELLIS_C1 after rst_n");

        old_value = 32'd0;
        for (int trial = 0; trial < 12; trial++) begin
          wait (stream_position >= (trial + 1) * sample_count / 14);
          new_value = 32'hA000_0000 | 32'(trial);
          cut_by_port_reset(trial % 3 != 2, SCRATCH_ADDRESS, new_value, trial);
          register_read_first(SCRATCH_ADDRESS, value, 1'b1);
          if (value !== old_value && !(trial % 3 != 2 && value === new_value))
            report_error($sformatf("SCRATCH %08h in the first cycle after reg_rst_n, expected %08h or %08h",
                                   value, old_value, new_value));
          register_expect(SCRATCH_ADDRESS, value, "SCRATCH read again after reg_rst_n");
          register_expect(LOOP_GAIN_ADDRESS, LOOP_GAIN_DEFAULT, "LOOP_GAIN after reg_rst_n");
          old_value = value;
        end
      end
    join
    drain_case();
    check_counters(0);
  endtask

  // ==========================================================================
  // Register traffic across resets
  // ==========================================================================

  localparam int  TRAFFIC_WAIT   = 400;
  localparam int  RESET_RECORDS  = 64;
  localparam real WINDOW_PERIODS = 2.0;

  int     main_reset_falls = 0;
  bit     main_released = 1'b0;
  int     release_probes = 0;
  bit     traffic_stop = 1'b0;
  int     traffic_accesses = 0;
  int     traffic_cut = 0;
  int     traffic_waited = 0;
  int     window_on_time = 0;
  int     window_waited = 0;

  // Reset history, by number of the fall
  real    reset_fall_time [RESET_RECORDS];
  longint reset_release_cycle [RESET_RECORDS];

  always @(negedge rst_n) begin
    main_reset_falls++;
    reset_fall_time[main_reset_falls % RESET_RECORDS] = $realtime;
    reset_release_cycle[main_reset_falls % RESET_RECORDS] = -1;
  end

  always @(posedge rst_n)
    reset_release_cycle[main_reset_falls % RESET_RECORDS] = reg_cycle;

  // Last timed access
  real    access_sample_time = 0.0;
  longint access_ack_cycle = 0;
  bit     ack_rose_in_reset = 1'b0;

  always @(posedge reg_ack)
    ack_rose_in_reset = !rst_n;

  // One access that returns its acknowledge time for the caller to judge.
  // The request is sampled at the first rising edge of reg_clk after it
  // rises, and the state of rst_n at that edge decides whether the request
  // was made in reset. The sample time, the acknowledge cycle and whether
  // reg_ack rose with rst_n low are left in the variables above.
  task automatic timed_access(input logic write, input logic [15:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output int ack_cycles, output int release_cycles,
                              output bit sampled_in_reset, output int falls_at_sample,
                              output int falls_at_ack, input bit now);
    longint request_cycle;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    if (!now)
      @(negedge reg_clk);
    reg_req = 1'b1;
    request_cycle = reg_cycle;
    read_data = 32'd0;
    ack_cycles = 0;
    release_cycles = 0;
    ack_rose_in_reset = 1'b0;

    @(posedge reg_clk);
    access_sample_time = $realtime;
    sampled_in_reset = !rst_n;
    falls_at_sample = main_reset_falls;

    // Acknowledge
    do begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && sampled_in_reset && !rst_n)
        report_error($sformatf("reg_ack while rst_n is low for a request made in reset, address %04h",
                               address));
    end while (reg_ack !== 1'b1 && reg_cycle - request_cycle <= longint'(TRAFFIC_WAIT));
    falls_at_ack = main_reset_falls;
    if (reg_ack !== 1'b1) begin
      report_error($sformatf("no reg_ack within %0d cycles, address %04h", TRAFFIC_WAIT, address));
      reg_req = 1'b0;
      ack_cycles = -1;
      return;
    end
    ack_cycles = int'(reg_cycle - request_cycle);
    access_ack_cycle = reg_cycle;
    read_data = reg_rdata;
    reg_req = 1'b0;

    // Release
    request_cycle = reg_cycle;
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b0 && reg_cycle - request_cycle <= 64);
    release_cycles = int'(reg_cycle - request_cycle);
    if (reg_ack !== 1'b0)
      report_error($sformatf("reg_ack still high 64 cycles after reg_req fell, address %04h", address));
    else if (release_cycles > RELEASE_MAXIMUM)
      report_error($sformatf("reg_ack fell %0d reg_clk cycles after reg_req, address %04h",
                             release_cycles, address));
  endtask

  // ==========================================================================
  // Test: main reset in register traffic
  // ==========================================================================

  localparam int MAIN_RESET_TRIALS = 13;

  // Cut points in samples of the case (an entry of -n stands for n samples
  // after the third mark), rst_n fall after the chosen request in reg_clk
  // cycles, reset length in clk cycles (at least 3.5 with the release phase)
  // and release phase in clk periods after a rising edge. The request is
  // sampled half a reg_clk cycle after it rises. The last cut samples its
  // request 18 ns before rst_n falls, just before the two clk periods in
  // which a request may wait for the end of the reset.
  localparam int  MAIN_CUT_SAMPLE [MAIN_RESET_TRIALS] = '{230, -300, 100, 400, 575, 7356,
                                                        1, 3000, 8, 576, 260, 165, 30};
  localparam real MAIN_CUT_OFFSET [MAIN_RESET_TRIALS] = '{0.3, 0.62, 0.8, 1.05, 1.3, 1.7,
                                                        2.2, 3.1, 4.4, 5.6, 7.2, 10.4, 1.4};
  localparam int  MAIN_HOLD [MAIN_RESET_TRIALS]       = '{70, 60, 40, 100, 45, 80,
                                                        4, 25, 4, 50, 10, 30, 12};
  localparam real MAIN_RELEASE [MAIN_RESET_TRIALS]    = '{0.5, 0.98, 0.1, 0.7, 0.3, 0.9,
                                                        0.02, 0.55, 0.8, 0.2, 0.65, 0.4, 0.45};

  // Releases rst_n at a chosen phase while valids with a mark go on. They
  // are driven for the first and second rising edges after the release, and
  // a sample driven at the next falling edge is taken at the third.
  task automatic release_main_reset_at(input real phase);
    @(posedge clk);
    #(clk_period_ns * phase);
    rst_n = 1'b1;
    stream_abort = 1'b0;
    main_released = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.1);
    junk_enable = 1'b0;
    @(negedge clk);
    drive_junk();
  endtask

  // Reads STATUS and OVERRUN_COUNT a few samples after a main reset. The
  // stream's first sample is a mark, so the sequence must run, no block may
  // be detected, and the valids at the first two edges must not be counted.
  // A reset that falls during the probe voids it.
  task automatic probe_after_main_reset();
    logic [31:0] status;
    logic [31:0] overruns;
    int          ack_cycles;
    int          release_cycles;
    bit          sampled_in_reset;
    int          falls_at_sample;
    int          falls_at_ack;
    int          falls_at_release;

    falls_at_release = main_reset_falls;
    timed_access(1'b0, STATUS_ADDRESS, 32'd0, status, ack_cycles, release_cycles,
                 sampled_in_reset, falls_at_sample, falls_at_ack, 1'b0);
    timed_access(1'b0, COUNTER_ADDRESS + 16'(OVERRUN_COUNT), 32'd0, overruns, ack_cycles,
                 release_cycles, sampled_in_reset, falls_at_sample, falls_at_ack, 1'b0);
    if (main_reset_falls != falls_at_release || !rst_n)
      return;
    release_probes++;
    if (status[0] !== 1'b1 || status[2] !== 1'b0)
      report_error($sformatf("STATUS %08h after rst_n, expected the sequence running and no block", status));
    if (overruns !== 32'd0)
      report_error($sformatf("OVERRUN_COUNT %0d after rst_n, expected 0", overruns));
  endtask

  // Acknowledge of the last timed access in reg_clk cycles, counted from
  // the rising edge of reg_clk after which rst_n rose for the given fall.
  // It is negative when that reset had not been released.
  function automatic int cycles_after_release(input int fall);
    longint release_cycle;
    release_cycle = reset_release_cycle[fall % RESET_RECORDS];
    if (release_cycle < 0)
      return -1;
    return int'(access_ack_cycle - release_cycle);
  endfunction

  // Back-to-back accesses (write SCRATCH, read SCRATCH, read ID) while the
  // main resets come and go. The set of values that SCRATCH may hold is kept
  // in two entries.
  task automatic traffic_beside_main_reset();
    logic [31:0] options [2];
    logic [31:0] value;
    logic [31:0] data;
    logic        write;
    logic [15:0] address;
    int          ack_cycles;
    int          release_cycles;
    bit          sampled_in_reset;
    int          falls_at_sample;
    int          falls_at_ack;
    int          falls_after_last;
    int          index;
    int          after_release;
    real         lead;
    bit          on_time;
    bit          waited;

    options = '{32'd0, 32'd0};
    falls_after_last = main_reset_falls;
    index = 0;
    while (!traffic_stop) begin
      if (main_released) begin
        main_released = 1'b0;
        probe_after_main_reset();
      end

      write = index % 3 == 0;
      address = (index % 3 == 2) ? ID_ADDRESS : SCRATCH_ADDRESS;
      data = {8'h5C, 24'(index)};
      timed_access(write, address, data, value, ack_cycles, release_cycles,
                   sampled_in_reset, falls_at_sample, falls_at_ack, 1'b0);
      traffic_accesses++;
      index++;
      if (ack_cycles < 0)
        continue;

      // A reset between two accesses clears SCRATCH
      if (falls_at_sample != falls_after_last)
        options = '{32'd0, 32'd0};

      on_time = ack_cycles >= ACK_MINIMUM && ack_cycles <= ACK_MAXIMUM;
      after_release = cycles_after_release(falls_at_ack);
      waited = !ack_rose_in_reset && after_release >= 0 && after_release <= ACK_MAXIMUM;

      // Time from the sample to the next fall of rst_n
      lead = 0.0;
      if (!sampled_in_reset && falls_at_ack != falls_at_sample)
        lead = reset_fall_time[(falls_at_sample + 1) % RESET_RECORDS] - access_sample_time;

      if (sampled_in_reset) begin
        traffic_waited++;
        $display("access to %04h made in reset: reg_ack %0d cycles after the release", address, after_release);
        if (!waited)
          report_error($sformatf("access to %04h made in reset acknowledged %0d cycles after the release",
                                 address, after_release));
        if (write)
          options = '{data, data};
        else if (address == SCRATCH_ADDRESS && value !== options[0] && value !== options[1])
          report_error($sformatf("SCRATCH reads %08h for a read made in reset, expected %08h or %08h",
                                 value, options[0], options[1]));
      end else if (falls_at_ack != falls_at_sample && lead < WINDOW_PERIODS * clk_period_ns && !on_time) begin
        window_waited++;
        $display("access to %04h sampled %0.1f ns before rst_n fell: reg_ack %0d cycles after the release",
                 address, lead, after_release);
        if (!waited)
          report_error($sformatf("access to %04h sampled %0.1f ns before rst_n fell: reg_ack after %0d, %s",
                                 address, lead, ack_cycles,
                                 ack_rose_in_reset ? "with rst_n low" : "too late after the release"));
        if (write)
          options = '{data, data};
        else if (address == ID_ADDRESS && value !== ID_VALUE)
          report_error($sformatf("ID reads %08h for a read held over rst_n", value));
        else if (address == SCRATCH_ADDRESS && value !== 32'd0)
          report_error($sformatf("SCRATCH reads %08h for a read held over rst_n, expected 0", value));
      end else if (falls_at_ack != falls_at_sample) begin
        if (lead < WINDOW_PERIODS * clk_period_ns)
          window_on_time++;
        else
          traffic_cut++;
        $display("access to %04h sampled %0.1f ns before rst_n fell: reg_ack after %0d cycles",
                 address, lead, ack_cycles);
        if (!on_time)
          report_error($sformatf("access to %04h sampled %0.1f ns before rst_n fell: reg_ack after %0d cycles",
                                 address, lead, ack_cycles));
        if (write) begin
          options = '{32'd0, data};
        end else begin
          if (address == ID_ADDRESS && value !== ID_VALUE)
            report_error($sformatf("ID read cut by rst_n returns %08h", value));
          if (address == SCRATCH_ADDRESS && value !== options[0] && value !== options[1] && value !== 32'd0)
            report_error($sformatf("SCRATCH read cut by rst_n returns %08h, expected %08h, %08h or 0",
                                   value, options[0], options[1]));
          options = '{32'd0, 32'd0};
        end
      end else begin
        if (ack_cycles < ACK_MINIMUM || ack_cycles > ACK_MAXIMUM)
          report_error($sformatf("reg_ack after %0d reg_clk cycles, address %04h", ack_cycles, address));
        if (write)
          options = '{data, data};
        else if (address == ID_ADDRESS && value !== ID_VALUE)
          report_error($sformatf("ID reads %08h beside main resets", value));
        else if (address == SCRATCH_ADDRESS && value !== options[0] && value !== options[1])
          report_error($sformatf("SCRATCH reads %08h beside main resets, expected %08h or %08h",
                                 value, options[0], options[1]));
      end
      falls_after_last = falls_at_ack;
    end
  endtask

  // Waits for a write or a read of SCRATCH to be requested.
  task automatic wait_for_request(input logic write);
    do
      @(posedge reg_req);
    while (reg_we !== write || reg_addr !== SCRATCH_ADDRESS);
  endtask

  task automatic test_main_reset();
    int cut_sample;

    idle_junk = 1'b1;
    reset_both();
    load_case("workload");
    arm_watchdog(longint'(sample_count) * 8 + 400000);
    repeat (4) @(negedge clk);
    release_main_reset_idle(1'b1);

    // Coefficients away from their reset values. The first cut comes before
    // any byte, so every byte checked is detected with the reset values.
    register_write(LOOP_GAIN_ADDRESS, 32'h0000_0305);
    register_write(TRELLIS_C0_ADDRESS, 32'd0);
    register_write(TRELLIS_C1_ADDRESS, 32'd0);

    traffic_stop = 1'b0;
    fork
      traffic_beside_main_reset();
      begin
        for (int trial = 0; trial < MAIN_RESET_TRIALS; trial++) begin
          cut_sample = MAIN_CUT_SAMPLE[trial];
          if (cut_sample < 0 && mark_count >= 3 && mark_count <= MARK_CAPACITY)
            cut_sample = mark_sample[2] - cut_sample;
          else if (cut_sample < 0)
            cut_sample = sample_count / 2;
          frame_start = 0;
          fork
            stream_samples(0, sample_count);
            begin
              wait (stream_position >= cut_sample);
              wait_for_request(trial % 2 == 0);
              #(reg_period_ns * MAIN_CUT_OFFSET[trial]);
              rst_n = 1'b0;
              stream_abort = 1'b1;
              junk_enable = 1'b1;
            end
          join
          $display("rst_n %0d after %0d samples and %0.2f reg_clk cycles of a request, %0d bytes and %0d words sent",
                   trial, cut_sample, MAIN_CUT_OFFSET[trial], bytes_before_reset, estimate_words_before_reset);
          repeat (MAIN_HOLD[trial]) @(negedge clk);
          release_main_reset_at(MAIN_RELEASE[trial]);
        end
        stream_samples(0, sample_count);
        drain_case();
        traffic_stop = 1'b1;
      end
    join
    check_counters(0);
    $display("main resets: %0d accesses, %0d cut by rst_n, %0d made in reset, %0d probes after a release",
             traffic_accesses, traffic_cut, traffic_waited, release_probes);
    $display("main resets: %0d accesses sampled less than %0.2f ns before rst_n fell, %0d on time, %0d held",
             window_on_time + window_waited, WINDOW_PERIODS * clk_period_ns, window_on_time, window_waited);
    if (traffic_cut == 0 || traffic_waited == 0 || window_on_time + window_waited == 0 ||
        release_probes < MAIN_RESET_TRIALS / 2)
      report_error("main resets: too few accesses cut, made in reset, in the window or probing a release");
  endtask

  // ==========================================================================
  // Test: port reset while samples stream
  // ==========================================================================

  localparam int PORT_RESET_TRIALS = 16;

  // Port reset fall after the request in reg_clk cycles, its length in whole
  // reg_clk cycles, and the release phase in reg_clk periods after a falling
  // edge. The first request after the release rises with it.
  localparam real PORT_CUT_OFFSET [PORT_RESET_TRIALS] = '{0.3, 0.62, 1.1, 1.7, 2.4, 3.3, 4.2, 5.1,
                                                        5.8, 6.3, 6.8, 7.4, 8.6, 9.9, 0.95, 3.9};
  localparam int  PORT_HOLD [PORT_RESET_TRIALS]       = '{3, 4, 6, 3, 5, 3, 8, 3,
                                                        4, 3, 6, 3, 5, 3, 3, 4};
  localparam real PORT_RELEASE [PORT_RESET_TRIALS]    = '{0.0, 0.3, 0.45, 0.1, 0.0, 0.2, 0.49, 0.35,
                                                        0.0, 0.4, 0.15, 0.25, 0.0, 0.45, 0.05, 0.3};

  // Raises a request and asserts reg_rst_n offset cycles later. A requester
  // that sees reg_ack first lowers reg_req as usual, so the reset may also
  // come in the release of the handshake. The request falls with the reset.
  task automatic port_reset_cut(input logic write, input logic [15:0] address,
                                input logic [31:0] data, input real offset,
                                output bit acknowledged);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1'b1;
    acknowledged = 1'b0;
    fork
      begin
        #(reg_period_ns * offset);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
      end
    join_none
    while (reg_rst_n) begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (reg_rst_n && reg_ack === 1'b1 && reg_req) begin
        acknowledged = 1'b1;
        reg_req = 1'b0;
      end
    end
  endtask

  task automatic port_resets_beside_stream();
    logic [31:0] scratch;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] last_count [COUNTERS];
    logic [15:0] address;
    logic        write;
    bit          acknowledged;
    string       outcome;
    int          ack_cycles;
    int          release_cycles;
    bit          sampled_in_reset;
    int          falls_at_sample;
    int          falls_at_ack;

    foreach (last_count[index])
      last_count[index] = 32'd0;
    wait (stream_position > 0);
    scratch = 32'h3C3C_5AA5;
    register_write(SCRATCH_ADDRESS, scratch);

    for (int trial = 0; trial < PORT_RESET_TRIALS; trial++) begin
      wait (stream_done || stream_position >= (trial + 1) * sample_count / (PORT_RESET_TRIALS + 1));
      if (stream_done) begin
        report_error($sformatf("port resets: stream ended before trial %0d", trial));
        return;
      end

      // Cut a write of the complement, a read of SCRATCH or a counter read
      write = trial % 4 == 0 || trial % 4 == 2;
      address = (trial % 4 == 3) ? COUNTER_ADDRESS + 16'(trial % COUNTERS) : SCRATCH_ADDRESS;
      data = ~scratch;
      port_reset_cut(write, address, data, PORT_CUT_OFFSET[trial], acknowledged);
      repeat (PORT_HOLD[trial] + 1) @(negedge reg_clk);
      #(reg_period_ns * PORT_RELEASE[trial]);
      reg_rst_n = 1'b1;

      // First access, in the first reg_clk cycle after the release
      if (write) begin
        timed_access(1'b0, SCRATCH_ADDRESS, 32'd0, value, ack_cycles, release_cycles,
                     sampled_in_reset, falls_at_sample, falls_at_ack, 1'b1);
        if (acknowledged ? value !== data : (value !== scratch && value !== data))
          report_error($sformatf("SCRATCH reads %08h after reg_rst_n cut a write of %08h over %08h",
                                 value, data, scratch));
        scratch = value;
      end else begin
        data = {8'hA5, 24'(trial)};
        timed_access(1'b1, SCRATCH_ADDRESS, data, value, ack_cycles, release_cycles,
                     sampled_in_reset, falls_at_sample, falls_at_ack, 1'b1);
        register_expect(SCRATCH_ADDRESS, data, "SCRATCH written in the first cycle after reg_rst_n");
        scratch = data;
      end
      if (ack_cycles >= 0 && (ack_cycles < ACK_MINIMUM || ack_cycles > ACK_MAXIMUM))
        report_error($sformatf("first access after reg_rst_n acknowledged after %0d reg_clk cycles",
                               ack_cycles));
      outcome = acknowledged ? "acknowledged before the reset" : "cut";
      if (write)
        outcome = {outcome, (scratch == data) ? ", written" : ", not written"};
      $display("reg_rst_n %0d at sample %0d, %0.2f cycles after the request, %s: first access after %0d cycles",
               trial, stream_position, PORT_CUT_OFFSET[trial], outcome, ack_cycles);

      // Registers keep their values
      register_expect(LOOP_GAIN_ADDRESS, setting_values[0][31:0], "LOOP_GAIN after reg_rst_n");
      register_expect(TRELLIS_C0_ADDRESS, setting_values[1][31:0], "TRELLIS_C0 after reg_rst_n");
      register_expect(TRELLIS_C1_ADDRESS, setting_values[2][31:0], "TRELLIS_C1 after reg_rst_n");
      register_expect(SCRATCH_ADDRESS, scratch, "SCRATCH read again after reg_rst_n");
      for (int index = 0; index < COUNTERS; index++) begin
        register_read(COUNTER_ADDRESS + 16'(index), value);
        if (value < last_count[index] || value > counter_values[index][31:0])
          report_error($sformatf("%s reads %0d after reg_rst_n, last %0d, final %0d",
                                 counter_names[index], value, last_count[index],
                                 counter_values[index][31:0]));
        last_count[index] = value;
      end
    end
  endtask

  // The case must carry settings.hex, whose values the port resets must not
  // disturb, in the registers or in the bytes.
  task automatic test_port_reset();
    string names [$];
    settings_enable = 1'b1;
    idle_junk = 1'b1;
    case_list(names);
    reset_both();
    foreach (names[index]) begin
      stream_done = 1'b0;
      fork
        begin
          play_case(names[index], 1'b1);
          stream_done = 1'b1;
        end
        port_resets_beside_stream();
      join
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s, clk %0.3f ns, reg_clk %0.3f ns", test, clk_period_ns, reg_period_ns);
    case (test)
      "workload":    test_workload();
      "pauses":      test_stream(1'b1, 1'b0);
      "overrun":     test_stream(1'b0, 1'b1);
      "marks":       test_stream(1'b0, 1'b0);
      "settings": begin
        settings_enable = 1'b1;
        test_stream(1'b0, 1'b0);
      end
      "registers":   test_registers();
      "block_write": test_block_write();
      "resets":      test_resets();
      "main_reset":  test_main_reset();
      "port_reset":  test_port_reset();
      default:       report_error({"unknown test ", test});
    endcase
    $display("reg_ack came %0d to %0d reg_clk cycles after reg_req", ack_fastest, ack_slowest);
    finish_run();
  end

endmodule
