// Lane partition: three checked channels on seven lanes with their banks and activation buffer.
module lane_partition
  import mac_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            act_valid,
  input  logic [WORD_BITS-1:0]            act_data,
  output logic                            act_credit,
  input  logic                            wgt_valid,
  input  logic [1:0]                      wgt_bank,
  input  logic [BANK_ADDR_BITS-1:0]       wgt_addr,
  input  logic [WORD_BITS-1:0]            wgt_data,
  input  logic [7:0]                      cfg_veclen,
  input  logic                            cfg_map_valid,
  input  logic [MAP_BITS-1:0]             cfg_map_data,
  input  logic                            cfg_inj_valid,
  input  logic                            cfg_inj_slot,
  input  logic [2:0]                      cfg_inj_lane,
  input  logic [4:0]                      cfg_inj_bit,
  input  logic [1:0]                      cfg_inj_mode,
  input  logic [7:0]                      cfg_inj_word,
  output logic                            cfg_idle,
  output logic                            res_valid,
  output logic [PART_RESULT_BITS-1:0]     res_data,
  input  logic                            res_credit,
  output logic                            flt_valid,
  output logic [1:0]                      flt_pair,
  output logic [2:0]                      flt_lane,
  output logic [1:0]                      flt_class,
  output logic [15:0]                     flt_vector,
  input  logic                            flt_taken,
  output logic [LANE_PAIRS-1:0]           flt_drop,
  output logic [LANE_PAIRS-1:0]           flt_drop_uncorrectable,
  output logic [MAP_BITS-1:0]             map_live,
  output logic [LANES-1:0]                map_retired,
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_SCAN_CHAINS-1:0]     scan_in,  // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_SCAN_CHAINS-1:0]     scan_out
);

  assign scan_out = '0;

  // INPUT REGISTERS
  // The reset is registered here too, so its tree inside the partition gets a whole cycle.
  logic                            reset_n;
  logic                            act_valid_q;
  logic [WORD_BITS-1:0]            act_data_q;
  logic                            wgt_valid_q;
  logic [1:0]                      wgt_bank_q;
  logic [BANK_ADDR_BITS-1:0]       wgt_addr_q;
  logic [WORD_BITS-1:0]            wgt_data_q;
  logic [7:0]                      veclen;
  logic                            map_valid_q;
  logic [MAP_BITS-1:0]             map_data_q;
  logic                            inj_valid_q;
  logic                            inj_slot_q;
  logic [2:0]                      inj_lane_q;
  logic [4:0]                      inj_bit_q;
  logic [1:0]                      inj_mode_q;
  logic [7:0]                      inj_word_q;
  logic                            res_credit_q;
  logic                            flt_taken_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      act_valid_q <= 1'b0;
      wgt_valid_q <= 1'b0;
      map_valid_q <= 1'b0;
      inj_valid_q <= 1'b0;
      res_credit_q <= 1'b0;
      flt_taken_q <= 1'b0;
      veclen <= '0;
    end else begin
      act_valid_q <= act_valid;
      wgt_valid_q <= wgt_valid;
      map_valid_q <= cfg_map_valid;
      inj_valid_q <= cfg_inj_valid;
      res_credit_q <= res_credit;
      flt_taken_q <= flt_taken;
      veclen <= cfg_veclen;
    end
  end

  always_ff @(posedge clk) begin
    act_data_q <= act_data;
    wgt_bank_q <= wgt_bank;
    wgt_addr_q <= wgt_addr;
    wgt_data_q <= wgt_data;
    map_data_q <= cfg_map_data;
    inj_slot_q <= cfg_inj_slot;
    inj_lane_q <= cfg_inj_lane;
    inj_bit_q <= cfg_inj_bit;
    inj_mode_q <= cfg_inj_mode;
    inj_word_q <= cfg_inj_word;
  end

  // FETCH
  logic                            stall;
  logic                            fetch;
  logic                            last_word;
  logic [ACT_ADDR_BITS:0]          buffered;
  logic [ACT_ADDR_BITS-1:0]        write_pointer;
  logic [ACT_ADDR_BITS-1:0]        read_pointer;
  logic [7:0]                      word_index;
  logic [1:0]                      credits;
  logic [INJECTORS-1:0][7:0]       inject_word;

  // A returning credit is usable in the cycle it arrives, which keeps K = 8 at full rate.
  assign last_word = word_index == veclen;
  assign fetch = (buffered != '0) & ~stall & (~last_word | (credits != 2'd0) | res_credit_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffered <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      word_index <= '0;
      credits <= 2'(RESULT_CREDITS);
    end else begin
      buffered <= buffered + (ACT_ADDR_BITS + 1)'(act_valid_q) - (ACT_ADDR_BITS + 1)'(fetch);
      credits <= credits + 2'(res_credit_q) - 2'(fetch & last_word);
      if (act_valid_q) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        word_index <= last_word ? 8'd0 : word_index + 8'd1;
      end
    end
  end

  // step flags beside the memory outputs
  logic                            dispatch_valid;
  logic                            dispatch_first;
  logic                            dispatch_last;
  logic [INJECTORS-1:0]            dispatch_match;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid <= 1'b0;
    end else if (!stall) begin
      dispatch_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      dispatch_first <= word_index == 8'd0;
      dispatch_last <= last_word;
      for (int j = 0; j < INJECTORS; j++) begin
        dispatch_match[j] <= word_index == inject_word[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      act_credit <= 1'b0;
    end else begin
      act_credit <= fetch;
    end
  end

  // MEMORIES
  logic [WORD_BITS-1:0]                    buffer_data;
  logic [LANE_PAIRS-1:0][WORD_BITS-1:0]    bank_data;

  activation_buffer u_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (act_valid_q),
    .write_address (write_pointer),
    .write_data    (act_data_q),
    .read          (fetch),
    .read_address  (read_pointer),
    .read_data     (buffer_data)
  );

  for (genvar p = 0; p < LANE_PAIRS; p++) begin : g_bank
    weight_bank u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .read          (fetch),
      .read_address  (word_index),
      .write         (wgt_valid_q && wgt_bank_q == 2'(p)),
      .write_address (wgt_addr_q),
      .write_data    (wgt_data_q),
      .read_data     (bank_data[p])
    );
  end

  // LANES
  logic [LANES-1:0][31:0]                  lane_accumulator;
  logic [LANES-1:0]                        lane_advance;
  logic [LANES-1:0]                        lane_hold;
  logic [LANES-1:0]                        lane_valid;
  logic [LANES-1:0]                        lane_first;
  logic [LANES-1:0]                        lane_checkpoint;
  logic [LANES-1:0][PAIR_BITS-1:0]         lane_tag;
  logic [LANES-1:0]                        lane_replay;
  logic [LANES-1:0][WORD_BITS-1:0]         lane_weight;
  logic [LANES-1:0][WORD_BITS-1:0]         lane_act;
  logic [LANES-1:0]                        lane_load;
  logic [LANES-1:0][31:0]                  lane_load_value;
  logic [LANES-1:0][31:0]                  lane_step_flip;
  logic [LANES-1:0][31:0]                  lane_idle_flip;
  logic [LANES-1:0]                        lane_step;
  logic [LANES-1:0]                        lane_sum_valid;
  logic [LANES-1:0]                        lane_sum_replay;
  logic [LANE_PAIRS-1:0][31:0]             checkpoint;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .advance          (lane_advance[l]),
      .hold_accumulator (lane_hold[l]),
      .dispatch_valid      (lane_valid[l]),
      .dispatch_first      (lane_first[l]),
      .dispatch_checkpoint (lane_checkpoint[l]),
      .dispatch_tag        (lane_tag[l]),
      .dispatch_replay     (lane_replay[l]),
      .dispatch_weight     (lane_weight[l]),
      .dispatch_act        (lane_act[l]),
      .checkpoint       (checkpoint),
      .load             (lane_load[l]),
      .load_value       (lane_load_value[l]),
      .step_flip        (lane_step_flip[l]),
      .idle_flip        (lane_idle_flip[l]),
      .accumulator      (lane_accumulator[l]),
      .step             (lane_step[l]),
      .sum_valid        (lane_sum_valid[l]),
      .sum_replay       (lane_sum_replay[l])
    );
  end

  // CROSSBAR
  logic [LANES-1:0]                                                lane_history;
  logic [LANES-1:0][PAIR_BITS-1:0]                                 lane_pair;
  logic [LANE_PAIRS-1:0][1:0]                                      pair_stage;
  logic [LANE_PAIRS-1:0]                                           pair_zero;
  logic [HISTORY_DEPTH-1:0][WORD_BITS-1:0]                         history_act;
  logic [HISTORY_DEPTH-1:0][LANE_PAIRS-1:0][WORD_BITS-1:0]         history_weight;

  operand_crossbar u_crossbar (
    .bank_data      (bank_data),
    .buffer_data    (buffer_data),
    .history_act    (history_act),
    .history_weight (history_weight),
    .pair_stage     (pair_stage),
    .pair_zero      (pair_zero),
    .lane_history   (lane_history),
    .lane_pair      (lane_pair),
    .lane_weight    (lane_weight),
    .lane_act       (lane_act)
  );

  // CHECKERS
  logic [SLOTS-1:0][LANE_BITS-1:0]         map;
  logic [LANE_PAIRS-1:0]                   pair_mismatch;
  logic [LANE_PAIRS-1:0][31:0]             first_value;
  logic [LANE_PAIRS-1:0][31:0]             second_value;
  logic [LANES-1:0]                        retired;

  for (genvar p = 0; p < LANE_PAIRS; p++) begin : g_checker
    pair_checker u_checker (
      .lane_accumulator (lane_accumulator),
      .first_lane       (map[2 * p]),
      .second_lane      (map[2 * p + 1]),
      .first_value      (first_value[p]),
      .second_value     (second_value[p]),
      .mismatch         (pair_mismatch[p])
    );
  end

  // REPLAY CONTROL
  logic                            drained;
  logic                            idle;
  logic [LANE_PAIRS-1:0]           settled;
  logic                            history_step;
  logic                            history_last;
  logic [INJECTORS-1:0]            history_match;
  logic [LANE_PAIRS-1:0]           result_pending;
  logic [LANE_PAIRS-1:0]           result_full;
  logic [PAIR_BITS-1:0]            event_pair;

  assign drained = ~act_valid_q & (buffered == '0) & (word_index == 8'd0) & ~dispatch_valid
                 & ~(|result_pending) & ~(|result_full) & ~res_valid;

  replay_control u_replay (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .mismatch         (pair_mismatch),
    .first_value      (first_value),
    .second_value     (second_value),
    .lane_accumulator (lane_accumulator),
    .dispatch_valid      (dispatch_valid),
    .dispatch_first      (dispatch_first),
    .dispatch_last       (dispatch_last),
    .dispatch_match      (dispatch_match),
    .buffer_data      (buffer_data),
    .bank_data        (bank_data),
    .drained          (drained),
    .map_request_valid(map_valid_q),
    .map_request      (map_data_q),
    .event_taken      (flt_taken_q),
    .stall            (stall),
    .idle             (idle),
    .settled          (settled),
    .history_step     (history_step),
    .history_last     (history_last),
    .history_match    (history_match),
    .lane_advance     (lane_advance),
    .lane_hold        (lane_hold),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_checkpoint  (lane_checkpoint),
    .lane_tag         (lane_tag),
    .lane_replay      (lane_replay),
    .lane_load        (lane_load),
    .lane_load_value  (lane_load_value),
    .checkpoint       (checkpoint),
    .lane_history     (lane_history),
    .lane_pair        (lane_pair),
    .pair_stage       (pair_stage),
    .pair_zero        (pair_zero),
    .history_act      (history_act),
    .history_weight   (history_weight),
    .map              (map),
    .retired          (retired),
    .event_valid      (flt_valid),
    .event_pair       (event_pair),
    .event_lane       (flt_lane),
    .event_class      (flt_class),
    .event_vector     (flt_vector),
    .event_drop       (flt_drop),
    .event_drop_uncorrectable (flt_drop_uncorrectable)
  );

  assign flt_pair = 2'(event_pair);

  // The map fans out to every lane, so the ports get copies of their own.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_idle <= 1'b0;
      map_retired <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        map_live[LANE_BITS * s +: LANE_BITS] <= LANE_BITS'(s);
      end
    end else begin
      cfg_idle <= idle;
      map_live <= map;
      map_retired <= retired;
    end
  end

  // INJECTORS
  logic [INJECTORS-1:0][1:0]       inject_mode;
  logic [INJECTORS-1:0][2:0]       inject_lane;
  logic [INJECTORS-1:0][4:0]       inject_bit;
  logic [INJECTORS-1:0]            inject_armed;
  logic [INJECTORS-1:0]            inject_done;

  // A one-shot is armed while the lane's reduce stage holds a normal step at the chosen word.
  always_comb begin
    lane_step_flip = '0;
    lane_idle_flip = '0;
    for (int j = 0; j < INJECTORS; j++) begin
      inject_armed[j] = 1'b0;
      inject_done[j] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (inject_lane[j] == 3'(l)) begin
          if (inject_mode[j] == INJECT_ONCE) begin
            inject_armed[j] = lane_sum_valid[l] & ~lane_sum_replay[l] & history_match[j];
            inject_done[j] = inject_armed[j] & lane_step[l];
          end
          if (inject_mode[j] == INJECT_STUCK || inject_armed[j]) begin
            lane_step_flip[l] = lane_step_flip[l] ^ (32'd1 << inject_bit[j]);
          end
          if (inject_mode[j] == INJECT_IDLE) begin
            lane_idle_flip[l] = lane_idle_flip[l] ^ (32'd1 << inject_bit[j]);
          end
        end
      end
      if (inject_mode[j] == INJECT_IDLE) begin
        inject_done[j] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_mode <= '0;
    end else begin
      for (int j = 0; j < INJECTORS; j++) begin
        if (inj_valid_q && inj_slot_q == 1'(j)) begin
          inject_mode[j] <= inj_mode_q;
        end else if (inject_done[j]) begin
          inject_mode[j] <= INJECT_OFF;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < INJECTORS; j++) begin
      if (inj_valid_q && inj_slot_q == 1'(j)) begin
        inject_lane[j] <= inj_lane_q;
        inject_bit[j] <= inj_bit_q;
        inject_word[j] <= inj_word_q;
      end
    end
  end

  // RESULTS
  // Both pairs normally settle in the same cycle, and their results then go straight to the
  // output register. The result register only keeps a pair that settled ahead of the other.
  logic [LANE_PAIRS-1:0]           capture;
  logic [LANE_PAIRS-1:0][31:0]     result;
  logic                            send;

  assign capture = result_pending & settled;
  assign send = &(result_full | capture);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_pending <= '0;
      result_full <= '0;
    end else begin
      for (int p = 0; p < LANE_PAIRS; p++) begin
        result_pending[p] <= (result_pending[p] & ~capture[p]) | (history_step & history_last);
        result_full[p] <= (result_full[p] | capture[p]) & ~send;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANE_PAIRS; p++) begin
      if (capture[p] && !send) begin
        result[p] <= first_value[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANE_PAIRS; p++) begin
      if (send) begin
        res_data[32 * p +: 32] <= result_full[p] ? result[p] : first_value[p];
      end
    end
  end

  // ASSERTIONS
  for (genvar p = 0; p < LANE_PAIRS; p++) begin : g_assert
    mismatch_stalls: assert property (
      @(posedge clk) disable iff (!reset_n)
      pair_mismatch[p] |-> stall
    ) else $error("pair %0d mismatches without a stall", p);

    // Checked nine cycles after the mismatch rises, since the simulators take no delay ranges. No replay
    // waits for the event queue, so the bound holds in every case.
    replay_within_nine: assert property (
      @(posedge clk) disable iff (!reset_n)
      ($past(pair_mismatch[p], 9) && !$past(pair_mismatch[p], 10) && $past(reset_n, 10))
      |-> !(stall && $past(stall, 1) && $past(stall, 2) && $past(stall, 3) && $past(stall, 4)
            && $past(stall, 5) && $past(stall, 6) && $past(stall, 7) && $past(stall, 8))
    ) else $error("pair %0d held the lanes for more than 9 cycles after its mismatch", p);
  end

endmodule
