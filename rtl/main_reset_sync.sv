// Main reset synchronizer: reset_sync's capture register and two plain stages, and a third output for
// the top's units that stays low for at least two cycles. The partitions take the main reset one edge
// later through a register of their own, so after a pin pulse that spans no clk edge, and leaves the
// synchronized reset low for a single cycle, the top would run in the edge in which the partitions
// reset and would take their outputs from before the reset. The held output asserts in the same edge
// as the synchronized reset and releases with it, except after a single low cycle, when it releases
// one edge later.
module main_reset_sync (
  input  logic clk,
  input  logic reset_n,        // from the pin
  output logic reset_n_sync,   // the activation loader and the partitions
  output logic reset_n_top     // every other unit of the top's main domain
);

  logic       capture;
  logic [1:0] stages;
  logic       stage_was_high;
  logic       top_stage;

  // A low pulse of any width clears the capture register until the next edge with the pin high.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 1'b0;
    end else begin
      capture <= 1'b1;
    end
  end

  // The held stage takes the same value as the last stage, but stays low in the edge after a single
  // low cycle of it.
  always_ff @(posedge clk) begin
    stages <= {stages[0], capture};
    stage_was_high <= stages[1];
    top_stage <= stages[0] & (stages[1] | ~stage_was_high);
  end

  assign reset_n_sync = stages[1];
  assign reset_n_top = top_stage;

endmodule
