// Checkpoints, operand history, replay, vote, retirement, live map and fault events.
module replay_control
  import mac_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      rst_n,
  input  logic                                                      scan_en,

  // checkers
  input  logic [LANE_PAIRS-1:0]                                     mismatch,
  input  logic [LANE_PAIRS-1:0][31:0]                               first_value,
  input  logic [LANE_PAIRS-1:0][31:0]                               second_value,
  input  logic [LANES-1:0][31:0]                                    lane_accumulator,

  // step at the memory outputs
  input  logic                                                      dispatch_valid,
  input  logic                                                      dispatch_first,
  input  logic                                                      dispatch_last,
  input  logic [INJECTORS-1:0]                                      dispatch_match,
  input  logic [WORD_BITS-1:0]                                      buffer_data,
  input  logic [LANE_PAIRS-1:0][WORD_BITS-1:0]                      bank_data,

  // partition state
  input  logic                                                      drained,
  input  logic                                                      map_request_valid,
  input  logic [MAP_BITS-1:0]                                       map_request,
  input  logic                                                      event_taken,

  // pipeline control
  output logic                                                      stall,
  output logic                                                      idle,
  output logic [LANE_PAIRS-1:0]                                     settled,
  output logic                                                      history_step,
  output logic                                                      history_last,
  output logic [INJECTORS-1:0]                                      history_match,

  // lanes
  output logic [LANES-1:0]                                          lane_advance,
  output logic [LANES-1:0]                                          lane_hold,
  output logic [LANES-1:0]                                          lane_valid,
  output logic [LANES-1:0]                                          lane_first,
  output logic [LANES-1:0]                                          lane_checkpoint,
  output logic [LANES-1:0][PAIR_BITS-1:0]                           lane_tag,
  output logic [LANES-1:0]                                          lane_replay,
  output logic [LANES-1:0]                                          lane_load,
  output logic [LANES-1:0][31:0]                                    lane_load_value,
  output logic [LANE_PAIRS-1:0][31:0]                               checkpoint,

  // crossbar
  output logic [LANES-1:0]                                          lane_history,
  output logic [LANES-1:0][PAIR_BITS-1:0]                           lane_pair,
  output logic [LANE_PAIRS-1:0][1:0]                                pair_stage,
  output logic [LANE_PAIRS-1:0]                                     pair_zero,
  output logic [HISTORY_DEPTH-1:0][WORD_BITS-1:0]                   history_act,
  output logic [HISTORY_DEPTH-1:0][LANE_PAIRS-1:0][WORD_BITS-1:0]   history_weight,

  // map and events
  output logic [SLOTS-1:0][LANE_BITS-1:0]                           map,
  output logic [LANES-1:0]                                          retired,
  output logic                                                      event_valid,
  output logic [PAIR_BITS-1:0]                                      event_pair,
  output logic [LANE_BITS-1:0]                                      event_lane,
  output logic [1:0]                                                event_class,
  output logic [15:0]                                               event_vector,
  output logic [LANE_PAIRS-1:0]                                     event_drop,
  output logic [LANE_PAIRS-1:0]                                     event_drop_uncorrectable
);

  // LIVE MAP
  logic [LANE_BITS-1:0]                spare;
  logic [LANES-1:0]                    lane_mapped;
  logic [LANES-1:0]                    lane_second;
  logic [LANES-1:0][PAIR_BITS-1:0]     lane_slot_pair;
  logic                                spare_free;

  always_comb begin
    lane_mapped = '0;
    lane_second = '0;
    lane_slot_pair = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (map[s] == LANE_BITS'(l)) begin
          lane_mapped[l] = 1'b1;
          lane_second[l] = s[0];
          lane_slot_pair[l] = PAIR_BITS'(s / 2);
        end
      end
    end
  end

  logic [31:0] spare_value;
  logic        spare_retired;

  always_comb begin
    spare_value = '0;
    spare_retired = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (spare == LANE_BITS'(l)) begin
        spare_value = lane_accumulator[l];
        spare_retired = retired[l];
      end
    end
  end

  // OPERAND HISTORY
  logic [HISTORY_DEPTH-1:0]                   history_valid;
  logic [HISTORY_DEPTH-1:0]                   history_first;
  logic [HISTORY_DEPTH-1:0]                   history_last_flag;
  logic [HISTORY_DEPTH-1:0][INJECTORS-1:0]    history_match_flag;
  logic [HISTORY_DEPTH-1:0]                   history_gclk;
  logic [HISTORY_DEPTH-1:0]                   history_enable;
  logic [HISTORY_DEPTH-1:0]                   history_valid_in;

  // The history moves with the lanes of the pairs, one entry per lane register.
  always_comb begin
    history_valid_in[STAGE_I] = dispatch_valid;
    history_valid_in[STAGE_M] = history_valid[STAGE_I];
    history_valid_in[STAGE_R] = history_valid[STAGE_M];
    history_valid_in[STAGE_A] = history_valid[STAGE_R];
  end

  for (genvar s = 0; s < HISTORY_DEPTH; s++) begin : g_history
    logic [WORD_BITS-1:0]                   act;
    logic [LANE_PAIRS-1:0][WORD_BITS-1:0]   weight;
    logic                                   first;
    logic                                   last;
    logic [INJECTORS-1:0]                   match;

    assign history_enable[s] = ~stall & history_valid_in[s];

    clock_gate u_gate (
      .clk     (clk),
      .enable  (history_enable[s]),
      .scan_en (scan_en),
      .gclk    (history_gclk[s])
    );

    if (s == STAGE_I) begin : g_from_memory
      always_ff @(posedge history_gclk[s]) begin
        act <= buffer_data;
        weight <= bank_data;
        first <= dispatch_first;
        last <= dispatch_last;
        match <= dispatch_match;
      end
    end else begin : g_from_history
      always_ff @(posedge history_gclk[s]) begin
        act <= history_act[s + 1];
        weight <= history_weight[s + 1];
        first <= history_first[s + 1];
        last <= history_last_flag[s + 1];
        match <= history_match_flag[s + 1];
      end
    end

    assign history_act[s] = act;
    assign history_weight[s] = weight;
    assign history_first[s] = first;
    assign history_last_flag[s] = last;
    assign history_match_flag[s] = match;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history_valid[s] <= 1'b0;
      end else if (!stall) begin
        history_valid[s] <= history_valid_in[s];
      end
    end
  end

  assign history_step = ~stall & history_valid[STAGE_R];
  assign history_last = history_last_flag[STAGE_R];
  assign history_match = history_match_flag[STAGE_R];

  // PAIR STATE
  logic [LANE_PAIRS-1:0][3:0]   replay_stage;     // one bit per spare stage holding the pair's replay
  logic [LANE_PAIRS-1:0][2:0]   rerun_count;      // re-execution cycle, 0 when none
  logic [LANE_PAIRS-1:0]        fresh;
  logic [LANE_PAIRS-1:0]        busy;

  // retirement, at most one at a time
  logic                         retire_pending;
  logic [1:0]                   retire_count;
  logic [PAIR_BITS-1:0]         retire_pair;
  logic                         retire_second;
  logic [LANE_BITS-1:0]         retire_old;
  logic [LANE_BITS-1:0]         retire_new;
  logic                         spare_clear;
  logic                         retire_active;
  logic                         retire_start;

  always_comb begin
    for (int p = 0; p < LANE_PAIRS; p++) begin
      busy[p] = (|replay_stage[p]) | (rerun_count[p] != 3'd0) | (retire_pending & (retire_pair == PAIR_BITS'(p)));
    end
  end

  assign stall = (|mismatch) | (|busy);
  assign settled = ~mismatch & ~busy;
  assign spare_free = ~spare_retired & ~retire_pending;

  // The spare takes over a slot only once no other replay is in its operand, multiply or reduce stage.
  always_comb begin
    spare_clear = 1'b1;
    for (int p = 0; p < LANE_PAIRS; p++) begin
      if (|replay_stage[p][2:0]) begin
        spare_clear = 1'b0;
      end
    end
  end

  assign retire_active = retire_pending & ((retire_count != 2'd0) | spare_clear);
  assign retire_start = retire_pending & (retire_count == 2'd0) & spare_clear;

  // START OF A REPLAY OR RE-EXECUTION
  logic                         vote_now;
  logic [LANE_PAIRS-1:0]        replay_ready;
  logic [LANE_PAIRS-1:0]        replay_dispatch;
  logic [PAIR_BITS-1:0]         replay_pair;
  logic [LANE_PAIRS-1:0]        rerun_start;

  always_comb begin
    vote_now = 1'b0;
    for (int p = 0; p < LANE_PAIRS; p++) begin
      vote_now = vote_now | replay_stage[p][3];
    end
  end

  // A vote can decide a retirement, so no replay enters the spare in a vote cycle. No replay waits for
  // the event queue.
  always_comb begin
    replay_dispatch = '0;
    replay_pair = '0;
    for (int p = LANE_PAIRS - 1; p >= 0; p--) begin
      replay_ready[p] = mismatch[p] & ~busy[p] & spare_free & ~vote_now;
      rerun_start[p] = mismatch[p] & ~busy[p] & ~spare_free;
      if (replay_ready[p]) begin
        replay_dispatch = '0;
        replay_dispatch[p] = 1'b1;
        replay_pair = PAIR_BITS'(p);
      end
    end
  end

  // VOTE
  logic [LANE_PAIRS-1:0]        vote;
  logic [LANE_PAIRS-1:0]        spare_first;
  logic [LANE_PAIRS-1:0]        spare_second;
  logic [LANE_PAIRS-1:0]        outvote_first;
  logic [LANE_PAIRS-1:0]        outvote_second;
  logic [LANE_PAIRS-1:0]        no_majority;
  logic [LANE_PAIRS-1:0][LANE_BITS-1:0] outvoted_lane;
  logic [LANE_PAIRS-1:0]        outvoted_before;
  logic [LANE_PAIRS-1:0]        retire_decide;
  logic [LANE_PAIRS-1:0]        rerun_check;
  logic [LANES-1:0][1:0]        outvotes;

  always_comb begin
    for (int p = 0; p < LANE_PAIRS; p++) begin
      vote[p] = replay_stage[p][3];
      spare_first[p] = spare_value == first_value[p];
      spare_second[p] = spare_value == second_value[p];
      outvote_first[p] = vote[p] & spare_second[p] & ~spare_first[p];
      outvote_second[p] = vote[p] & spare_first[p] & ~spare_second[p];
      no_majority[p] = vote[p] & ~spare_first[p] & ~spare_second[p];
      outvoted_lane[p] = outvote_first[p] ? map[2 * p] : map[2 * p + 1];
      outvoted_before[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (outvoted_lane[p] == LANE_BITS'(l)) begin
          outvoted_before[p] = outvotes[l] != 2'd0;
        end
      end
      retire_decide[p] = (outvote_first[p] | outvote_second[p]) & outvoted_before[p] & spare_free;
      rerun_check[p] = rerun_count[p] == 3'd5;
    end
  end

  // EVENTS OF THIS CYCLE
  logic [LANE_PAIRS-1:0]                  push;
  logic [LANE_PAIRS-1:0][LANE_BITS-1:0]   push_lane;
  logic [LANE_PAIRS-1:0][1:0]             push_class;
  logic [LANE_PAIRS-1:0][15:0]            push_vector;
  logic [15:0]                            vector_count;

  always_comb begin
    for (int p = 0; p < LANE_PAIRS; p++) begin
      push[p] = vote[p] | rerun_check[p];
      push_lane[p] = LANE_NONE;
      push_class[p] = CLASS_TRANSIENT;
      if (outvote_first[p] | outvote_second[p]) begin
        push_lane[p] = outvoted_lane[p];
        if (outvoted_before[p]) begin
          push_class[p] = CLASS_PERMANENT;
        end
      end
      if (no_majority[p] | (rerun_check[p] & mismatch[p])) begin
        push_class[p] = CLASS_UNCORRECTABLE;
      end
      push_vector[p] = vector_count - 16'(fresh[p] & history_last_flag[STAGE_A]);
    end
  end

  // PAIR REGISTERS
  logic map_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_stage <= '0;
      rerun_count <= '0;
    end else begin
      for (int p = 0; p < LANE_PAIRS; p++) begin
        replay_stage[p] <= {replay_stage[p][2:0], replay_dispatch[p]};
        if (rerun_start[p]) begin
          rerun_count[p] <= 3'd1;
        end else if (rerun_check[p]) begin
          rerun_count[p] <= 3'd0;
        end else if (rerun_count[p] != 3'd0) begin
          rerun_count[p] <= rerun_count[p] + 3'd1;
        end
      end
    end
  end

  // CHECKPOINTS
  always_ff @(posedge clk) begin
    if (!rst_n || map_apply) begin
      checkpoint <= '0;
      fresh <= '0;
    end else begin
      for (int p = 0; p < LANE_PAIRS; p++) begin
        if (settled[p]) begin
          checkpoint[p] <= first_value[p];
          fresh[p] <= history_step;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_count <= '0;
    end else if (history_step & history_last) begin
      vector_count <= vector_count + 16'd1;
    end
  end

  // RETIREMENT
  logic [LANE_PAIRS-1:0] outvote_any;

  assign outvote_any = outvote_first | outvote_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_pending <= 1'b0;
      retire_count <= '0;
      retire_pair <= '0;
      retire_second <= 1'b0;
      retire_old <= '0;
      retire_new <= '0;
    end else if (|retire_decide) begin
      retire_pending <= 1'b1;
      retire_count <= '0;
      for (int p = 0; p < LANE_PAIRS; p++) begin
        if (retire_decide[p]) begin
          retire_pair <= PAIR_BITS'(p);
          retire_second <= outvote_second[p];
          retire_old <= outvoted_lane[p];
        end
      end
      retire_new <= spare;
    end else if (retire_active) begin
      if (retire_count == 2'd2) begin
        retire_pending <= 1'b0;
        retire_count <= '0;
      end else begin
        retire_count <= retire_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outvotes <= '0;
    end else begin
      for (int p = 0; p < LANE_PAIRS; p++) begin
        if (outvote_any[p]) begin
          for (int l = 0; l < LANES; l++) begin
            if (outvoted_lane[p] == LANE_BITS'(l) && outvotes[l] != 2'd2) begin
              outvotes[l] <= outvotes[l] + 2'd1;
            end
          end
        end
      end
    end
  end

  // MAP REQUESTS
  logic                                request_pending;
  logic [SLOTS-1:0][LANE_BITS-1:0]     request;
  logic                                request_good;
  logic [LANE_BITS-1:0]                request_spare;
  logic [LANES-1:0]                    request_used;

  always_comb begin
    request_good = 1'b1;
    request_used = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (request[s] >= LANE_BITS'(LANES)) begin
        request_good = 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        if (request[s] == LANE_BITS'(l)) begin
          if (request_used[l] || retired[l]) begin
            request_good = 1'b0;
          end
          request_used[l] = 1'b1;
        end
      end
    end
    request_spare = '0;
    for (int l = 0; l < LANES; l++) begin
      if (!request_used[l]) begin
        request_spare = LANE_BITS'(l);
      end
    end
  end

  assign idle = drained & ~(|mismatch) & ~(|busy) & ~(|history_valid[HISTORY_DEPTH-1:STAGE_R]);
  assign map_apply = request_pending & idle & request_good;

  // A retirement drops a waiting request, also one that arrives in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (|retire_decide) begin
      request_pending <= 1'b0;
    end else if (map_request_valid) begin
      request_pending <= 1'b1;
    end else if (idle) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (map_request_valid) begin
      request <= map_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        map[s] <= LANE_BITS'(s);
      end
      spare <= LANE_BITS'(LANES - 1);
      retired <= '0;
    end else if (retire_start) begin
      map[2 * retire_pair + retire_second] <= retire_new;
      spare <= retire_old;
      for (int l = 0; l < LANES; l++) begin
        if (retire_old == LANE_BITS'(l)) begin
          retired[l] <= 1'b1;
        end
      end
    end else if (map_apply) begin
      map <= request;
      spare <= request_spare;
    end
  end

  // LANE CONTROL
  logic [1:0] retire_stage;
  logic [31:0] partner_value;

  assign retire_stage = STAGE_R + retire_count;

  always_comb begin
    partner_value = '0;
    for (int p = 0; p < LANE_PAIRS; p++) begin
      if (retire_pair == PAIR_BITS'(p)) begin
        partner_value = retire_second ? first_value[p] : second_value[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < LANE_PAIRS; p++) begin
      pair_stage[p] = STAGE_A;
      if (rerun_count[p] != 3'd0 && rerun_count[p] != 3'd5) begin
        pair_stage[p] = 2'(rerun_count[p] - 3'd1);
      end else if (retire_active && retire_pair == PAIR_BITS'(p)) begin
        pair_stage[p] = retire_stage;
      end
      pair_zero[p] = (pair_stage[p] == STAGE_A) & ~fresh[p];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_advance[l] = ~stall;
      lane_hold[l] = 1'b0;
      lane_history[l] = 1'b0;
      lane_pair[l] = lane_slot_pair[l];
      lane_valid[l] = dispatch_valid;
      lane_first[l] = dispatch_first;
      lane_checkpoint[l] = 1'b0;
      lane_tag[l] = lane_slot_pair[l];
      lane_replay[l] = 1'b0;

      if (retire_active && retire_new == LANE_BITS'(l)) begin
        // refill with the retired lane's steps, accumulator held
        lane_advance[l] = 1'b1;
        lane_hold[l] = 1'b1;
        lane_history[l] = 1'b1;
        lane_pair[l] = retire_pair;
        lane_valid[l] = history_valid[retire_stage];
        lane_first[l] = history_first[retire_stage];
        lane_tag[l] = retire_pair;
      end else if (!lane_mapped[l]) begin
        // spare, replays only
        lane_advance[l] = 1'b1;
        lane_history[l] = 1'b1;
        lane_pair[l] = replay_pair;
        lane_valid[l] = |replay_dispatch;
        lane_first[l] = '0;
        for (int p = 0; p < LANE_PAIRS; p++) begin
          if (replay_pair == PAIR_BITS'(p)) begin
            lane_first[l] = fresh[p] & history_first[STAGE_A];
          end
        end
        lane_checkpoint[l] = 1'b1;
        lane_tag[l] = replay_pair;
        lane_replay[l] = 1'b1;
      end else begin
        for (int p = 0; p < LANE_PAIRS; p++) begin
          if (lane_slot_pair[l] == PAIR_BITS'(p) && rerun_count[p] != 3'd0 && rerun_count[p] != 3'd5) begin
            // re-execution from the history, accumulator held until entry A arrives
            lane_advance[l] = 1'b1;
            lane_hold[l] = rerun_count[p] != 3'd4;
            lane_history[l] = 1'b1;
            lane_valid[l] = history_valid[pair_stage[p]] & (pair_stage[p] != STAGE_A || fresh[p]);
            lane_first[l] = history_first[pair_stage[p]];
            lane_replay[l] = pair_stage[p] == STAGE_A;
          end
        end
      end
    end
  end

  // ACCUMULATOR LOADS
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_load[l] = 1'b0;
      lane_load_value[l] = '0;
      if (map_apply) begin
        lane_load[l] = 1'b1;
      end else if (retire_start && retire_new == LANE_BITS'(l)) begin
        lane_load[l] = 1'b1;
        lane_load_value[l] = partner_value;
      end else if (lane_mapped[l]) begin
        for (int p = 0; p < LANE_PAIRS; p++) begin
          if (lane_slot_pair[l] == PAIR_BITS'(p)) begin
            if (rerun_start[p]) begin
              lane_load[l] = 1'b1;
              lane_load_value[l] = checkpoint[p];
            end else if (no_majority[p] || (lane_second[l] ? outvote_second[p] : outvote_first[p])) begin
              lane_load[l] = 1'b1;
              lane_load_value[l] = spare_value;
            end else if (rerun_check[p] && mismatch[p] && lane_second[l]) begin
              lane_load[l] = 1'b1;
              lane_load_value[l] = first_value[p];
            end
          end
        end
      end
    end
  end

  // EVENT QUEUE
  // The events of this partition in the order in which they occurred, EVENT_DEPTH of them at most. Pairs
  // that log in one cycle enter in pair order. An event that finds the queue full is dropped and reported,
  // so that the top counts it, and no replay ever waits for the queue.
  logic [EVENT_DEPTH-1:0]                  entry_valid;
  logic [EVENT_DEPTH-1:0][PAIR_BITS-1:0]   entry_pair;
  logic [EVENT_DEPTH-1:0][LANE_BITS-1:0]   entry_lane;
  logic [EVENT_DEPTH-1:0][1:0]             entry_class;
  logic [EVENT_DEPTH-1:0][15:0]            entry_vector;
  logic [EVENT_DEPTH-1:0]                  next_valid;
  logic [EVENT_DEPTH-1:0][PAIR_BITS-1:0]   next_pair;
  logic [EVENT_DEPTH-1:0][LANE_BITS-1:0]   next_lane;
  logic [EVENT_DEPTH-1:0][1:0]             next_class;
  logic [EVENT_DEPTH-1:0][15:0]            next_vector;
  logic [LANE_PAIRS-1:0]                   drop;
  int                                      fill;

  always_comb begin
    next_valid = entry_valid;
    next_pair = entry_pair;
    next_lane = entry_lane;
    next_class = entry_class;
    next_vector = entry_vector;
    if (event_taken && entry_valid[0]) begin
      for (int e = 0; e < EVENT_DEPTH - 1; e++) begin
        next_valid[e] = entry_valid[e + 1];
        next_pair[e] = entry_pair[e + 1];
        next_lane[e] = entry_lane[e + 1];
        next_class[e] = entry_class[e + 1];
        next_vector[e] = entry_vector[e + 1];
      end
      next_valid[EVENT_DEPTH - 1] = 1'b0;
    end
    fill = 0;
    for (int e = 0; e < EVENT_DEPTH; e++) begin
      if (next_valid[e]) begin
        fill = e + 1;
      end
    end
    drop = '0;
    for (int p = 0; p < LANE_PAIRS; p++) begin
      if (push[p]) begin
        if (fill < EVENT_DEPTH) begin
          next_valid[fill] = 1'b1;
          next_pair[fill] = PAIR_BITS'(p);
          next_lane[fill] = push_lane[p];
          next_class[fill] = push_class[p];
          next_vector[fill] = push_vector[p];
          fill = fill + 1;
        end else begin
          drop[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      event_drop <= '0;
      event_drop_uncorrectable <= '0;
    end else begin
      entry_valid <= next_valid;
      event_drop <= drop;
      for (int p = 0; p < LANE_PAIRS; p++) begin
        event_drop_uncorrectable[p] <= drop[p] & (push_class[p] == CLASS_UNCORRECTABLE);
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_pair <= next_pair;
    entry_lane <= next_lane;
    entry_class <= next_class;
    entry_vector <= next_vector;
  end

  assign event_valid = entry_valid[0];
  assign event_pair = entry_pair[0];
  assign event_lane = entry_lane[0];
  assign event_class = entry_class[0];
  assign event_vector = entry_vector[0];

endmodule
