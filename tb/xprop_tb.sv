// Four-state check that no control output of the array is unknown after reset.
`timescale 1ns/1ps
module xprop_tb;
  import mac_pkg::*;

  localparam real CLK_NS = 0.937;
  localparam real RING_NS = 10.0;
  localparam int CYCLES = 3000;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     act_valid = 1'b0;
  logic                     act_ready;
  logic [63:0]              act_data = '0;
  logic                     wgt_valid = 1'b0;
  logic                     wgt_ready;
  logic [63:0]              wgt_data = '0;
  logic                     res_valid;
  logic                     res_ready = 1'b0;
  logic [RESULT_BITS-1:0]   res_data;
  logic                     ring_clk = 1'b0;
  logic                     ring_rst_n = 1'b0;
  logic                     ring_in_valid = 1'b0;
  logic [31:0]              ring_in_data = '0;
  logic                     ring_out_valid;
  logic [31:0]              ring_out_data;
  logic                     fault_irq;
  logic                     scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_in = '0;
  logic [SCAN_CHAINS-1:0]   scan_out;

  int                       errors = 0;
  int                       results = 0;
  bit                       checking = 1'b0;

  mac_array dut (.*);

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(RING_NS / 2.0) ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    if (checking && $isunknown({act_ready, wgt_ready, res_valid, fault_irq})) begin
      $error("unknown control output at %0t: act_ready %b wgt_ready %b res_valid %b fault_irq %b",
             $time, act_ready, wgt_ready, res_valid, fault_irq);
      errors++;
    end
  end

  always @(posedge clk)
    if (res_valid === 1'b1 && res_ready)
      results++;

  always @(posedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      $error("unknown ring_out_valid at %0t", $time);
      errors++;
    end
  end

  // RING WRITE
  task automatic ring_word(input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] value);
    ring_word({1'b0, 1'b1, RING_NODE_ID, 2'd0, 10'd0, address});
    ring_word(value);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (20) @(negedge ring_clk);
  endtask

  // STIMULUS
  initial begin
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // Weight load, then a stream of activation words with random back-pressure on the results
    ring_write(REG_CTRL, 32'd3);
    ring_write(REG_WEIGHT_LOAD, 32'h0000_0300);
    fork
      begin
        for (int word = 0; word < 4 * CHANNELS; word++) begin
          @(negedge clk);
          wgt_valid = 1'b1;
          wgt_data = {$urandom, $urandom};
          do @(posedge clk); while (!wgt_ready);
          #0.01;
          wgt_valid = 1'b0;
        end
      end
      begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          @(negedge clk);
          res_ready = $urandom_range(0, 3) != 0;
        end
      end
      begin
        repeat (200) @(posedge clk);
        for (int word = 0; word < 512; word++) begin
          @(negedge clk);
          act_valid = 1'b1;
          act_data = {$urandom, $urandom};
          do @(posedge clk); while (!act_ready);
          #0.01;
          act_valid = 1'b0;
        end
      end
    join_any
    repeat (CYCLES / 2) @(posedge clk);

    // The stream must have moved, or the check has seen nothing.
    if (results < 100) begin
      $error("only %0d result words", results);
      errors++;
    end

    if (errors == 0)
      $display("XPROP PASS: %0d result words", results);
    else
      $display("XPROP FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
