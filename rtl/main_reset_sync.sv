// Main reset synchronizer, with a second output for the top's units.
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

  // The top's stage follows the last stage but stays low one edge longer after a single low cycle.
  // The partitions reset one edge after the last stage, and the top must not run in that edge, or it
  // takes their outputs from before the reset.
  always_ff @(posedge clk) begin
    stages <= {stages[0], capture};
    stage_was_high <= stages[1];
    top_stage <= stages[0] & (stages[1] | ~stage_was_high);
  end

  assign reset_n_sync = stages[1];
  assign reset_n_top = top_stage;

endmodule
