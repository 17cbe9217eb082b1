// Registers, fault log, interrupt and the sequencing of changes that need a drained array.
module register_file
  import mac_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // ACCESS
  input  logic                                 access_valid,
  input  logic                                 access_write,
  input  logic [11:0]                          access_addr,
  input  logic [31:0]                          access_wdata,
  output logic [31:0]                          read_data,

  // STREAM
  output logic                                 close_request,
  input  logic                                 stream_closed,
  input  logic                                 loader_empty,
  input  logic                                 credits_full,
  output logic [7:0]                           vector_last,

  // WEIGHT LOAD
  output logic                                 load_begin,
  output logic [BANK_ADDR_BITS-1:0]            load_start,
  output logic [BANK_ADDR_BITS-1:0]            load_last,
  input  logic                                 load_done,

  // PARTITION STATUS
  input  logic [PARTITIONS-1:0]                part_idle,
  input  logic [PARTITIONS-1:0]                flt_valid,
  input  logic [PARTITIONS-1:0][1:0]           flt_pair,
  input  logic [PARTITIONS-1:0][LANE_BITS-1:0] flt_lane,
  input  logic [PARTITIONS-1:0][1:0]           flt_class,
  input  logic [PARTITIONS-1:0][15:0]          flt_vector,
  input  logic [PARTITIONS-1:0][MAP_BITS-1:0]  map_live,
  input  logic [PARTITIONS-1:0][LANES-1:0]     map_retired,
  input  logic [LANE_PAIRS-1:0][PARTITIONS-1:0] flt_drop,
  input  logic [LANE_PAIRS-1:0][PARTITIONS-1:0] flt_drop_uncorrectable,

  // PARTITION CONTROL
  output logic [PARTITIONS-1:0]                flt_taken,
  output logic [PARTITIONS-1:0]                cfg_map_valid,
  output logic [MAP_BITS-1:0]                  cfg_map_data,
  output logic [PARTITIONS-1:0]                cfg_inj_valid,
  output logic                                 cfg_inj_slot,
  output logic [LANE_BITS-1:0]                 cfg_inj_lane,
  output logic [4:0]                           cfg_inj_bit,
  output logic [1:0]                           cfg_inj_mode,
  output logic [7:0]                           cfg_inj_word,

  output logic                                 fault_irq
);

  localparam int PART_BITS = $clog2(PARTITIONS);
  localparam int LOG_BITS = $clog2(FAULT_LOG_DEPTH);
  localparam int ENTRY_BITS = PART_BITS + 2 + LANE_BITS + 2 + 16;
  localparam int INJECT_BITS = 21;

  // Partition status comes back through the spine and the status stage below
  // with a round trip of about seven cycles, so the array must look drained
  // for longer than that.
  localparam logic [3:0] DRAIN_CYCLES = 4'd9;

  // A partition's next event reaches the status stage five cycles after the
  // take leaves this register. It is held off for seven so that one event is
  // never taken twice.
  localparam logic [2:0] TAKE_GUARD = 3'd7;

  typedef enum logic [1:0] {
    OPEN,
    DRAIN,
    SEND,
    LOAD
  } phase_t;

  function automatic logic drop_any(input logic [LANE_PAIRS-1:0][PARTITIONS-1:0] drops, input logic [PART_BITS-1:0] partition);
    logic any;
    any = 1'b0;
    for (int q = 0; q < LANE_PAIRS; q++) begin
      any = any | drops[q][partition];
    end
    return any;
  endfunction

  // STATUS STAGE
  // The partitions' status is copied here from the return stages along the
  // spine, so that the event pick, the drain detect and the read multiplexer
  // work on local registers.
  logic [PARTITIONS-1:0]                  idle_q;
  logic [PARTITIONS-1:0]                  flt_valid_q;
  logic [PARTITIONS-1:0][1:0]             flt_pair_q;
  logic [PARTITIONS-1:0][LANE_BITS-1:0]   flt_lane_q;
  logic [PARTITIONS-1:0][1:0]             flt_class_q;
  logic [PARTITIONS-1:0][15:0]            flt_vector_q;
  logic [PARTITIONS-1:0][MAP_BITS-1:0]    map_live_q;
  logic [PARTITIONS-1:0][LANES-1:0]       map_retired_q;
  logic [LANE_PAIRS-1:0][PARTITIONS-1:0]  drop_q;
  logic [LANE_PAIRS-1:0][PARTITIONS-1:0]  drop_uncorrectable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      flt_valid_q <= '0;
      drop_q <= '0;
      drop_uncorrectable_q <= '0;
    end else begin
      idle_q <= part_idle;
      flt_valid_q <= flt_valid;
      drop_q <= flt_drop;
      drop_uncorrectable_q <= flt_drop_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    flt_pair_q <= flt_pair;
    flt_lane_q <= flt_lane;
    flt_class_q <= flt_class;
    flt_vector_q <= flt_vector;
    map_live_q <= map_live;
    map_retired_q <= map_retired;
  end

  // ACCESS DECODE
  logic                    write_strobe;
  logic                    read_strobe;
  logic                    map_hit;
  logic [PART_BITS-1:0]    map_index;

  assign write_strobe = access_valid & access_write;
  assign read_strobe = access_valid & ~access_write;
  assign map_hit = access_addr[11:PART_BITS] == REG_LANE_MAP[11:PART_BITS];
  assign map_index = access_addr[PART_BITS-1:0];

  // REGISTERS
  logic [7:0]              ctrl_value;
  logic                    ctrl_pending;
  logic [2:0]              irq_enable;
  logic                    irq_any;
  logic                    irq_lost;
  logic [CHANNELS-1:0]     uncorrectable;
  logic [PARTITIONS-1:0]   sticky;
  logic [15:0]             lost_count;
  logic                    load_busy;
  logic [INJECT_BITS-1:0]  inject_value [2];
  logic [1:0]              inject_pending;
  // Order of the latest writes: ctrl_first[n] is set when CTRL's latest write came before INJECTn's,
  // and inject0_first when INJECT0's came before INJECT1's.
  logic [1:0]              ctrl_first;
  logic                    inject0_first;

  // SEQUENCER
  phase_t                  phase;
  logic [3:0]              quiet;
  logic                    drained;
  logic                    change_pending;
  logic                    send_ctrl;
  logic [1:0]              send_inject;

  // FAULT EVENTS
  logic [2:0]              guard [PARTITIONS];
  logic [PARTITIONS-1:0]   candidate;
  logic                    pick_any;
  logic [PART_BITS-1:0]    pick_index;
  logic                    pick_valid;
  logic [PART_BITS-1:0]    pick_held;
  logic                    event_valid;
  logic [ENTRY_BITS-1:0]   event_entry;
  logic [PART_BITS-1:0]    event_partition;
  logic [1:0]              event_pair;
  logic [1:0]              event_class;

  // FAULT LOG
  logic [ENTRY_BITS-1:0]   log_entry [FAULT_LOG_DEPTH];
  logic [LOG_BITS-1:0]     log_head;
  logic [LOG_BITS-1:0]     log_tail;
  logic [LOG_BITS:0]       log_count;
  logic                    log_pop;
  logic                    log_push;
  logic                    event_lost;
  logic [31:0]             log_word;

  logic [31:0]             read_value;
  logic [4:0]              drop_total;
  logic [4:0]              drop_count;
  logic [16:0]             lost_sum;

  // CTRL AND INJECT
  // Writes are held as pending changes and reach the partitions only while
  // the stream is closed. A second write before the send replaces the first
  // and takes its place in the order of writes, in which the changes are sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_first <= 2'b11;
      inject0_first <= 1'b1;
    end else if (write_strobe && access_addr == REG_CTRL) begin
      ctrl_first <= 2'b00;
    end else if (write_strobe && access_addr == REG_INJECT0) begin
      ctrl_first[0] <= 1'b1;
      inject0_first <= 1'b0;
    end else if (write_strobe && access_addr == REG_INJECT1) begin
      ctrl_first[1] <= 1'b1;
      inject0_first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_value <= 8'd0;
      ctrl_pending <= 1'b0;
      inject_value[0] <= '0;
      inject_value[1] <= '0;
      inject_pending <= 2'b00;
    end else begin
      if (write_strobe && access_addr == REG_CTRL) begin
        ctrl_value <= access_wdata[7:0];
        ctrl_pending <= 1'b1;
      end else if (send_ctrl) begin
        ctrl_pending <= 1'b0;
      end
      if (write_strobe && access_addr == REG_INJECT0) begin
        inject_value[0] <= access_wdata[INJECT_BITS-1:0];
        inject_pending[0] <= 1'b1;
      end else if (send_inject[0]) begin
        inject_pending[0] <= 1'b0;
      end
      if (write_strobe && access_addr == REG_INJECT1) begin
        inject_value[1] <= access_wdata[INJECT_BITS-1:0];
        inject_pending[1] <= 1'b1;
      end else if (send_inject[1]) begin
        inject_pending[1] <= 1'b0;
      end
    end
  end

  assign change_pending = ctrl_pending | (|inject_pending);

  // WEIGHT LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start <= '0;
      load_last <= '0;
      load_busy <= 1'b0;
    end else begin
      if (write_strobe && access_addr == REG_WEIGHT_LOAD && !load_busy) begin
        load_start <= access_wdata[7:0];
        load_last <= access_wdata[15:8];
        load_busy <= 1'b1;
      end else if (load_done) begin
        load_busy <= 1'b0;
      end
    end
  end

  // DRAIN DETECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 4'd0;
    end else if (phase != DRAIN || !(stream_closed && credits_full && (&idle_q))) begin
      quiet <= 4'd0;
    end else if (quiet != DRAIN_CYCLES) begin
      quiet <= quiet + 4'd1;
    end
  end

  assign drained = quiet == DRAIN_CYCLES;

  // SEQUENCER
  // One change a cycle, the earliest written first.
  assign send_ctrl = (phase == SEND) & ctrl_pending & (~inject_pending[0] | ctrl_first[0])
                     & (~inject_pending[1] | ctrl_first[1]);
  assign send_inject[0] = (phase == SEND) & inject_pending[0] & (~ctrl_pending | ~ctrl_first[0])
                          & (~inject_pending[1] | inject0_first);
  assign send_inject[1] = (phase == SEND) & inject_pending[1] & (~ctrl_pending | ~ctrl_first[1])
                          & (~inject_pending[0] | ~inject0_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= OPEN;
      load_begin <= 1'b0;
    end else begin
      load_begin <= 1'b0;
      case (phase)
        OPEN: begin
          if (change_pending || load_busy) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            if (change_pending) begin
              phase <= SEND;
            end else if (load_busy) begin
              load_begin <= 1'b1;
              phase <= LOAD;
            end else begin
              phase <= OPEN;
            end
          end
        end
        SEND: begin
          if (!change_pending) begin
            phase <= DRAIN;
          end
        end
        default: begin
          if (load_done) begin
            phase <= DRAIN;
          end
        end
      endcase
    end
  end

  assign close_request = phase != OPEN;

  // CONFIGURATION TO PARTITIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_last <= 8'd0;
      cfg_inj_valid <= '0;
      cfg_map_valid <= '0;
    end else begin
      if (send_ctrl) begin
        vector_last <= ctrl_value;
      end
      cfg_inj_valid <= '0;
      for (int n = 0; n < 2; n++) begin
        if (send_inject[n]) begin
          cfg_inj_valid <= PARTITIONS'(1) << inject_value[n][PART_BITS-1:0];
        end
      end
      cfg_map_valid <= '0;
      if (write_strobe && map_hit) begin
        cfg_map_valid <= PARTITIONS'(1) << map_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (send_inject[n]) begin
        cfg_inj_slot <= 1'(n);
        cfg_inj_lane <= inject_value[n][5:3];
        cfg_inj_bit <= inject_value[n][10:6];
        cfg_inj_mode <= inject_value[n][12:11];
        cfg_inj_word <= inject_value[n][20:13];
      end
    end
    if (write_strobe && map_hit) begin
      cfg_map_data <= access_wdata[MAP_BITS-1:0];
    end
  end

  // EVENT PICK
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      candidate[p] = flt_valid_q[p] & (guard[p] == 3'd0);
    end
  end

  always_comb begin
    pick_any = 1'b0;
    pick_index = '0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (candidate[p]) begin
        pick_any = 1'b1;
        pick_index = PART_BITS'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        guard[p] <= 3'd0;
      end else if (pick_any && pick_index == PART_BITS'(p)) begin
        guard[p] <= TAKE_GUARD;
      end else if (guard[p] != 3'd0) begin
        guard[p] <= guard[p] - 3'd1;
      end
    end
  end

  // The event's fields are read in the cycle after the pick. The partition
  // keeps them until the take reaches it, several cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      event_valid <= 1'b0;
      flt_taken <= '0;
    end else begin
      pick_valid <= pick_any;
      event_valid <= pick_valid;
      flt_taken <= pick_any ? (PARTITIONS'(1) << pick_index) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      pick_held <= pick_index;
    end
    if (pick_valid) begin
      event_entry <= {pick_held, flt_pair_q[pick_held], flt_lane_q[pick_held], flt_class_q[pick_held], flt_vector_q[pick_held]};
    end
  end

  assign event_partition = event_entry[ENTRY_BITS-1 -: PART_BITS];
  assign event_pair = event_entry[ENTRY_BITS-PART_BITS-1 -: 2];
  assign event_class = event_entry[17:16];

  // FAULT LOG
  // A read and an event in one cycle free and fill a place together, so an
  // event is lost only when the log stays full.
  assign log_pop = read_strobe && access_addr == REG_FAULT_LOG && log_count != '0;
  assign log_push = event_valid & ((log_count != (LOG_BITS+1)'(FAULT_LOG_DEPTH)) | log_pop);
  assign event_lost = event_valid & ~log_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_head <= '0;
      log_tail <= '0;
      log_count <= '0;
    end else begin
      if (log_pop) begin
        log_head <= log_head + LOG_BITS'(1);
      end
      if (log_push) begin
        log_tail <= log_tail + LOG_BITS'(1);
      end
      log_count <= log_count + (LOG_BITS+1)'(log_push) - (LOG_BITS+1)'(log_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (log_push) begin
      log_entry[log_tail] <= event_entry;
    end
  end

  always_comb begin
    log_word = 32'd0;
    if (log_count != '0) begin
      log_word[31] = 1'b1;
      log_word[30:28] = 3'(log_entry[log_head][ENTRY_BITS-1 -: PART_BITS]);
      log_word[27:21] = log_entry[log_head][ENTRY_BITS-PART_BITS-1 -: 7];
      log_word[15:0] = log_entry[log_head][15:0];
    end
  end

  // EVENTS DROPPED IN THE PARTITIONS
  // An event that found its partition's queue full counts as lost, and still
  // sets its sticky bits. The drops are counted a cycle ahead of the sum.
  always_comb begin
    drop_total = '0;
    for (int q = 0; q < LANE_PAIRS; q++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        drop_total = drop_total + 5'(drop_q[q][p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_total;
    end
  end

  assign lost_sum = 17'(drop_count) + 17'(event_lost);

  // STICKY BITS AND INTERRUPT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 3'b001;
      irq_any <= 1'b0;
      irq_lost <= 1'b0;
      uncorrectable <= '0;
      sticky <= '0;
      lost_count <= 16'd0;
      fault_irq <= 1'b0;
    end else begin
      if (write_strobe && access_addr == REG_IRQ_ENABLE) begin
        irq_enable <= access_wdata[2:0];
      end

      if (event_valid || (|drop_q)) begin
        irq_any <= 1'b1;
      end else if (write_strobe && access_addr == REG_IRQ_STATUS && access_wdata[1]) begin
        irq_any <= 1'b0;
      end

      if (lost_sum != '0) begin
        irq_lost <= 1'b1;
      end else if (write_strobe && access_addr == REG_IRQ_STATUS && access_wdata[2]) begin
        irq_lost <= 1'b0;
      end

      for (int c = 0; c < CHANNELS; c++) begin
        if ((event_valid && event_class == CLASS_UNCORRECTABLE && int'(event_partition) * LANE_PAIRS + int'(event_pair) == c)
            || drop_uncorrectable_q[c % LANE_PAIRS][c / LANE_PAIRS]) begin
          uncorrectable[c] <= 1'b1;
        end else if (write_strobe && access_addr == REG_UNCORRECTABLE && access_wdata[c]) begin
          uncorrectable[c] <= 1'b0;
        end
      end

      for (int p = 0; p < PARTITIONS; p++) begin
        if ((event_valid && event_partition == PART_BITS'(p)) || drop_any(drop_q, PART_BITS'(p))) begin
          sticky[p] <= 1'b1;
        end else if (write_strobe && access_addr == REG_FAULT_STICKY && access_wdata[p]) begin
          sticky[p] <= 1'b0;
        end
      end

      // A clear and a loss in one cycle leave the count of that cycle.
      if (access_valid && access_addr == REG_FAULT_LOST) begin
        lost_count <= 16'(lost_sum);
      end else if (17'(lost_count) + lost_sum > 17'h0FFFF) begin
        lost_count <= 16'hFFFF;
      end else begin
        lost_count <= lost_count + 16'(lost_sum);
      end

      fault_irq <= |(irq_enable & {irq_lost, irq_any, |uncorrectable});
    end
  end


  // READ
  // The ring node sets the address a cycle ahead of access_valid, so the
  // lane map is read through a register.
  logic [MAP_BITS-1:0]     map_read_live;
  logic [LANES-1:0]        map_read_retired;

  always_ff @(posedge clk) begin
    map_read_live <= map_live_q[map_index];
    map_read_retired <= map_retired_q[map_index];
  end

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      REG_CTRL: read_value[7:0] = ctrl_value;
      REG_STATUS: read_value[2:0] = {credits_full & loader_empty & (&idle_q), change_pending, load_busy};
      REG_IRQ_ENABLE: read_value[2:0] = irq_enable;
      REG_IRQ_STATUS: read_value[2:0] = {irq_lost, irq_any, |uncorrectable};
      REG_UNCORRECTABLE: read_value[CHANNELS-1:0] = uncorrectable;
      REG_FAULT_STICKY: read_value[PARTITIONS-1:0] = sticky;
      REG_FAULT_LOST: read_value[15:0] = lost_count;
      REG_FAULT_LOG: read_value = log_word;
      REG_WEIGHT_LOAD: read_value = {load_busy, 15'd0, load_last, load_start};
      REG_INJECT0: read_value[INJECT_BITS-1:0] = inject_value[0];
      REG_INJECT1: read_value[INJECT_BITS-1:0] = inject_value[1];
      default: begin
        if (map_hit) begin
          read_value[MAP_BITS-1:0] = map_read_live;
          read_value[24 +: LANES] = map_read_retired;
        end
      end
    endcase
  end

  // A write answers with its own data.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data <= access_write ? access_wdata : read_value;
    end
  end

endmodule
