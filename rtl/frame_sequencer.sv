// ----------------------------------------------------------------------------
// frame_sequencer.sv
// Frame marks, estimator control and block scheduling
// ----------------------------------------------------------------------------

module frame_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        strobe,
  input  logic        sample_mark,
  input  logic [12:0] write_address,

  output logic        estimate_start,
  output logic [12:0] estimate_mark,
  output logic        estimate_abort,
  input  logic        estimate_done,
  input  logic [31:0] estimate_gain0,
  input  logic [31:0] estimate_gain1,
  input  logic [23:0] estimate_delay0,
  input  logic [23:0] estimate_delay1,

  output logic        estimate_publish,
  output logic [63:0] estimate_word0,
  output logic [63:0] estimate_word1,

  output logic        block_start,
  output logic [12:0] block_base,
  output logic [31:0] block_gain_first0,
  output logic [31:0] block_gain_first1,
  output logic [31:0] block_gain_next0,
  output logic [31:0] block_gain_next1,
  output logic [23:0] block_delay0,
  output logic [23:0] block_delay1,
  output logic [14:0] block_delay_change,
  output logic        block_active,
  input  logic        block_done,

  output logic        mark_abnormal_event,
  output logic        mark_missing_event,
  output logic        sequence_stop_event,
  output logic        estimate_event,
  output logic        sequence_running
);

  localparam logic [12:0] BUFFER_SAMPLES  = 13'd7168;
  localparam logic [12:0] INTERVAL_MIN    = 13'd6648;
  localparam logic [12:0] INTERVAL_MAX    = 13'd6664;
  localparam logic [12:0] INTERVAL_LIMIT  = 13'd6665;
  localparam logic [12:0] FRAME_SAMPLES   = 13'd6656;
  localparam logic [12:0] PILOT_SAMPLES   = 13'd256;
  localparam logic [9:0]  BLOCK_LAG       = 10'd672;

  // A placed mark lies this many samples before the sample that places it
  localparam logic [12:0] PLACED_DISTANCE = INTERVAL_LIMIT - FRAME_SAMPLES;

  // ==========================================================================
  // Mark classification
  // ==========================================================================

  logic        running;
  logic        placed;
  logic [12:0] distance;
  logic [12:0] last_mark;

  logic        interval_normal;
  logic        interval_expired;
  logic        mark_first;
  logic        mark_normal;
  logic        mark_abnormal;
  logic        mark_missing;
  logic        sequence_stop;
  logic        mark_accept;
  logic        frame_close;
  logic [12:0] placed_mark;
  logic [12:0] new_mark;
  logic [12:0] next_distance;

  assign interval_normal  = distance >= INTERVAL_MIN && distance <= INTERVAL_MAX;
  assign interval_expired = distance == INTERVAL_LIMIT;

  assign mark_first    = strobe && !running && sample_mark;
  assign mark_normal   = strobe && running && sample_mark && interval_normal;
  assign mark_abnormal = strobe && running && sample_mark && !interval_normal;
  assign mark_missing  = strobe && running && !sample_mark && interval_expired && !placed;
  assign sequence_stop = strobe && running && !sample_mark && interval_expired && placed;

  assign mark_accept  = mark_first || mark_normal || mark_abnormal || mark_missing;
  assign frame_close  = mark_normal || mark_missing;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Sample-rate registers load only on the strobe, the estimate store on a
  // completed estimate and the block words on a block load.
  logic estimate_complete;
  logic block_load;
  logic strobe_clock;
  logic estimate_clock;
  logic block_clock;

  clock_gate strobe_gate (
    .clk         (clk),
    .enable      (strobe),
    .test_enable (test_mode),
    .gated_clk   (strobe_clock)
  );

  clock_gate estimate_gate (
    .clk         (clk),
    .enable      (estimate_complete),
    .test_enable (test_mode),
    .gated_clk   (estimate_clock)
  );

  clock_gate block_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (test_mode),
    .gated_clk   (block_clock)
  );

  // Placed mark at last_mark + 6656, modulo the buffer
  assign placed_mark = last_mark >= (BUFFER_SAMPLES - FRAME_SAMPLES)
                     ? last_mark - (BUFFER_SAMPLES - FRAME_SAMPLES)
                     : last_mark + FRAME_SAMPLES;

  assign new_mark      = sample_mark ? write_address : placed_mark;
  assign next_distance = sample_mark ? 13'd1 : PLACED_DISTANCE + 13'd1;

  always_ff @(posedge strobe_clock or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      placed    <= 1'b0;
      distance  <= 13'd0;
      last_mark <= 13'd0;
    end else begin
      if (mark_accept) begin
        running   <= 1'b1;
        placed    <= mark_missing;
        distance  <= next_distance;
        last_mark <= new_mark;
      end else if (sequence_stop) begin
        running <= 1'b0;
      end else if (running) begin
        distance <= distance + 13'd1;
      end
    end
  end

  assign sequence_running = running;

  // ==========================================================================
  // Estimator control
  // ==========================================================================

  logic estimating;
  logic opening_complete;
  logic start_pending;

  // An estimate that completes in the cycle of a mark counts as complete
  assign estimate_complete = estimating && estimate_done;

  // The abort goes out one cycle ahead of the start of the next estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_abort <= 1'b0;
      start_pending  <= 1'b0;
      estimate_start <= 1'b0;
      estimating     <= 1'b0;
    end else begin
      estimate_abort <= (mark_accept || sequence_stop) && estimating && !estimate_done;
      start_pending  <= mark_accept;
      estimate_start <= start_pending;

      if (start_pending) begin
        estimating <= 1'b1;
      end else if (estimate_done || mark_accept || sequence_stop) begin
        estimating <= 1'b0;
      end
    end
  end

  // A mark is accepted only on a strobe
  always_ff @(posedge strobe_clock or negedge rst_n) begin
    if (!rst_n) begin
      estimate_mark <= 13'd0;
    end else if (mark_accept) begin
      estimate_mark <= new_mark;
    end
  end

  // Opening pilot of the frame in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opening_complete <= 1'b0;
    end else if (mark_accept || sequence_stop) begin
      opening_complete <= 1'b0;
    end else if (estimate_complete) begin
      opening_complete <= 1'b1;
    end
  end

  // ==========================================================================
  // Estimate store and publication
  // ==========================================================================

  logic [31:0] last_gain0;
  logic [31:0] last_gain1;
  logic [23:0] last_delay0;
  logic [23:0] last_delay1;

  always_ff @(posedge estimate_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_gain0  <= 32'd0;
      last_gain1  <= 32'd0;
      last_delay0 <= 24'd0;
      last_delay1 <= 24'd0;
    end else begin
      last_gain0  <= estimate_gain0;
      last_gain1  <= estimate_gain1;
      last_delay0 <= estimate_delay0;
      last_delay1 <= estimate_delay1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_publish <= 1'b0;
    end else begin
      estimate_publish <= estimate_complete;
    end
  end

  assign estimate_word0 = {last_gain0, last_gain1};
  assign estimate_word1 = {8'd0, last_delay0, 8'd0, last_delay1};
  assign estimate_event = estimate_publish;

  // ==========================================================================
  // Buffered block
  // ==========================================================================

  // A closed frame waits for its closing estimate, then for the detector to
  // be free and for its start sample. A block that has both estimates
  // survives the end of its sequence, and one without is dropped by any mark
  // or stop that abandons the closing estimate.
  typedef enum logic [1:0] {
    BUFFERED_NONE,
    BUFFERED_WAITING,
    BUFFERED_READY
  } buffered_state_t;

  buffered_state_t buffered;
  logic [12:0]     buffered_base;
  logic [9:0]      buffered_distance;
  logic            block_due;
  logic            block_close;
  logic            block_loaded;
  logic [12:0]     opening_base;

  assign block_close = frame_close && opening_complete;

  assign opening_base = last_mark >= (BUFFER_SAMPLES - PILOT_SAMPLES)
                      ? last_mark - (BUFFER_SAMPLES - PILOT_SAMPLES)
                      : last_mark + PILOT_SAMPLES;

  assign block_due   = buffered_distance == BLOCK_LAG;
  assign block_load  = buffered == BUFFERED_READY && !block_active && !block_loaded;
  assign block_start = strobe && block_loaded && block_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered <= BUFFERED_NONE;
    end else if (block_close) begin
      buffered <= BUFFERED_WAITING;
    end else if (buffered == BUFFERED_WAITING && estimate_complete) begin
      buffered <= BUFFERED_READY;
    end else if (buffered == BUFFERED_WAITING && (mark_accept || sequence_stop)) begin
      buffered <= BUFFERED_NONE;
    end else if (block_start) begin
      buffered <= BUFFERED_NONE;
    end
  end

  always_ff @(posedge strobe_clock or negedge rst_n) begin
    if (!rst_n) begin
      buffered_base     <= 13'd0;
      buffered_distance <= 10'd0;
    end else begin
      if (block_close) begin
        buffered_base     <= opening_base;
        buffered_distance <= 10'(next_distance);
      end else if (!block_due) begin
        buffered_distance <= buffered_distance + 10'd1;
      end
    end
  end

  // Both pilots of the buffered block
  logic [31:0] ready_gain_first0;
  logic [31:0] ready_gain_first1;
  logic [31:0] ready_gain_next0;
  logic [31:0] ready_gain_next1;
  logic [23:0] ready_delay0;
  logic [23:0] ready_delay1;
  logic [14:0] ready_delay_change;

  // Change of the delay difference from the opening pilot to the closing
  // one. The estimator's delays lie between -2,176 and 2,048, so their low
  // 13 bits hold them and 15 bits hold the change.
  logic signed [14:0] opening_difference;
  logic signed [14:0] closing_difference;
  logic signed [14:0] delay_change;

  assign opening_difference = 15'($signed(last_delay0[12:0])) - 15'($signed(last_delay1[12:0]));
  assign closing_difference = 15'($signed(estimate_delay0[12:0])) - 15'($signed(estimate_delay1[12:0]));
  assign delay_change       = closing_difference - opening_difference;

  always_ff @(posedge estimate_clock or negedge rst_n) begin
    if (!rst_n) begin
      ready_gain_first0  <= 32'd0;
      ready_gain_first1  <= 32'd0;
      ready_gain_next0   <= 32'd0;
      ready_gain_next1   <= 32'd0;
      ready_delay0       <= 24'd0;
      ready_delay1       <= 24'd0;
      ready_delay_change <= 15'd0;
    end else if (buffered == BUFFERED_WAITING && estimate_complete) begin
      ready_gain_first0  <= last_gain0;
      ready_gain_first1  <= last_gain1;
      ready_gain_next0   <= estimate_gain0;
      ready_gain_next1   <= estimate_gain1;
      ready_delay0       <= last_delay0;
      ready_delay1       <= last_delay1;
      ready_delay_change <= delay_change;
    end
  end

  // ==========================================================================
  // Block in detection
  // ==========================================================================

  // The block's words are loaded once the detector is free, so that they are
  // valid in the cycle of block_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_loaded <= 1'b0;
    end else if (block_load) begin
      block_loaded <= 1'b1;
    end else if (block_start || block_close) begin
      block_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
    end else if (block_start) begin
      block_active <= 1'b1;
    end else if (block_done) begin
      block_active <= 1'b0;
    end
  end

  always_ff @(posedge block_clock or negedge rst_n) begin
    if (!rst_n) begin
      block_base         <= 13'd0;
      block_gain_first0  <= 32'd0;
      block_gain_first1  <= 32'd0;
      block_gain_next0   <= 32'd0;
      block_gain_next1   <= 32'd0;
      block_delay0       <= 24'd0;
      block_delay1       <= 24'd0;
      block_delay_change <= 15'd0;
    end else begin
      block_base         <= buffered_base;
      block_gain_first0  <= ready_gain_first0;
      block_gain_first1  <= ready_gain_first1;
      block_gain_next0   <= ready_gain_next0;
      block_gain_next1   <= ready_gain_next1;
      block_delay0       <= ready_delay0;
      block_delay1       <= ready_delay1;
      block_delay_change <= ready_delay_change;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_abnormal_event <= 1'b0;
      mark_missing_event  <= 1'b0;
      sequence_stop_event <= 1'b0;
    end else begin
      mark_abnormal_event <= mark_abnormal;
      mark_missing_event  <= mark_missing;
      sequence_stop_event <= sequence_stop;
    end
  end

endmodule
