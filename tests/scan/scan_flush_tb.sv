// ----------------------------------------------------------------------------
// scan_flush_tb.sv
// Flush pattern through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int      CHAINS      = 9;
  localparam int      MAIN_CHAINS = 8;
  localparam realtime HALF_PERIOD = 20.0;
  localparam int      TAIL        = 16;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];
  bit lengths_read = 1'b0;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
    end
    lengths_read = 1'b1;
  end

  // The flush is 0011 repeated over the chain's length rounded up to four
  // bits, then zeros. The step to zeros shows a chain that is longer or
  // shorter by a multiple of four, which the repeated pattern alone hides.
  function automatic logic flush_bit(int cycle, int chain_length);
    int fill;
    fill = (chain_length + 3) / 4 * 4;
    if (cycle < 0 || cycle >= fill) begin
      return 1'b0;
    end
    return cycle % 4 >= 2;
  endfunction

  // ==========================================================================
  // Clocks in shift
  // ==========================================================================

  // Both clocks run at 25 MHz. reg_clk is a quarter period late, so that a
  // chain crossing the domains would not shift in step.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    wait (lengths_read);
    forever begin
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
    end
  end

  initial begin
    wait (lengths_read);
    #(HALF_PERIOD / 2.0);
    forever begin
      #HALF_PERIOD reg_clk = 1'b1;
      #HALF_PERIOD reg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [8:0]  scan_in = 9'd0;
  logic [8:0]  scan_out;
  logic [7:0]  out_byte;
  logic        out_valid;
  logic [63:0] est_data;
  logic        est_valid;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  // The resets are held inactive, and test_mode takes them past the
  // synchronizers to every flop.
  stc_detector dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .smp_data  (32'd0),
    .smp_valid (1'b0),
    .smp_sof   (1'b0),
    .out_byte  (out_byte),
    .out_valid (out_valid),
    .est_data  (est_data),
    .est_valid (est_valid),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // At the falling edge after the n-th rising edge, scan_out must show the
  // bit that was applied n - length cycles earlier. The next bit is applied
  // at the same falling edge.
  int finished = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
    wire shift_clock = chain < MAIN_CHAINS ? clk : reg_clk;
    int  cycle = 0;
    int  compared = 0;
    int  errors = 0;
    int  first_error = -1;
    logic expected;
    logic first_expected;
    logic first_seen;

    initial begin
      wait (lengths_read);
      scan_in[chain] = flush_bit(0, length[chain]);
    end

    always @(negedge shift_clock) begin
      if (finished < CHAINS) begin
        cycle++;
        if (cycle >= length[chain] && cycle < 2 * length[chain] + TAIL) begin
          expected = flush_bit(cycle - length[chain], length[chain]);
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (first_error < 0) begin
              first_error = cycle;
              first_expected = expected;
              first_seen = scan_out[chain];
            end
          end
        end
        scan_in[chain] = flush_bit(cycle, length[chain]);
        if (cycle == 2 * length[chain] + TAIL) begin
          if (errors == 0) begin
            $display("PASS chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared);
          end else begin
            $display("FAIL chain %0d: scan_out[%0d] differs from scan_in[%0d] delayed by %0d cycles in %0d of %0d bits, first at cycle %0d (expected %b, got %b)",
                     chain, chain, chain, length[chain], errors, compared, first_error, first_expected, first_seen);
          end
          finished++;
        end
      end
    end
  end

  initial begin
    wait (finished == CHAINS);
    $finish;
  end

endmodule
