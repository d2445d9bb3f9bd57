// ----------------------------------------------------------------------------
// sample_buffer.sv
// Circular sample buffer over seven SRAM banks
// ----------------------------------------------------------------------------

module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        strobe,
  input  logic        path_strobe,
  input  logic [31:0] sample,
  // Marks are taken from write_address by the sequencer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        sample_mark,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0] write_address,
  output logic [12:0] written_count,

  input  logic        est_read_start,
  input  logic [12:0] est_read_address,
  input  logic [8:0]  est_read_length,
  output logic [31:0] est_read_sample,
  output logic        est_read_valid,

  input  logic [1:0]  path_start,
  input  logic [12:0] path_address0,
  input  logic [12:0] path_address1,
  input  logic [1:0]  path_take0,
  input  logic [1:0]  path_take1,
  output logic [31:0] path_sample0_0,
  output logic [31:0] path_sample0_1,
  output logic [31:0] path_sample1_0,
  output logic [31:0] path_sample1_1,
  output logic [1:0]  path_ready
);

  localparam int          BANKS           = 7;
  localparam logic [12:0] BUFFER_SAMPLES  = 13'd7168;
  localparam logic [11:0] LAST_WORD       = 12'd3583;
  localparam int          EST_WORDS       = 4;

  // A path takes an estimator slot ahead of the estimator only while fewer
  // samples than these are held or in flight for it. The higher level covers
  // the first two strobes after a start, which take two samples each.
  localparam logic [3:0]  URGENT_RUNNING  = 4'd5;
  localparam logic [3:0]  URGENT_STARTING = 4'd6;

  // --------------------------------------------------------------------------
  // Write counter and word packing
  // --------------------------------------------------------------------------

  logic        buffer_full;
  logic        word_complete;
  logic [31:0] low_half;
  logic        low_half_load;
  logic        write_clock;
  logic        low_half_clock;

  assign buffer_full   = (written_count == BUFFER_SAMPLES);
  assign word_complete = strobe && write_address[0];
  assign low_half_load = strobe && !write_address[0];

  clock_gate write_gate (
    .clk         (clk),
    .enable      (strobe),
    .test_enable (test_mode),
    .gated_clk   (write_clock)
  );

  clock_gate low_half_gate (
    .clk         (clk),
    .enable      (low_half_load),
    .test_enable (test_mode),
    .gated_clk   (low_half_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 13'd0;
      written_count <= 13'd0;
    end else begin
      if (write_address == BUFFER_SAMPLES - 13'd1) begin
        write_address <= 13'd0;
      end else begin
        write_address <= write_address + 13'd1;
      end

      if (!buffer_full) begin
        written_count <= written_count + 13'd1;
      end
    end
  end

  always_ff @(posedge low_half_clock or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= 32'd0;
    end else begin
      low_half <= sample;
    end
  end

  // --------------------------------------------------------------------------
  // Access schedule
  // --------------------------------------------------------------------------

  // Phase of the access at the SRAM inputs: 0 write, 1 path 0, 2 and 3
  // estimator, 4 path 1, 5 estimator. A completed word restarts the
  // schedule, and phase 5 repeats while the input pauses.
  logic [2:0] phase;
  logic [2:0] next_phase;

  always_comb begin
    if (word_complete) begin
      next_phase = 3'd0;
    end else if (phase == 3'd5) begin
      next_phase = 3'd5;
    end else begin
      next_phase = phase + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd5;
    end else begin
      phase <= next_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Estimator stream requests
  // --------------------------------------------------------------------------

  logic [12:0] est_address;
  logic [8:0]  est_remaining;
  logic [2:0]  est_words;
  logic [13:0] est_distance;
  logic        est_behind;
  logic        est_not_written;
  logic        est_pair;
  logic        est_bypass;
  logic        est_want;
  logic [1:0]  est_halves;
  logic [1:0]  est_count;
  logic [12:0] est_address_step;
  logic [12:0] est_address_next;
  logic        grant_est;
  logic        est_word_freed;

  // A sample up to 511 addresses ahead of the write counter is waited for
  assign est_distance    = {1'b0, est_address} - {1'b0, write_address};
  assign est_behind      = est_distance[13];
  assign est_not_written = est_behind ? (est_distance[12:0] >= 13'd1024 && est_distance[12:0] < 13'd1536) : (est_distance[12:0] < 13'd512);

  // Word contents for this request
  // A sample in half 0 whose word is not yet complete is read from low_half
  // through the bank mux, so the stream never waits for the next sample.
  assign est_pair   = !est_address[0] && (est_remaining >= 9'd2) && (est_address + 13'd1 != write_address);
  assign est_bypass = !est_address[0] && !est_pair && (est_address + 13'd1 == write_address);
  assign est_want   = (est_remaining != 9'd0) && !est_not_written && (est_words < 3'(EST_WORDS)) && !est_read_start;

  always_comb begin
    if (est_address[0]) begin
      est_halves = 2'b10;
    end else if (est_pair) begin
      est_halves = 2'b11;
    end else begin
      est_halves = 2'b01;
    end
  end

  assign est_count        = est_pair ? 2'd2 : 2'd1;
  assign est_address_step = 13'(est_count);

  always_comb begin
    if (est_address + est_address_step >= BUFFER_SAMPLES) begin
      est_address_next = est_address + est_address_step - BUFFER_SAMPLES;
    end else begin
      est_address_next = est_address + est_address_step;
    end
  end

  logic est_stream_clock;

  clock_gate est_stream_gate (
    .clk         (clk),
    .enable      (est_read_start || grant_est),
    .test_enable (test_mode),
    .gated_clk   (est_stream_clock)
  );

  always_ff @(posedge est_stream_clock or negedge rst_n) begin
    if (!rst_n) begin
      est_address   <= 13'd0;
      est_remaining <= 9'd0;
    end else if (est_read_start) begin
      est_address   <= est_read_address;
      est_remaining <= est_read_length;
    end else begin
      est_address   <= est_address_next;
      est_remaining <= est_remaining - 9'(est_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_words <= 3'd0;
    end else if (est_read_start) begin
      est_words <= 3'd0;
    end else begin
      est_words <= est_words + 3'(grant_est) - 3'(est_word_freed);
    end
  end

  // --------------------------------------------------------------------------
  // Path requests
  // --------------------------------------------------------------------------

  logic [11:0] path_word      [2];
  logic [2:0]  path_words     [2];
  logic [3:0]  path_reserved  [2];
  logic [3:0]  path_valid     [2];
  logic [2:0]  path_head      [2];
  logic [1:0]  path_fill      [2];
  logic [1:0]  path_taken     [2];
  logic [2:0]  path_next_head [2];
  logic [1:0]  path_active;
  logic [1:0]  path_single;
  logic [1:0]  path_fill_single;
  logic [1:0]  path_space;
  logic [1:0]  path_urgent;
  logic [1:0]  grant_path;
  logic [1:0]  path_push;
  logic [1:0]  path_take      [2];
  logic [12:0] path_address   [2];
  logic [63:0] path_ring      [2][4];

  assign path_take[0]    = path_take0;
  assign path_take[1]    = path_take1;
  assign path_address[0] = path_address0;
  assign path_address[1] = path_address1;

  for (genvar p = 0; p < 2; p++) begin : path_request
    logic [3:0]  urgent_level;
    logic [1:0]  taken;
    logic [3:0]  pushed;
    logic [3:0]  granted;
    logic        word_freed;
    logic        request_load;
    logic        request_clock;
    logic        state_active;
    logic        state_single;
    logic [11:0] state_word;
    logic [2:0]  state_words;
    logic [3:0]  state_reserved;
    logic [3:0]  state_valid;
    logic [2:0]  state_head;
    logic [1:0]  state_fill;
    logic [1:0]  state_taken;

    assign urgent_level   = (path_taken[p] == 2'd2) ? URGENT_RUNNING : URGENT_STARTING;
    assign path_space[p]  = path_active[p] && (path_words[p] < 3'd4) && !path_start[p];
    assign path_urgent[p] = path_space[p] && (path_reserved[p] < urgent_level);

    // Samples consumed, pushed and requested this cycle
    assign taken      = path_strobe ? path_take[p] : 2'd0;
    assign pushed     = path_push[p] ? 4'd2 - 4'(path_fill_single[p]) : 4'd0;
    assign granted    = grant_path[p] ? 4'd2 - 4'(path_single[p]) : 4'd0;
    assign word_freed = (2'(path_head[p][0]) + taken) >= 2'd2;

    // Every count below is unchanged in a cycle without these events
    assign request_load = path_start[p] || grant_path[p] || path_push[p] || (taken != 2'd0);

    clock_gate request_gate (
      .clk         (clk),
      .enable      (request_load),
      .test_enable (test_mode),
      .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock or negedge rst_n) begin
      if (!rst_n) begin
        state_active   <= 1'b0;
        state_single   <= 1'b0;
        state_word     <= 12'd0;
        state_words    <= 3'd0;
        state_reserved <= 4'd0;
        state_valid    <= 4'd0;
        state_head     <= 3'd0;
        state_fill     <= 2'd0;
        state_taken    <= 2'd0;
      end else if (path_start[p]) begin
        state_active   <= 1'b1;
        state_single   <= path_address[p][0];
        state_word     <= path_address[p][12:1];
        state_words    <= 3'd0;
        state_reserved <= 4'd0;
        state_valid    <= 4'd0;
        state_head     <= {2'b00, path_address[p][0]};
        state_fill     <= 2'd0;
        state_taken    <= 2'd0;
      end else begin
        if (grant_path[p]) begin
          state_single <= 1'b0;
          if (state_word == LAST_WORD) begin
            state_word <= 12'd0;
          end else begin
            state_word <= state_word + 12'd1;
          end
        end

        if (path_push[p]) begin
          state_fill <= state_fill + 2'd1;
        end

        if (taken != 2'd0 && state_taken != 2'd2) begin
          state_taken <= state_taken + 2'd1;
        end

        state_words    <= state_words + 3'(grant_path[p]) - 3'(word_freed);
        state_reserved <= state_reserved + granted - 4'(taken);
        state_valid    <= state_valid + pushed - 4'(taken);
        state_head     <= state_head + 3'(taken);
      end
    end

    assign path_active[p]   = state_active;
    assign path_single[p]   = state_single;
    assign path_word[p]     = state_word;
    assign path_words[p]    = state_words;
    assign path_reserved[p] = state_reserved;
    assign path_valid[p]    = state_valid;
    assign path_head[p]     = state_head;
    assign path_fill[p]     = state_fill;
    assign path_taken[p]    = state_taken;
  end

  // --------------------------------------------------------------------------
  // Slot arbitration
  // --------------------------------------------------------------------------

  logic       path0_lower;
  logic       grant_write;

  assign path0_lower      = (path_reserved[0] <= path_reserved[1]);
  assign grant_write      = word_complete;

  always_comb begin
    grant_est  = 1'b0;
    grant_path = 2'b00;
    case (next_phase)
      3'd0: begin
      end
      3'd1: begin
        if (path_space[0]) begin
          grant_path[0] = 1'b1;
        end else if (path_urgent[1]) begin
          grant_path[1] = 1'b1;
        end else if (est_want) begin
          grant_est = 1'b1;
        end else if (path_space[1]) begin
          grant_path[1] = 1'b1;
        end
      end
      3'd4: begin
        if (path_space[1]) begin
          grant_path[1] = 1'b1;
        end else if (path_urgent[0]) begin
          grant_path[0] = 1'b1;
        end else if (est_want) begin
          grant_est = 1'b1;
        end else if (path_space[0]) begin
          grant_path[0] = 1'b1;
        end
      end
      default: begin
        if (path_urgent[0] && (path0_lower || !path_urgent[1])) begin
          grant_path[0] = 1'b1;
        end else if (path_urgent[1]) begin
          grant_path[1] = 1'b1;
        end else if (est_want) begin
          grant_est = 1'b1;
        end else if (path_space[0] && (path0_lower || !path_space[1])) begin
          grant_path[0] = 1'b1;
        end else if (path_space[1]) begin
          grant_path[1] = 1'b1;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // SRAM inputs
  // --------------------------------------------------------------------------

  logic [11:0]      request_word;
  logic             request_memory;
  logic [BANKS-1:0] request_bank;

  always_comb begin
    if (grant_write) begin
      request_word = write_address[12:1];
    end else if (grant_path[0]) begin
      request_word = path_word[0];
    end else if (grant_path[1]) begin
      request_word = path_word[1];
    end else begin
      request_word = est_address[12:1];
    end
  end

  assign request_memory = grant_write || (grant_path != 2'b00) || (grant_est && !est_bypass);

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_decode
    assign request_bank[bank] = request_memory && (request_word[11:9] == 3'(bank));
  end

  logic [BANKS-1:0] sram_enable;
  logic             sram_write;
  logic             sram_read;
  logic [8:0]       sram_address;
  logic [63:0]      sram_write_data;
  logic             write_data_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write  <= 1'b0;
      sram_read   <= 1'b0;
    end else begin
      sram_enable <= request_bank;
      sram_write  <= grant_write;
      sram_read   <= request_memory && !grant_write;
    end
  end

  // SRAM address and read word address share one gate
  logic [11:0] a_word;
  logic        access_clock;

  clock_gate access_gate (
    .clk         (clk),
    .enable      (request_memory || grant_est),
    .test_enable (test_mode),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      sram_address <= 9'd0;
      a_word       <= 12'd0;
    end else begin
      if (request_memory) begin
        sram_address <= request_word[8:0];
      end
      if (grant_est || (grant_path != 2'b00)) begin
        a_word <= request_word;
      end
    end
  end

  clock_gate write_data_gate (
    .clk         (clk),
    .enable      (grant_write),
    .test_enable (test_mode),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_data <= 64'd0;
    end else begin
      sram_write_data <= {sample, low_half};
    end
  end

  // --------------------------------------------------------------------------
  // Banks and read capture
  // --------------------------------------------------------------------------

  // Memory enable is gated by scan_en after its register, because the
  // register itself shifts scan data.
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] capture_enable;
  logic [63:0]      bank_data    [BANKS];
  logic [63:0]      bank_capture [BANKS];

  assign bank_enable = sram_enable & {BANKS{!scan_en}};

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_slice
    logic        capture_clk;
    logic [63:0] captured;

    sram_bank memory (
      .clk          (clk),
      .enable       (bank_enable[bank]),
      .write_enable (sram_write),
      .read_enable  (sram_read),
      .address      (sram_address),
      .write_data   (sram_write_data),
      .read_data    (bank_data[bank])
    );

    clock_gate capture_gate (
      .clk         (clk),
      .enable      (capture_enable[bank]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= 64'd0;
      end else begin
        captured <= bank_data[bank];
      end
    end

    assign bank_capture[bank] = captured;
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  // Stage a holds the access at the SRAM inputs, b the SRAM output cycle,
  // c the captured word and d the read-data register.
  logic             a_est;
  logic [1:0]       a_path;
  logic [1:0]       a_halves;
  logic             a_single;
  logic             a_bypass;
  logic             b_est;
  logic [1:0]       b_path;
  logic [1:0]       b_halves;
  logic             b_single;
  logic             b_bypass;
  logic             b_zero_low;
  logic             b_zero_high;
  logic             c_est;
  logic [1:0]       c_path;
  logic [1:0]       c_halves;
  logic             c_single;
  logic             c_bypass;
  logic [BANKS-1:0] c_select_low;
  logic [BANKS-1:0] c_select_high;
  logic             d_est;
  logic [1:0]       d_path;
  logic [1:0]       d_halves;
  logic             d_single;
  logic [63:0]      read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_est          <= 1'b0;
      a_path         <= 2'b00;
      a_halves       <= 2'b00;
      a_single       <= 1'b0;
      a_bypass       <= 1'b0;
      b_est          <= 1'b0;
      b_path         <= 2'b00;
      b_halves       <= 2'b00;
      b_single       <= 1'b0;
      b_bypass       <= 1'b0;
      b_zero_low     <= 1'b0;
      b_zero_high    <= 1'b0;
      capture_enable <= '0;
      c_est          <= 1'b0;
      c_path         <= 2'b00;
      c_halves       <= 2'b00;
      c_single       <= 1'b0;
      c_bypass       <= 1'b0;
      c_select_low   <= '0;
      c_select_high  <= '0;
      d_est          <= 1'b0;
      d_path         <= 2'b00;
      d_halves       <= 2'b00;
      d_single       <= 1'b0;
    end else begin
      a_est    <= grant_est;
      a_path   <= grant_path & ~path_start;
      a_halves <= est_halves;
      a_single <= |(grant_path & path_single);
      a_bypass <= grant_est && est_bypass;

      b_est          <= a_est && !est_read_start;
      b_path         <= a_path & ~path_start;
      b_halves       <= a_halves;
      b_single       <= a_single;
      b_bypass       <= a_bypass;
      b_zero_low     <= !buffer_full && ({a_word, 1'b0} >= written_count);
      b_zero_high    <= !buffer_full && ({a_word, 1'b1} >= written_count);
      capture_enable <= sram_enable & {BANKS{sram_read}};

      c_est         <= b_est && !est_read_start;
      c_path        <= b_path & ~path_start;
      c_halves      <= b_halves;
      c_single      <= b_single;
      c_bypass      <= b_bypass;
      c_select_low  <= capture_enable & {BANKS{!b_zero_low}};
      c_select_high <= capture_enable & {BANKS{!b_zero_high}};

      d_est    <= c_est && !est_read_start;
      d_path   <= c_path & ~path_start;
      d_halves <= c_halves;
      d_single <= c_single;
    end
  end

  // --------------------------------------------------------------------------
  // Bank mux
  // --------------------------------------------------------------------------

  // One level of AND-OR from the capture registers, because the SRAM read
  // leaves little of the period for this path.
  logic [63:0] mux_term [BANKS];
  logic [63:0] mux_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_select
    assign mux_term[bank] = bank_capture[bank] & {{32{c_select_high[bank]}}, {32{c_select_low[bank]}}};
  end

  // Banks that face each other across a pin channel are ORed there first,
  // and only these partial words leave the channels. The kept nets stop
  // synthesis from mixing terms of different channels, which had drawn the
  // mux across the SRAM rows into nets three times their estimated length.
  (* keep *) logic [63:0] upper_west_data;
  (* keep *) logic [63:0] upper_east_data;
  (* keep *) logic [63:0] lower_west_data;
  (* keep *) logic [63:0] lower_east_data;

  assign upper_west_data = mux_term[0] | mux_term[2];
  assign upper_east_data = mux_term[1] | mux_term[3];
  assign lower_west_data = mux_term[4] | mux_term[6];
  assign lower_east_data = mux_term[5];

  assign mux_data = {32'd0, c_bypass ? low_half : 32'd0} | upper_west_data | upper_east_data
                    | lower_west_data | lower_east_data;

  // The read data register loads only for a tagged word, and holds in
  // between. Only the queue and the rings read it, in the cycle after a tag.
  logic read_data_clock;

  clock_gate read_data_gate (
    .clk         (clk),
    .enable      (c_est || (c_path != 2'b00)),
    .test_enable (test_mode),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= mux_data;
    end
  end

  // --------------------------------------------------------------------------
  // Estimator queue and stream output
  // --------------------------------------------------------------------------

  logic [63:0] est_entry      [EST_WORDS];
  logic [1:0]  est_entry_mask [EST_WORDS];
  logic [1:0]  est_write_pointer;
  logic [1:0]  est_read_pointer;
  logic [1:0]  est_head_mask;
  logic [63:0] est_head;

  assign est_head       = est_entry[est_read_pointer];
  assign est_head_mask  = est_entry_mask[est_read_pointer];
  assign est_word_freed = (est_head_mask == 2'b01) || (est_head_mask == 2'b10);

  // Entries
  for (genvar entry = 0; entry < EST_WORDS; entry++) begin : est_entry_slice
    logic        entry_clock;
    logic [63:0] entry_word;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (!est_read_start && d_est && (est_write_pointer == 2'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_word <= 64'd0;
      end else begin
        entry_word <= read_data;
      end
    end

    assign est_entry[entry] = entry_word;
  end

  // Queue control and stream output
  // The queue is idle, and every register below holds, while no stream
  // starts, no word arrives, no sample is left and the valid is low.
  logic queue_load;
  logic queue_clock;

  assign queue_load = est_read_start || d_est || (est_head_mask != 2'b00) || est_read_valid;

  clock_gate queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (test_mode),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < EST_WORDS; entry++) begin
        est_entry_mask[entry] <= 2'b00;
      end
      est_write_pointer <= 2'd0;
      est_read_pointer  <= 2'd0;
      est_read_sample   <= 32'd0;
      est_read_valid    <= 1'b0;
    end else if (est_read_start) begin
      for (int entry = 0; entry < EST_WORDS; entry++) begin
        est_entry_mask[entry] <= 2'b00;
      end
      est_write_pointer <= 2'd0;
      est_read_pointer  <= 2'd0;
      est_read_valid    <= 1'b0;
    end else begin
      // Push
      if (d_est) begin
        est_entry_mask[est_write_pointer] <= d_halves;
        est_write_pointer                 <= est_write_pointer + 2'd1;
      end

      // Pop one sample
      est_read_valid <= (est_head_mask != 2'b00);
      if (est_head_mask[0]) begin
        est_read_sample                  <= est_head[31:0];
        est_entry_mask[est_read_pointer] <= {est_head_mask[1], 1'b0};
      end else if (est_head_mask[1]) begin
        est_read_sample                  <= est_head[63:32];
        est_entry_mask[est_read_pointer] <= 2'b00;
      end
      if (est_word_freed) begin
        est_read_pointer <= est_read_pointer + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Path rings and outputs
  // --------------------------------------------------------------------------

  assign path_push[0]        = d_path[0];
  assign path_push[1]        = d_path[1];
  assign path_fill_single[0] = d_single;
  assign path_fill_single[1] = d_single;

  for (genvar p = 0; p < 2; p++) begin : path_ring_slice
    assign path_next_head[p] = path_head[p] + 3'd1;

    for (genvar entry = 0; entry < 4; entry++) begin : ring_entry
      logic        ring_clock;
      logic [63:0] ring_word;

      clock_gate ring_gate (
        .clk         (clk),
        .enable      (path_push[p] && !path_start[p] && (path_fill[p] == 2'(entry))),
        .test_enable (test_mode),
        .gated_clk   (ring_clock)
      );

      always_ff @(posedge ring_clock or negedge rst_n) begin
        if (!rst_n) begin
          ring_word <= 64'd0;
        end else begin
          ring_word <= read_data;
        end
      end

      assign path_ring[p][entry] = ring_word;
    end
  end

  assign path_sample0_0 = path_ring[0][path_head[0][2:1]][32*path_head[0][0] +: 32];
  assign path_sample0_1 = path_ring[0][path_next_head[0][2:1]][32*path_next_head[0][0] +: 32];
  assign path_sample1_0 = path_ring[1][path_head[1][2:1]][32*path_head[1][0] +: 32];
  assign path_sample1_1 = path_ring[1][path_next_head[1][2:1]][32*path_next_head[1][0] +: 32];

  assign path_ready[0] = (path_valid[0] >= 4'd2);
  assign path_ready[1] = (path_valid[1] >= 4'd2);

endmodule
