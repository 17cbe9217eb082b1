// Compares the accumulators of the two lanes that the live map gives one pair.
module pair_checker
  import mac_pkg::*;
(
  input  logic [LANES-1:0][31:0]   lane_accumulator,
  input  logic [LANE_BITS-1:0]     first_lane,
  input  logic [LANE_BITS-1:0]     second_lane,
  output logic [31:0]              first_value,
  output logic [31:0]              second_value,
  output logic                     mismatch
);

  always_comb begin
    first_value = '0;
    second_value = '0;
    for (int l = 0; l < LANES; l++) begin
      if (first_lane == LANE_BITS'(l)) begin
        first_value = lane_accumulator[l];
      end
      if (second_lane == LANE_BITS'(l)) begin
        second_value = lane_accumulator[l];
      end
    end
  end

  assign mismatch = first_value != second_value;

endmodule
