// Reset synchronizer: the assertion is captured at once and, like the release, reaches the
// logic through two plain stages, so running logic never samples an asynchronous edge.
module reset_sync (
  input  logic clk,
  input  logic reset_n,        // from the pin
  output logic reset_n_sync
);

  logic       capture;
  logic [1:0] stages;

  // A low pulse of any width clears the capture register until the next edge with the pin high.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 1'b0;
    end else begin
      capture <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stages <= {stages[0], capture};
  end

  assign reset_n_sync = stages[1];

endmodule
