// ----------------------------------------------------------------------------
// sample_input.sv
// Sample input registers, strobe and overrun check
// ----------------------------------------------------------------------------

module sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic        block_start,
  input  logic        block_end,
  output logic [1:0]  strobe,
  output logic [4:0]  chain_strobe,
  output logic [31:0] sample,
  output logic        sample_mark,
  output logic        overrun_event
);

  localparam logic [12:0] BLOCK_STROBES = 13'd6400;

  logic [1:0] holdoff;
  logic       accept;

  // Spacing check
  assign accept = smp_valid && (holdoff == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff       <= 2'd0;
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= smp_valid && (holdoff != 2'd0);
      if (accept) begin
        holdoff <= 2'd2;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
    end
  end

  // Detection drain
  // The chain behind the buffer still holds a block's last samples at its
  // 6,400th strobe. From that strobe until the combiner's last one, the
  // chain strobe comes from a tick every three cycles and ignores the
  // input, so the block ends without further samples. At the full rate the
  // ticks fall on the cycles that the input strobes would take.
  logic [12:0] block_count;
  logic        draining;
  logic [1:0]  chain_holdoff;
  logic        tick;
  logic        chain_accept;
  logic        count_clock;

  assign tick         = draining && (chain_holdoff == 2'd0);
  assign chain_accept = draining ? tick : accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_holdoff <= 2'd0;
    end else if (chain_accept) begin
      chain_holdoff <= 2'd2;
    end else if (chain_holdoff != 2'd0) begin
      chain_holdoff <= chain_holdoff - 2'd1;
    end
  end

  clock_gate count_gate (
    .clk         (clk),
    .enable      (block_start || block_end || (accept && block_count != 13'd0 && !draining)),
    .test_enable (test_mode),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= 13'd0;
      draining    <= 1'b0;
    end else if (block_start) begin
      block_count <= 13'd1;
      draining    <= 1'b0;
    end else if (block_end) begin
      block_count <= 13'd0;
      draining    <= 1'b0;
    end else begin
      block_count <= block_count + 13'd1;
      draining    <= (block_count == BLOCK_STROBES - 13'd1);
    end
  end

  // Strobe copies
  // Each copy drives one unit's enables. The keep attribute on each process
  // stops synthesis from merging the equivalent flops back into one. The
  // input copies serve the buffer's writes and the sequencer, the chain
  // copies the interpolators, the loop, the combiner and the buffer's path
  // reads.
  for (genvar copy = 0; copy < 2; copy++) begin : strobe_copy
    logic strobe_register;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strobe_register <= 1'b0;
      end else begin
        strobe_register <= accept;
      end
    end

    assign strobe[copy] = strobe_register;
  end

  for (genvar copy = 0; copy < 5; copy++) begin : chain_strobe_copy
    logic strobe_register;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strobe_register <= 1'b0;
      end else begin
        strobe_register <= chain_accept;
      end
    end

    assign chain_strobe[copy] = strobe_register;
  end

  // Sample register
  logic sample_clock;

  clock_gate sample_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample      <= 32'd0;
      sample_mark <= 1'b0;
    end else begin
      sample      <= smp_data;
      sample_mark <= smp_sof;
    end
  end

endmodule
