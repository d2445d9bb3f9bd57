// ----------------------------------------------------------------------------
// stc_detector.sv
// Top level of the STC detector macro
// ----------------------------------------------------------------------------

module stc_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sof,
  output logic [7:0]  out_byte,
  output logic        out_valid,
  output logic [63:0] est_data,
  output logic        est_valid,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan inputs are connected when the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic main_rst_n;
  logic port_rst_n;

  reset_synchronizer main_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (main_rst_n)
  );

  reset_synchronizer port_reset (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_rst_n)
  );

  assign scan_out = 9'd0;

  // ==========================================================================
  // Sample input and buffer
  // ==========================================================================

  logic [1:0]  strobe;
  logic [4:0]  chain_strobe;
  logic        block_start;
  logic        block_end;
  logic [31:0] sample;
  logic        sample_mark;
  logic        overrun_event;

  sample_input input_stage (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .test_mode     (test_mode),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .block_start   (block_start),
    .block_end     (block_end),
    .strobe        (strobe),
    .chain_strobe  (chain_strobe),
    .sample        (sample),
    .sample_mark   (sample_mark),
    .overrun_event (overrun_event)
  );

  logic [12:0] write_address;
  logic [12:0] written_count;

  logic        est_read_start;
  logic [12:0] est_read_address;
  logic [8:0]  est_read_length;
  logic [31:0] est_read_sample;
  logic        est_read_valid;

  logic [1:0]  path_start;
  logic [12:0] path_address0;
  logic [12:0] path_address1;
  logic [1:0]  path_take0;
  logic [1:0]  path_take1;
  logic [31:0] path_sample0_0;
  logic [31:0] path_sample0_1;
  logic [31:0] path_sample1_0;
  logic [31:0] path_sample1_1;
  logic [1:0]  path_ready;

  sample_buffer buffer (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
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
    .path_address0    (path_address0),
    .path_address1    (path_address1),
    .path_take0       (path_take0),
    .path_take1       (path_take1),
    .path_sample0_0   (path_sample0_0),
    .path_sample0_1   (path_sample0_1),
    .path_sample1_0   (path_sample1_0),
    .path_sample1_1   (path_sample1_1),
    .path_ready       (path_ready)
  );

  // ==========================================================================
  // Frame sequencer and pilot estimator
  // ==========================================================================

  logic        estimate_start;
  logic [12:0] estimate_mark;
  logic        estimate_abort;
  logic        estimate_done;
  logic [31:0] estimate_gain0;
  logic [31:0] estimate_gain1;
  logic [23:0] estimate_delay0;
  logic [23:0] estimate_delay1;
  logic        estimate_busy;

  logic        estimate_publish;
  logic [63:0] estimate_word0;
  logic [63:0] estimate_word1;

  logic [12:0] block_base;
  logic [31:0] block_gain_first0;
  logic [31:0] block_gain_first1;
  logic [31:0] block_gain_next0;
  logic [31:0] block_gain_next1;
  logic [23:0] block_delay0;
  logic [23:0] block_delay1;
  logic [14:0] block_delay_change;
  logic        block_active;
  logic        block_done;

  logic        mark_abnormal_event;
  logic        mark_missing_event;
  logic        sequence_stop_event;
  logic        estimate_event;
  logic        sequence_running;

  frame_sequencer sequencer (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .test_mode           (test_mode),
    .strobe              (strobe[1]),
    .sample_mark         (sample_mark),
    .write_address       (write_address),
    .estimate_start      (estimate_start),
    .estimate_mark       (estimate_mark),
    .estimate_abort      (estimate_abort),
    .estimate_done       (estimate_done),
    .estimate_gain0      (estimate_gain0),
    .estimate_gain1      (estimate_gain1),
    .estimate_delay0     (estimate_delay0),
    .estimate_delay1     (estimate_delay1),
    .estimate_publish    (estimate_publish),
    .estimate_word0      (estimate_word0),
    .estimate_word1      (estimate_word1),
    .block_start         (block_start),
    .block_base          (block_base),
    .block_gain_first0   (block_gain_first0),
    .block_gain_first1   (block_gain_first1),
    .block_gain_next0    (block_gain_next0),
    .block_gain_next1    (block_gain_next1),
    .block_delay0        (block_delay0),
    .block_delay1        (block_delay1),
    .block_delay_change  (block_delay_change),
    .block_active        (block_active),
    .block_done          (block_done),
    .mark_abnormal_event (mark_abnormal_event),
    .mark_missing_event  (mark_missing_event),
    .sequence_stop_event (sequence_stop_event),
    .estimate_event      (estimate_event),
    .sequence_running    (sequence_running)
  );

  pilot_estimator estimator (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .test_mode        (test_mode),
    .write_address    (write_address),
    .written_count    (written_count),
    .estimate_start   (estimate_start),
    .estimate_mark    (estimate_mark),
    .estimate_abort   (estimate_abort),
    .est_read_start   (est_read_start),
    .est_read_address (est_read_address),
    .est_read_length  (est_read_length),
    .est_read_sample  (est_read_sample),
    .est_read_valid   (est_read_valid),
    .estimate_done    (estimate_done),
    .estimate_gain0   (estimate_gain0),
    .estimate_gain1   (estimate_gain1),
    .estimate_delay0  (estimate_delay0),
    .estimate_delay1  (estimate_delay1),
    .estimate_busy    (estimate_busy)
  );

  // ==========================================================================
  // Delay tracking and interpolation
  // ==========================================================================

  logic [11:0] loop_gain;
  logic [15:0] trellis_c0;
  logic [15:0] trellis_c1;

  logic [7:0]  delay_fraction0;
  logic [7:0]  delay_fraction1;
  logic        delay_valid;
  logic [31:0] z0;
  logic [31:0] z1;
  logic        z0_valid;
  logic        z1_valid;

  logic [31:0] path0_sample;
  logic [31:0] path1_sample;
  logic        path_valid;
  logic [31:0] block_gain0;
  logic [31:0] block_gain1;

  delay_tracking_loop loop (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .test_mode          (test_mode),
    .strobe             (chain_strobe[2]),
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
    .gain0              (block_gain0),
    .gain1              (block_gain1)
  );

  delay_interpolator interpolator0 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .test_mode      (test_mode),
    .strobe         (chain_strobe[0]),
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
    .rst_n          (main_rst_n),
    .test_mode      (test_mode),
    .strobe         (chain_strobe[1]),
    .sample_first   (path_sample1_0),
    .sample_next    (path_sample1_1),
    .sample_take    (path_take1),
    .delay_valid    (delay_valid),
    .delay_fraction (delay_fraction1),
    .z              (z1),
    .z_valid        (z1_valid)
  );

  // ==========================================================================
  // Combiner, trellis and outputs
  // ==========================================================================

  logic [15:0] observation;
  logic        observation_valid;
  logic [15:0] cross_term;

  alamouti_combiner combiner (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .test_mode         (test_mode),
    .strobe            (chain_strobe[3]),
    .block_start       (block_start),
    .gain0             (block_gain0),
    .gain1             (block_gain1),
    .path0_sample      (path0_sample),
    .path1_sample      (path1_sample),
    .path_valid        (path_valid),
    .observation       (observation),
    .observation_valid (observation_valid),
    .cross_term        (cross_term),
    .block_end         (block_end)
  );

  logic [7:0] byte_data;
  logic       byte_valid;

  trellis_detector trellis (
    .clk               (clk),
    .rst_n             (main_rst_n),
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

  output_registers outputs (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .test_mode        (test_mode),
    .byte_data        (byte_data),
    .byte_valid       (byte_valid),
    .estimate_publish (estimate_publish),
    .estimate_word0   (estimate_word0),
    .estimate_word1   (estimate_word1),
    .out_byte         (out_byte),
    .out_valid        (out_valid),
    .est_data         (est_data),
    .est_valid        (est_valid)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        access;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  register_port port (
    .reg_clk        (reg_clk),
    .test_mode      (test_mode),
    .port_rst_n     (port_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .clk            (clk),
    .rst_n          (main_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  register_file registers (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .test_mode           (test_mode),
    .access              (access),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .overrun_event       (overrun_event),
    .mark_abnormal_event (mark_abnormal_event),
    .mark_missing_event  (mark_missing_event),
    .sequence_stop_event (sequence_stop_event),
    .estimate_event      (estimate_event),
    .block_done          (block_done),
    .sequence_running    (sequence_running),
    .estimate_busy       (estimate_busy),
    .block_active        (block_active),
    .loop_gain           (loop_gain),
    .trellis_c0          (trellis_c0),
    .trellis_c1          (trellis_c1)
  );

endmodule
