// Steers bank, buffer and history words onto the operand registers of every lane.
module operand_crossbar
  import mac_pkg::*;
(
  input  logic [LANE_PAIRS-1:0][WORD_BITS-1:0]                      bank_data,
  input  logic [WORD_BITS-1:0]                                      buffer_data,
  input  logic [HISTORY_DEPTH-1:0][WORD_BITS-1:0]                   history_act,
  input  logic [HISTORY_DEPTH-1:0][LANE_PAIRS-1:0][WORD_BITS-1:0]   history_weight,
  input  logic [LANE_PAIRS-1:0][1:0]                                pair_stage,
  input  logic [LANE_PAIRS-1:0]                                     pair_zero,
  input  logic [LANES-1:0]                                          lane_history,
  input  logic [LANES-1:0][PAIR_BITS-1:0]                           lane_pair,
  output logic [LANES-1:0][WORD_BITS-1:0]                           lane_weight,
  output logic [LANES-1:0][WORD_BITS-1:0]                           lane_act
);

  // HISTORY ENTRY PER PAIR
  logic [LANE_PAIRS-1:0][WORD_BITS-1:0] replay_weight;
  logic [LANE_PAIRS-1:0][WORD_BITS-1:0] replay_act;

  always_comb begin
    for (int p = 0; p < LANE_PAIRS; p++) begin
      replay_weight[p] = history_weight[pair_stage[p]][p] & {WORD_BITS{~pair_zero[p]}};
      replay_act[p] = history_act[pair_stage[p]] & {WORD_BITS{~pair_zero[p]}};
    end
  end

  // LANE SELECT
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_weight[l] = '0;
      lane_act[l] = buffer_data;
      for (int p = 0; p < LANE_PAIRS; p++) begin
        if (lane_pair[l] == PAIR_BITS'(p)) begin
          if (lane_history[l]) begin
            lane_weight[l] = replay_weight[p];
            lane_act[l] = replay_act[p];
          end else begin
            lane_weight[l] = bank_data[p];
          end
        end
      end
    end
  end

endmodule
