// ----------------------------------------------------------------------------
// sample_buffer_tb.sv
// Unit testbench of the sample input and buffer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sample_buffer_tb;

  localparam int BUFFER_SAMPLES = 7168;

  logic        clk = 1'b0;
  logic        reset_pin_n = 1'b1;
  logic        rst_n;
  logic [31:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_sof = 1'b0;
  logic [1:0]  strobe;
  logic [4:0]  chain_strobe;
  logic [31:0] sample;
  logic        sample_mark;
  logic        overrun_event;
  logic [12:0] write_address;
  logic [12:0] written_count;
  logic        est_read_start = 1'b0;
  logic [12:0] est_read_address = '0;
  logic [8:0]  est_read_length = '0;
  logic [31:0] est_read_sample;
  logic        est_read_valid;
  logic [1:0]  path_start = '0;
  logic [12:0] path_address [2];
  logic [1:0]  path_take [2];
  logic [31:0] path_sample [2][2];
  logic [1:0]  path_ready;
  logic        sync_out;

  always #4.34 clk = !clk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  reset_synchronizer reset_sync (
    .clk         (clk),
    .reset_in_n  (reset_pin_n),
    .test_mode   (1'b0),
    .reset_out_n (rst_n)
  );

  logic bypass_reset_n;

  reset_synchronizer bypass_sync (
    .clk         (clk),
    .reset_in_n  (reset_pin_n),
    .test_mode   (1'b1),
    .reset_out_n (bypass_reset_n)
  );

  synchronizer level_sync (
    .clk      (clk),
    .data_in  (smp_valid),
    .data_out (sync_out)
  );

  sample_input input_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .block_start   (1'b0),
    .block_end     (1'b0),
    .strobe        (strobe),
    .chain_strobe  (chain_strobe),
    .sample        (sample),
    .sample_mark   (sample_mark),
    .overrun_event (overrun_event)
  );

  sample_buffer buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .strobe           (strobe[0]),
    .path_strobe      (chain_strobe[4]),
    .sample           (sample),
    .sample_mark      (sample_mark),
    .write_address    (write_address),
    .written_count    (written_count),
    .est_read_start   (est_read_start),
    .est_read_address (est_read_address),
    .est_read_length  (est_read_length),
    .est_read_sample  (est_read_sample),
    .est_read_valid   (est_read_valid),
    .path_start       (path_start),
    .path_address0    (path_address[0]),
    .path_address1    (path_address[1]),
    .path_take0       (path_take[0]),
    .path_take1       (path_take[1]),
    .path_sample0_0   (path_sample[0][0]),
    .path_sample0_1   (path_sample[0][1]),
    .path_sample1_0   (path_sample[1][0]),
    .path_sample1_1   (path_sample[1][1]),
    .path_ready       (path_ready)
  );

  // --------------------------------------------------------------------------
  // Reference values
  // --------------------------------------------------------------------------

  // Sample k since reset carries a value unique to k, and k < 0 reads zero
  function automatic logic [31:0] value_of(input int k);
    if (k < 0) begin
      return 32'd0;
    end
    return (k * 32'h9E37_79B1) ^ 32'h1357_2468;
  endfunction

  function automatic logic [12:0] address_of(input int k);
    return 13'(((k % BUFFER_SAMPLES) + BUFFER_SAMPLES) % BUFFER_SAMPLES);
  endfunction

  int errors = 0;
  int cycle = 0;
  int accepted = 0;
  int expected_overruns = 0;
  int seen_overruns = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Sample source
  // --------------------------------------------------------------------------

  // gap_mode 0 full rate, 1 random gaps, 2 random gaps with overrun attempts
  int gap_mode = 0;
  int since_accept = 100;
  bit source_on = 1'b0;
  int wait_cycles = 0;
  int strobe_expect = 0;

  always @(posedge clk) begin
    #1;
    if (strobe[0] !== (strobe_expect == 1)) begin
      fail("strobe does not follow the accept rule");
    end
    if (strobe[1] !== strobe[0] || chain_strobe !== {5{strobe[0]}}) begin
      fail("strobe copies differ");
    end
    if (strobe[0]) begin
      if (sample !== value_of(accepted)) begin
        fail($sformatf("sample register %h, expected %h", sample, value_of(accepted)));
      end
      if (write_address !== address_of(accepted)) begin
        fail("write address");
      end
      accepted++;
    end
    if (overrun_event) begin
      seen_overruns++;
    end

    strobe_expect = 0;
    smp_valid     = 1'b0;
    smp_data      = 32'hDEAD_0000 | cycle[15:0];
    since_accept++;
    if (source_on && rst_n) begin
      if (wait_cycles > 0) begin
        wait_cycles--;
      end else if (since_accept >= 3) begin
        smp_valid     = 1'b1;
        smp_data      = value_of(accepted);
        strobe_expect = 1;
        since_accept  = 0;
        wait_cycles   = (gap_mode == 0) ? 2 : 2 + $urandom_range(0, 3) * $urandom_range(0, 1);
      end
      if (gap_mode == 2 && since_accept > 0 && since_accept < 3 && $urandom_range(0, 5) == 0) begin
        smp_valid = 1'b1;
        expected_overruns++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Estimator stream
  // --------------------------------------------------------------------------

  int  stream_next = 0;
  int  stream_left = 0;
  int  stream_begin = 0;
  int  stream_cycles = 0;
  bit  stream_busy = 1'b0;
  int  streams_done = 0;

  task automatic start_stream(input int first, input int length);
    @(posedge clk);
    #1;
    est_read_start   = 1'b1;
    est_read_address = address_of(first);
    est_read_length  = 9'(length);
    stream_next      = first;
    stream_left      = length;
    stream_begin     = cycle;
    stream_busy      = 1'b1;
    @(posedge clk);
    #1;
    est_read_start = 1'b0;
  endtask

  always @(posedge clk) begin
    #3;
    if (est_read_valid) begin
      if (!stream_busy || stream_left == 0) begin
        fail("stream sample without a request");
      end else begin
        if (stream_next >= 0 && stream_next >= accepted - strobe[0]) begin
          fail($sformatf("stream delivered sample %0d before it was written", stream_next));
        end
        if (est_read_sample !== value_of(stream_next)) begin
          fail($sformatf("stream sample %0d is %h, expected %h", stream_next, est_read_sample, value_of(stream_next)));
        end
        stream_next++;
        stream_left--;
        if (stream_left == 0) begin
          stream_cycles = cycle - stream_begin;
          stream_busy   = 1'b0;
          streams_done++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Path consumers
  // --------------------------------------------------------------------------

  int path_next [2];
  int path_begin [2];
  int path_strobes [2];
  int path_since_two [2];
  bit path_on [2];
  bit path_worst [2];
  int path_ready_wait [2];
  int path_ready_max = 0;
  int path_checks = 0;
  int path_twos = 0;

  task automatic start_path(input int p, input int first, input bit worst);
    @(posedge clk);
    #1;
    path_start[p]   = 1'b1;
    path_address[p] = address_of(first);
    path_next[p]    = first;
    path_begin[p]   = cycle;
    path_strobes[p] = 0;
    path_on[p]      = 1'b1;
    path_worst[p]   = worst;
    path_ready_wait[p] = -1;
    @(posedge clk);
    #1;
    path_start[p] = 1'b0;
  endtask

  task automatic start_both(input int first0, input int first1);
    @(posedge clk);
    #1;
    path_start = 2'b11;
    for (int p = 0; p < 2; p++) begin
      path_address[p]    = address_of(p == 0 ? first0 : first1);
      path_next[p]       = p == 0 ? first0 : first1;
      path_begin[p]      = cycle;
      path_strobes[p]    = 0;
      path_on[p]         = 1'b1;
      path_worst[p]      = 1'b1;
      path_ready_wait[p] = -1;
    end
    @(posedge clk);
    #1;
    path_start = 2'b00;
  endtask

  for (genvar p = 0; p < 2; p++) begin : consumer
    always @(posedge clk) begin
      int take;
      #2;
      path_take[p] = 2'd0;
      if (path_on[p] && !path_start[p]) begin
        if (path_ready[p] && path_ready_wait[p] < 0) begin
          path_ready_wait[p] = cycle - path_begin[p];
          if (path_ready_wait[p] > path_ready_max) begin
            path_ready_max = path_ready_wait[p];
          end
        end
        if (strobe[0] && cycle - path_begin[p] >= 12) begin
          if (!path_ready[p]) begin
            fail($sformatf("path %0d not ready at its strobe, sample %0d", p, path_next[p]));
          end else begin
            if (path_next[p] + 1 >= accepted) begin
              fail($sformatf("path %0d reached the write counter", p));
            end
            if (path_sample[p][0] !== value_of(path_next[p]) || path_sample[p][1] !== value_of(path_next[p] + 1)) begin
              fail($sformatf("path %0d samples %h %h at %0d, written %0d", p, path_sample[p][0], path_sample[p][1], path_next[p], accepted));
            end
            path_checks++;
            if (path_strobes[p] < 2) begin
              take = 2;
              path_since_two[p] = path_worst[p] ? 3 : 0;
            end else if (path_since_two[p] >= 3 && accepted - path_next[p] > 200 && (path_worst[p] || $urandom_range(0, 7) == 0)) begin
              take = 2;
              path_since_two[p] = 0;
              path_twos++;
            end else begin
              take = (!path_worst[p] && $urandom_range(0, 15) == 0) ? 0 : 1;
              path_since_two[p]++;
            end
            path_take[p] = 2'(take);
            path_next[p] += take;
            path_strobes[p]++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic wait_samples(input int count);
    int target;
    target = accepted + count;
    while (accepted < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_stream;
    while (stream_busy) begin
      @(posedge clk);
    end
  endtask

  // Back-to-back passes behind the writer, to load every estimator slot
  bit est_load = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (est_load && !stream_busy && accepted > 400) begin
        start_stream(accepted - 90, 259);
      end
    end
  end

  int free_cycles;
  int loaded_cycles;

  initial begin
    path_on[0] = 1'b0;
    path_on[1] = 1'b0;
    path_address[0] = '0;
    path_address[1] = '0;
    path_take[0] = '0;
    path_take[1] = '0;

    // Reset synchronizer
    #1;
    reset_pin_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (rst_n !== 1'b0) fail("reset not asserted");
    if (bypass_reset_n !== 1'b0) fail("test mode reset not asserted");
    reset_pin_n = 1'b1;
    #1;
    if (bypass_reset_n !== 1'b1) fail("test mode reset does not follow the pin");
    @(posedge clk);
    #1;
    if (rst_n !== 1'b0) fail("reset released after one edge");
    @(posedge clk);
    #1;
    if (rst_n !== 1'b1) fail("reset not released after two edges");

    // Zero fill, then a stream that waits for the writer
    start_stream(-8, 40);
    source_on = 1'b1;
    wait_stream();
    $display("zero fill and writer stall: 40 samples in %0d cycles", stream_cycles);

    // Paths at full rate, one starting before the first sample
    wait_samples(300);
    start_path(1, -68, 1'b0);
    start_path(0, 11, 1'b1);
    wait_samples(300);

    // Stream rate with the writer far ahead, paths idle and then loaded
    path_on[0] = 1'b0;
    path_on[1] = 1'b0;
    wait_samples(10);
    start_stream(accepted - 400, 259);
    wait_stream();
    free_cycles = stream_cycles;
    start_path(0, accepted - 300, 1'b1);
    start_path(1, accepted - 301, 1'b1);
    wait_samples(20);
    start_stream(accepted - 400, 259);
    wait_stream();
    loaded_cycles = stream_cycles;
    $display("stream of 259 from behind the writer: %0d cycles with paths idle, %0d with both paths at the worst take pattern", free_cycles, loaded_cycles);

    // Continuous estimator load with paths restarted mid-run
    est_load = 1'b1;
    repeat (3) begin
      wait_samples(350);
      start_path(0, accepted - 500 + $urandom_range(0, 9), 1'b1);
      wait_samples(7);
      start_path(1, accepted - 480 + $urandom_range(0, 9), 1'b0);
    end

    // Both paths started together, short runs
    repeat (80) begin
      repeat ($urandom_range(0, 5)) @(posedge clk);
      start_both(accepted - 300 - $urandom_range(0, 3), accepted - 300 - $urandom_range(0, 3));
      wait_samples(12);
    end

    // Pauses and overrun attempts
    gap_mode = 2;
    repeat (40) begin
      repeat ($urandom_range(0, 5)) @(posedge clk);
      start_both(accepted - 300 - $urandom_range(0, 3), accepted - 300 - $urandom_range(0, 3));
      wait_samples(12);
    end
    repeat (4) begin
      wait_samples(400);
      start_path(0, accepted - 450 + $urandom_range(0, 9), 1'b1);
      start_path(1, accepted - 450 + $urandom_range(0, 9), 1'b1);
    end

    // Wrap of the buffer at full rate
    gap_mode = 0;
    wait_samples(BUFFER_SAMPLES - accepted - 200);
    start_path(0, BUFFER_SAMPLES - 600, 1'b1);
    start_path(1, BUFFER_SAMPLES - 601, 1'b0);
    wait_samples(1500);
    est_load = 1'b0;
    wait_stream();
    source_on = 1'b0;
    repeat (20) @(posedge clk);

    if (written_count !== 13'd7168) fail("written count does not saturate at 7168");
    if (seen_overruns != expected_overruns) fail($sformatf("overruns %0d, expected %0d", seen_overruns, expected_overruns));

    $display("samples %0d, overruns %0d, streams %0d, path checks %0d, extra takes of two %0d, longest wait for path_ready %0d cycles", accepted, seen_overruns, streams_done, path_checks, path_twos, path_ready_max);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
    end
    $finish;
  end

  // Level synchronizer delay
  logic valid_delay [2];
  always @(posedge clk) begin
    valid_delay[0] <= smp_valid;
    valid_delay[1] <= valid_delay[0];
    #1;
    if (cycle > 3 && sync_out !== valid_delay[1]) fail("synchronizer delay");
  end

endmodule
