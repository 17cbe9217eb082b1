`timescale 1ns/1ps

module mac_array_tb;
  import mac_pkg::*;

  localparam int CMD_DEPTH = 8192;
  localparam int ACT_DEPTH = 65536;
  localparam int WGT_DEPTH = 65536;
  localparam int RES_DEPTH = 4096;
  localparam int LOG_SET = 64;
  localparam int HISTORY = 64;

  // COMMAND CODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_WSEND = 8'h02;
  localparam logic [7:0] OP_SYNC = 8'h03;
  localparam logic [7:0] OP_QUIET = 8'h04;
  localparam logic [7:0] OP_RING = 8'h05;
  localparam logic [7:0] OP_RING_WAIT = 8'h06;
  localparam logic [7:0] OP_RES_MODE = 8'h07;
  localparam logic [7:0] OP_WAIT = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_RING_RESET = 8'h0A;
  localparam logic [7:0] OP_IRQ = 8'h0B;
  localparam logic [7:0] OP_LOG = 8'h0C;
  localparam logic [7:0] OP_LOG_ENTRY = 8'h0D;
  localparam logic [7:0] OP_FOREIGN = 8'h0E;
  localparam logic [7:0] OP_RATE = 8'h0F;
  localparam logic [7:0] OP_LATENCY = 8'h10;
  localparam logic [7:0] OP_ARM = 8'h11;
  localparam logic [7:0] OP_MARK = 8'h12;
  localparam logic [7:0] OP_LOG_TOTAL = 8'h13;
  localparam logic [7:0] OP_START = 8'h14;

  // RING ACCESS FLAGS
  localparam int RING_NOWAIT = 1 << 16;
  localparam int RING_MAY_BE_LOST = 1 << 17;
  localparam int RING_DUPLICATE = 1 << 18;
  localparam int RING_TIMED = 1 << 19;
  localparam int RING_LOST = 4;                    // status recorded for a response lost to a ring reset

  // RESET TIMING
  localparam int READY_FALL_EDGES = 3;             // ready low after this edge once rst_n has fallen
  localparam int READY_RISE_EDGES = 5;             // act_ready high after this edge once rst_n has risen
  localparam int RING_RESET_EDGES = 4;             // node quiet from this ring_clk edge after ring_rst_n falls
  localparam int RING_RELEASE_EDGES = 5;           // first ring_clk edge that must take a frame after the release
  localparam real EDGE_DELTA_NS = 0.01;            // output change allowed after a clock edge
  // rst_n falling at least this far (in thousandths of a period) from both clk edges is well clear of an edge:
  // the ready outputs then fall right after the second rising edge, neither the first nor the third.
  localparam int READY_CLEAR_PHASE = 100;
  localparam int FOLLOW_ON_PHASE = 300;            // rst_n falls this far into the period before a follow-on case
  localparam int QUIET_CYCLES = 20000;

  // MAIN RESET FLAGS
  localparam int RESET_RING_AFTER = 1;             // a ring access raised right after the release
  localparam int RESET_RING_DURING = 2;            // ring accesses while rst_n is low
  localparam int RESET_ACT_HIGH = 4;               // act_ready is high when rst_n falls and stays so at edge 1
  localparam int RESET_WGT_HIGH = 8;               // wgt_ready is high when rst_n falls and stays so at edge 1
  localparam int RESET_PULSE = 32;                 // rst_n low between two clk edges, after the last word sent

  // CLOCKS AND RESETS
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Both resets fall just after time zero, so the synchronizers' clears see an edge even from a random
  // start state, ahead of the first clock edge.
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // DUT PORTS
  logic act_valid = 1'b0;
  logic act_ready;
  logic [WORD_BITS-1:0] act_data = '0;
  logic wgt_valid = 1'b0;
  logic wgt_ready;
  logic [WORD_BITS-1:0] wgt_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [RESULT_BITS-1:0] res_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic fault_irq;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mac_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .act_data(act_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .fault_irq(fault_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  string test_name;
  string case_name;                                // the released case, then each follow-on case
  realtime case_start_ns = 0.0;
  logic [191:0] cmd_mem [CMD_DEPTH];
  logic [WORD_BITS-1:0] act_mem [ACT_DEPTH];
  logic [WORD_BITS-1:0] wgt_mem [WGT_DEPTH];
  logic [RESULT_BITS-1:0] res_mem [RES_DEPTH];

  // BOOKKEEPING
  int errors = 0;
  int cycle = 0;
  int ring_edge = 0;
  bit started = 1'b0;
  int progress = 0;
  int dropped_words = 0;

  bit case_named = 1'b0;                           // the failing follow-on case has been named

  // Interface sections that the expected values of each follow-on case rest on
  function automatic string case_sections(input string name);
    case (name)
      "lanes0": return "Lanes and pairs, Replay and vote, Timing of a replay, Fault events and the log, Fault injection, Lane map writes";
      "lanes1": return "Lanes and pairs, Replay and vote, Timing of a replay, Fault events and the log, Fault injection, Lane map writes, Registers";
      "lanes2": return "Replay and vote, Timing of a replay, Fault events and the log, Fault injection, Lane map writes, Registers";
      "lanes3": return "Replay and vote, Timing of a replay, Fault events and the log, Fault injection, Lane map writes, Registers";
      "lanes4": return "Replay and vote, Timing of a replay, Fault events and the log, Fault injection, Registers";
      "lanes5": return "Lane map writes, Requests that meet, Replay and vote, Timing of a replay, Fault events and the log";
      "events": return "Fault events and the log, Replay and vote, Fault injection, Registers";
      "counts": return "Vectors and results, Fault events and the log, Replay and vote, Fault injection";
      "queues": return "Fault events and the log, Replay and vote, Fault injection, Registers";
      "maps": return "Lane map writes, Vectors and results";
      "slots": return "Lanes and pairs, Replay and vote, Timing of a replay, Fault events and the log, Fault injection";
      "rerun": return "Replay and vote, Fault injection, Fault events and the log, Lane map writes";
      "pulses": return "Resets, Vectors and results, Fault events and the log, Fault injection, Throughput";
      "order": return "Requests that meet, Phases, Fault injection, Replay and vote, Fault events and the log";
      "frames": return "Resets, Register ring, Frames";
      default: return "";
    endcase
  endfunction

  task automatic name_case();
    if (!case_named && case_sections(case_name) != "") begin
      case_named = 1'b1;
      $display("BENCH FAIL: case %s (interface: %s)", case_name, case_sections(case_name));
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
    name_case();
    if (errors >= 4) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // RESET AND EDGE TRACKING
  int main_fall_cycle = 0;
  int ring_reset_edge = 0;
  realtime clk_rise_ns = 0.0;

  always @(negedge rst_n) main_fall_cycle = cycle;
  always @(negedge ring_rst_n) ring_reset_edge = ring_edge;
  always @(posedge clk) clk_rise_ns = $realtime;

  // Each ready output comes from a register, so it may change only in the time step of a clk edge.
  always @(act_ready or wgt_ready) begin
    if (started && $realtime - clk_rise_ns > EDGE_DELTA_NS)
      fail($sformatf("act_ready %b, wgt_ready %b changed %0.3f ns after the last rising edge of clk", act_ready,
                     wgt_ready, $realtime - clk_rise_ns));
  end

  // In a posedge block, cycle still holds the count before this edge.
  always @(posedge clk) begin
    if (!rst_n && cycle - main_fall_cycle >= READY_FALL_EDGES && (act_ready || wgt_ready))
      fail($sformatf("act_ready %b, wgt_ready %b at edge %0d after rst_n fell", act_ready, wgt_ready,
                     cycle - main_fall_cycle + 1));
  end

  // ACTIVATION SOURCE
  int act_queue [$];
  int act_gap_queue [$];
  int act_index = 0;
  int act_gap = 0;
  int act_count = 0;
  int act_fence = -1;
  bit act_taken = 1'b0;
  bit act_flush = 1'b0;
  int accept_cycle [ACT_DEPTH];
  bit rate_on = 1'b0;
  int rate_window = 0;                             // last words measured, 0 for all
  int rate_words = 0;
  int rate_cycle [ACT_DEPTH];
  int load_remaining = 0;

  always @(posedge clk) begin
    if (act_valid && act_ready) begin
      // A word taken before the ready outputs fall is dropped by the reset.
      if (!rst_n) begin
        dropped_words++;
        act_taken = 1'b1;
      end else begin
        accept_cycle[act_index] = cycle;
        act_count++;
        progress++;
        if (load_remaining > 0 && act_fence >= 0 && act_count > act_fence)
          fail($sformatf("activation word %0d accepted before the armed weight load finished", act_count - 1));
        if (rate_on) begin
          rate_cycle[rate_words] = cycle;
          rate_words++;
        end
        act_taken = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (act_flush) begin
      act_valid = 1'b0;
      act_taken = 1'b0;
      act_queue.delete();
      act_gap_queue.delete();
      act_flush = 1'b0;
    end
    if (act_taken) begin
      act_valid = 1'b0;
      act_taken = 1'b0;
    end
    if (!act_valid && act_queue.size() > 0) begin
      if (act_gap_queue[0] == 0 || $urandom_range(99) >= act_gap_queue[0]) begin
        act_index = act_queue.pop_front();
        void'(act_gap_queue.pop_front());
        act_data = act_mem[act_index];
        act_valid = 1'b1;
      end
    end
    if (!act_valid) act_data = {$urandom, $urandom};
  end

  // WEIGHT SOURCE
  int wgt_queue [$];
  int wgt_gap_queue [$];
  int wgt_index = 0;
  bit wgt_taken = 1'b0;
  bit wgt_flush = 1'b0;

  always @(posedge clk) begin
    if (wgt_ready && rst_n && started && load_remaining == 0)
      fail("wgt_ready high with no weight load armed");
    if (wgt_valid && wgt_ready && rst_n) begin
      load_remaining--;
      progress++;
      wgt_taken = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (wgt_flush) begin
      wgt_valid = 1'b0;
      wgt_taken = 1'b0;
      wgt_queue.delete();
      wgt_gap_queue.delete();
      wgt_flush = 1'b0;
    end
    if (wgt_taken) begin
      wgt_valid = 1'b0;
      wgt_taken = 1'b0;
    end
    if (!wgt_valid && wgt_queue.size() > 0) begin
      if (wgt_gap_queue[0] == 0 || $urandom_range(99) >= wgt_gap_queue[0]) begin
        wgt_index = wgt_queue.pop_front();
        void'(wgt_gap_queue.pop_front());
        wgt_data = wgt_mem[wgt_index];
        wgt_valid = 1'b1;
      end
    end
    if (!wgt_valid) wgt_data = {$urandom, $urandom};
  end

  // RESULT SINK
  int res_index = 0;
  int res_total = 0;
  int res_cycle [RES_DEPTH];
  int res_mode = 0;
  int res_low_max = 1;
  int res_high_max = 1;
  int res_low_percent = 0;
  int res_stretch = 0;
  bit res_holding = 1'b0;
  logic [RESULT_BITS-1:0] res_held;

  task automatic report_result(input logic [RESULT_BITS-1:0] got, input logic [RESULT_BITS-1:0] expected);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (got[32*channel +: 32] !== expected[32*channel +: 32])
        $display("  channel %0d: got %h, expected %h", channel, got[32*channel +: 32], expected[32*channel +: 32]);
  endtask

  always @(posedge clk) begin
    if (rst_n && started) begin
      if ($isunknown({act_ready, wgt_ready, res_valid, fault_irq})) fail("stream or interrupt output unknown");
      if (res_holding && (!res_valid || res_data !== res_held))
        fail("result word withdrawn or changed before it was taken");
      if (res_valid && res_ready) begin
        progress++;
        if (res_index >= res_total) begin
          fail($sformatf("unexpected result word %0d", res_index));
        end else begin
          if (res_data !== res_mem[res_index]) begin
            fail($sformatf("result word %0d differs from the model", res_index));
            report_result(res_data, res_mem[res_index]);
          end
          res_cycle[res_index] = cycle;
          res_index++;
        end
      end
      res_holding = res_valid && !res_ready;
      res_held = res_data;
    end else begin
      res_holding = 1'b0;
    end
  end

  always @(negedge clk) begin
    case (res_mode)
      0: res_ready = 1'b1;
      1: begin
        if (res_stretch > 0) begin
          res_stretch--;
        end else if ($urandom_range(99) < res_low_percent) begin
          res_ready = 1'b0;
          res_stretch = $urandom_range(res_low_max - 1);
        end else begin
          res_ready = 1'b1;
          res_stretch = $urandom_range(res_high_max - 1);
        end
      end
      default: res_ready = 1'b0;
    endcase
  end

  // RING MASTER
  // Own accesses go in order, one outstanding. Foreign frames fill the other
  // slots and must come out unchanged two edges later.
  logic [31:0] own_header [$];
  logic [31:0] own_data [$];
  logic [31:0] own_expect [$];
  logic [31:0] own_mask [$];
  int own_flags [$];
  logic [31:0] own_second [$];
  int own_done = 0;
  int own_status = 0;
  logic [31:0] own_response = '0;

  bit outstanding = 1'b0;
  logic [31:0] out_header;
  logic [31:0] out_data;
  logic [31:0] out_expect;
  logic [31:0] out_mask;
  int out_flags;
  int out_edge;
  int response_state = 0;
  int response_status;
  int chain_edge = -1;
  int ring_slowest = 0;

  logic [31:0] foreign_header [$];
  logic [31:0] foreign_data [$];
  int foreign_gap = 0;
  int foreign_lead = 0;                            // frames just ahead of each own header, then none until its answer
  int foreign_due = 0;
  int foreign_passed = 0;

  logic [31:0] send_word [$];
  bit send_foreign [$];

  bit in_foreign [HISTORY];
  logic [31:0] in_word [HISTORY];
  int ring_hold_until = 0;
  logic [31:0] release_words [$];                  // a frame sent across the end of a ring reset
  int release_edge = 0;
  int ring_open_until = -1;                        // ring output not judged up to this edge
  int ring_window_words = 0;
  bit ring_trace = 1'b0;

  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

  task automatic finish_access(input int status, input logic [31:0] data);
    own_status = status;
    own_response = data;
    outstanding = 1'b0;
    own_done++;
    progress++;
  endtask

  always @(negedge ring_clk) begin
    int m;
    int slot;
    bit present;
    bit foreign;
    logic [31:0] word;
    m = ring_edge;
    present = 1'b0;
    foreign = 1'b0;
    word = $urandom;

    // The node goes on passing frames until its registers reset, up to three edges after ring_rst_n falls,
    // also after a shorter pulse. Its output is not checked in that window.
    if (!ring_rst_n || m < ring_reset_edge + RING_RESET_EDGES) begin
      if (m >= ring_reset_edge + RING_RESET_EDGES && ring_out_valid)
        fail($sformatf("ring_out_valid high at ring_clk edge %0d after ring_rst_n fell", m - ring_reset_edge));
      else if (ring_out_valid) ring_window_words++;
      if (outstanding) begin
        if (out_flags & RING_MAY_BE_LOST) finish_access(RING_LOST, '0);
        else fail($sformatf("ring access %h lost to a ring reset", out_header));
      end
      response_state = 0;
      send_word.delete();
      send_foreign.delete();
      for (int i = 0; i < HISTORY; i++) in_foreign[i] = 1'b0;
    end else begin
      // OUTPUT
      // ring_out seen here is sampled by the next node at edge m+1.
      slot = (m - 1) & (HISTORY - 1);
      if (m >= 1 && in_foreign[slot]) begin
        in_foreign[slot] = 1'b0;
        if (!ring_out_valid || ring_out_data !== in_word[slot])
          fail($sformatf("frame word %h for another node not passed at edge %0d (got %b %h)", in_word[slot], m + 1, ring_out_valid, ring_out_data));
        else foreign_passed++;
        if (response_state == 1) fail("own response frame split by a passed frame");
      end else if (ring_out_valid && m + 1 > ring_open_until) begin
        if (response_state == 0) begin
          if (!outstanding) begin
            fail($sformatf("spurious ring word %h at edge %0d", ring_out_data, m + 1));
          end else begin
            response_status = ring_out_data[23:22];
            if ((ring_out_data & ~32'h00C0_0000) !== (out_header | 32'h8000_0000))
              fail($sformatf("response header %h for request %h", ring_out_data, out_header));
            if (!out_flags[8 + response_status])
              fail($sformatf("response status %0d for request %h", response_status, out_header));
            if ((out_flags & RING_TIMED) && m + 1 - out_edge > 12)
              fail($sformatf("response to %h after %0d ring cycles", out_header, m + 1 - out_edge));
            if ((out_flags & RING_TIMED) && m + 1 - out_edge > ring_slowest) ring_slowest = m + 1 - out_edge;
            response_state = 1;
          end
        end else begin
          if (response_status != 0) begin
            if (ring_out_data !== '0) fail($sformatf("error response to %h carries %h", out_header, ring_out_data));
          end else if (out_header[30]) begin
            if (ring_out_data !== out_data) fail($sformatf("write response to %h echoes %h, wrote %h", out_header, ring_out_data, out_data));
          end else if (((ring_out_data ^ out_expect) & out_mask) != 0) begin
            fail($sformatf("read of %h returned %h, expected %h under mask %h", out_header[11:0], ring_out_data, out_expect, out_mask));
          end
          response_state = 0;
          finish_access(response_status, ring_out_data);
          chain_edge = m;
        end
      end else if (response_state == 1) begin
        fail("own response frame without its data word");
        response_state = 0;
      end

      // INPUT FOR EDGE m+1
      if (release_words.size() > 0 && m + 1 >= release_edge) begin
        word = release_words.pop_front();
        present = 1'b1;
      end else if (m + 1 > ring_hold_until) begin
        if (send_word.size() > 0) begin
          word = send_word.pop_front();
          foreign = send_foreign.pop_front();
          present = 1'b1;
        end else if (!outstanding && own_header.size() > 0 && m > chain_edge
                     && (foreign_due == 0 || foreign_header.size() == 0)) begin
          out_header = own_header.pop_front();
          out_data = own_data.pop_front();
          out_expect = own_expect.pop_front();
          out_mask = own_mask.pop_front();
          out_flags = own_flags.pop_front();
          out_edge = m + 1;
          outstanding = 1'b1;
          foreign_due = foreign_lead;
          word = out_header;
          present = 1'b1;
          send_word.push_back(out_data);
          send_foreign.push_back(1'b0);
          if (out_flags & RING_DUPLICATE) begin
            send_word.push_back(own_second.pop_front());
            send_foreign.push_back(1'b0);
            send_word.push_back(~out_data);
            send_foreign.push_back(1'b0);
          end else begin
            void'(own_second.pop_front());
          end
        end else if (foreign_header.size() > 0 && (foreign_lead > 0 ? !outstanding
                                                    : foreign_gap == 0 || $urandom_range(99) >= foreign_gap)) begin
          if (foreign_due > 0) foreign_due--;
          word = foreign_header.pop_front();
          foreign = 1'b1;
          present = 1'b1;
          send_word.push_back(foreign_data.pop_front());
          send_foreign.push_back(1'b1);
        end
      end
    end

    if (ring_trace)
      $display("ring %0d: out %b %h, in %b %h%s", m, ring_out_valid, ring_out_data, present && ring_rst_n, word,
               foreign ? " foreign" : "");
    slot = (m + 1) & (HISTORY - 1);
    in_foreign[slot] = present && foreign && ring_rst_n;
    in_word[slot] = word;
    ring_in_valid = present && ring_rst_n;
    ring_in_data = word;
  end

  function automatic logic [31:0] foreign_header_word();
    logic [31:0] header;
    header = $urandom;
    if (!header[31] && header[29:24] == RING_NODE_ID) header[29:24] = 6'd2 + 6'($urandom_range(61));
    return header;
  endfunction

  // COMMAND TASKS
  function automatic logic [31:0] own_request(input bit write, input logic [11:0] address);
    return {1'b0, write, RING_NODE_ID, 2'b00, 10'd0, address};
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_sources(input int limit);
    int waited;
    waited = 0;
    while (act_queue.size() > 0 || act_valid || wgt_queue.size() > 0 || wgt_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("sources still busy after %0d cycles (act %0d left, wgt %0d left, act_ready %b, wgt_ready %b)",
                       limit, act_queue.size(), wgt_queue.size(), act_ready, wgt_ready));
        return;
      end
    end
  endtask

  task automatic wait_results(input int limit);
    int waited;
    waited = 0;
    while (res_index < res_total) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d result words missing after %0d cycles", res_total - res_index, limit));
        return;
      end
    end
  endtask

  task automatic ring_access(input logic [31:0] header, input logic [31:0] data, input logic [31:0] expect_data,
                             input logic [31:0] mask, input int flags, input logic [31:0] second);
    int target;
    int waited;
    own_header.push_back(header);
    own_data.push_back(data);
    own_expect.push_back(expect_data);
    own_mask.push_back(mask);
    own_flags.push_back(flags);
    own_second.push_back(second);
    if (flags & RING_NOWAIT) return;
    target = own_done + own_header.size() + (outstanding ? 1 : 0);
    waited = 0;
    while (own_done < target) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no response to ring request %h", header));
        return;
      end
    end
  endtask

  task automatic wait_ring_idle(input int limit);
    int waited;
    waited = 0;
    while (outstanding || own_header.size() > 0 || send_word.size() > 0 || foreign_header.size() > 0
           || release_words.size() > 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail("ring accesses still pending");
        return;
      end
    end
  endtask

  task automatic check_log(input int count, input int pc_first);
    logic [31:0] expected [LOG_SET];
    logic [31:0] mask [LOG_SET];
    bit used [LOG_SET];
    logic [31:0] got;
    bit found;
    for (int i = 0; i < count; i++) begin
      expected[i] = cmd_mem[pc_first + i][159:128];
      mask[i] = cmd_mem[pc_first + i][127:96];
      used[i] = 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      ring_access(own_request(1'b0, REG_FAULT_LOG), 32'h0, 32'h0, 32'h0, 32'h0000_0100 | RING_TIMED, 32'h0);
      got = own_response;
      found = 1'b0;
      // Entries of one partition keep their order, partitions may interleave.
      for (int j = 0; j < count && !found; j++) begin
        if (!used[j] && expected[j][30:28] == got[30:28]) begin
          found = 1'b1;
          used[j] = 1'b1;
          if (((got ^ expected[j]) & mask[j]) != 0)
            fail($sformatf("fault log entry %h, expected %h under mask %h", got, expected[j], mask[j]));
        end
      end
      if (!found) fail($sformatf("fault log entry %h not expected", got));
    end
    ring_access(own_request(1'b0, REG_FAULT_LOG), 32'h0, 32'h0, 32'hFFFF_FFFF, 32'h0000_0100 | RING_TIMED, 32'h0);
  endtask

  task automatic check_release();
    repeat (READY_RISE_EDGES - 2) @(posedge clk);
    #(EDGE_DELTA_NS);
    if (act_ready !== 1'b0) fail($sformatf("act_ready high before edge %0d after rst_n rose", READY_RISE_EDGES - 1));
    repeat (2) @(posedge clk);
    #(EDGE_DELTA_NS);
    if (act_ready !== 1'b1) fail($sformatf("act_ready low after edge %0d after rst_n rose", READY_RISE_EDGES));
  endtask

  // Reads FAULT_LOST, then empties the log. Lost and logged events must add up to the total, and every entry
  // read must match under the mask.
  task automatic check_log_total(input int total, input logic [31:0] expected, input logic [31:0] mask);
    int lost;
    int entries;
    ring_access(own_request(1'b0, REG_FAULT_LOST), 32'h0, 32'h0, 32'h0, 32'h0000_0100 | RING_TIMED, 32'h0);
    lost = int'(own_response[15:0]);
    entries = 0;
    forever begin
      ring_access(own_request(1'b0, REG_FAULT_LOG), 32'h0, 32'h0, 32'h0, 32'h0000_0100 | RING_TIMED, 32'h0);
      if (!own_response[31]) break;
      entries++;
      if (((own_response ^ expected) & mask) != 0)
        fail($sformatf("fault log entry %h, expected %h under mask %h", own_response, expected, mask));
      if (entries > FAULT_LOG_DEPTH) begin
        fail($sformatf("more than %0d fault log entries", FAULT_LOG_DEPTH));
        break;
      end
    end
    $display("fault log: %0d entries read, %0d lost, %0d events expected", entries, lost, total);
    if (lost + entries != total)
      fail($sformatf("%0d entries read and %0d lost, expected %0d events in all", entries, lost, total));
  endtask

  // The ready outputs after rst_n falls, from the interface (Resets, rst_n): they fall right after the second
  // rising edge of clk, or the third when rst_n falls close to an edge. When it falls well clear of an edge,
  // each ready that was high is still high right after the first edge, and both are low right after the
  // second. flags say which ready the case holds high and steady up to the reset.
  task automatic check_ready_fall(input int flags, input int phase);
    bit clear;
    clear = phase >= READY_CLEAR_PHASE && phase <= 1000 - READY_CLEAR_PHASE;
    @(posedge clk);
    #(EDGE_DELTA_NS);
    if (clear && (flags & RESET_ACT_HIGH) && act_ready !== 1'b1)
      fail("act_ready low right after the first clk edge after rst_n fell, expected it high until the second");
    if (clear && (flags & RESET_WGT_HIGH) && wgt_ready !== 1'b1)
      fail("wgt_ready low right after the first clk edge after rst_n fell, expected it high until the second");
    @(posedge clk);
    #(EDGE_DELTA_NS);
    if (clear && (act_ready !== 1'b0 || wgt_ready !== 1'b0))
      fail($sformatf("act_ready %b, wgt_ready %b right after the second clk edge after rst_n fell %0d/1000 of a period after an edge, expected both low",
                     act_ready, wgt_ready, phase));
  endtask

  // phase is the fall's delay after a clk edge, in thousandths of a period.
  task automatic main_reset(input int low_cycles, input int next_result, input int flags, input int phase);
    if (flags & RESET_PULSE) begin
      main_pulse(low_cycles, next_result, flags, phase);
      return;
    end
    @(posedge clk);
    #(period_ns * phase / 1000.0);
    if ((flags & RESET_ACT_HIGH) && act_ready !== 1'b1) fail("act_ready not high when rst_n falls");
    if ((flags & RESET_WGT_HIGH) && wgt_ready !== 1'b1) fail("wgt_ready not high when rst_n falls");
    rst_n = 1'b0;
    fork
      check_ready_fall(flags, phase);
    join_none
    load_remaining = 0;
    act_fence = -1;
    rate_on = 1'b0;
    if (flags & RESET_RING_DURING) begin
      ring_access(own_request(1'b1, REG_IRQ_ENABLE), 32'h6, 32'h0, 32'h0, 32'h0000_0200, 32'h0);
      ring_access(own_request(1'b0, REG_CTRL), 32'h0, 32'h0, 32'h0, 32'h0000_0200, 32'h0);
    end
    wait_clk(low_cycles);
    act_flush = 1'b1;
    wgt_flush = 1'b1;
    wait_clk(3);
    res_index = next_result;
    res_total = next_result;
    act_count = 0;
    #(period_ns * 0.2);
    rst_n = 1'b1;
    if (flags & RESET_RING_AFTER) begin
      // An access raised right after the release may still meet the reset.
      ring_access(own_request(1'b0, REG_CTRL), 32'h0, 32'h0, 32'hFFFF_FFFF, 32'h0000_0300 | RING_NOWAIT, 32'h0);
    end
    check_release();
  endtask

  // A pulse that spans no clk edge, edges after the edge that took the last word sent. Results that leave
  // up to the third edge after the fall may still be from before the reset, later ones must be new.
  task automatic main_pulse(input int edges, input int next_result, input int flags, input int phase);
    while (act_queue.size() > 0 || (act_valid && !act_taken)) begin
      @(posedge clk);
      #(EDGE_DELTA_NS);
    end
    if (edges == 0) begin
      #(period_ns * phase / 1000.0 - EDGE_DELTA_NS);
    end else begin
      repeat (edges) @(posedge clk);
      #(period_ns * phase / 1000.0);
    end
    if ((flags & RESET_ACT_HIGH) && act_ready !== 1'b1) fail("act_ready not high when rst_n falls");
    rst_n = 1'b0;
    fork
      check_ready_fall(flags, phase);
    join_none
    load_remaining = 0;
    act_fence = -1;
    rate_on = 1'b0;
    act_flush = 1'b1;
    wgt_flush = 1'b1;
    #(period_ns * (1000 - phase) / 2000.0);
    rst_n = 1'b1;
    fork
      begin
        repeat (READY_FALL_EDGES) @(posedge clk);
        #(EDGE_DELTA_NS);
        res_index = next_result;
        res_total = next_result;
        act_count = 0;
      end
    join_none
    check_release();
  endtask

  // offset_ns is the fall's delay after a ring_clk edge. With lead above zero, a frame of header and data
  // goes out from that edge after the rise, inside the window in which the node may still be in reset,
  // so that the data word can be read as a header. The master then stays quiet for a cycle, and the output
  // up to the frame's last passing edge is not judged.
  task automatic ring_reset(input int low_cycles, input real offset_ns, input int lead, input logic [31:0] header,
                            input logic [31:0] data);
    @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1'b0;
    ring_hold_until = 1 << 30;
    repeat (low_cycles) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    ring_hold_until = ring_edge + RING_RELEASE_EDGES - 1;
    if (lead > 0) begin
      release_edge = ring_edge + lead;
      release_words.push_back(header);
      release_words.push_back(data);
      if (ring_hold_until < release_edge + 2) ring_hold_until = release_edge + 2;
      ring_open_until = release_edge + 3;
    end
  endtask

  // COMMAND INTERPRETER
  initial begin
    int pc;
    logic [191:0] cmd;
    logic [31:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    real rate;
    real bound;
    int seed;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    ring_trace = $test$plusargs("trace_ring");
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;

    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, cmd_mem);
    $readmemh({"tests/cases/", test_name, ".act.hex"}, act_mem);
    $readmemh({"tests/cases/", test_name, ".wgt.hex"}, wgt_mem);
    $readmemh({"tests/cases/", test_name, ".res.hex"}, res_mem);
    $display("test %s, clk %0.3f ns, ring_clk 10 ns", test_name, period_ns);
    case_name = test_name;

    // CASE FILE CHECK
    // A missing or short file leaves zeros, which the first command catches.
    if (cmd_mem[0][167:160] !== OP_START) fail({"no command list for test ", test_name});
    if (cmd_mem[0][159:128] != 0 && act_mem[cmd_mem[0][159:128] - 1][31:0] !== cmd_mem[0][127:96])
      fail("activation file does not match the command list");
    if (cmd_mem[0][95:64] != 0 && res_mem[cmd_mem[0][95:64] - 1][31:0] !== cmd_mem[0][63:32])
      fail("result file does not match the command list");
    if (errors > 0) begin
      $display("BENCH FAIL: case files");
      $finish;
    end

    // START-UP RESET
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    if (act_ready !== 1'b0 || wgt_ready !== 1'b0) fail("ready high during the start-up reset");
    started = 1'b1;
    repeat (2) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    ring_hold_until = ring_edge + RING_RELEASE_EDGES - 1;
    rst_n = 1'b1;
    check_release();
    repeat (4) @(posedge ring_clk);

    pc = 0;
    forever begin
      cmd = cmd_mem[pc];
      op = cmd[191:160];
      a = cmd[159:128];
      b = cmd[127:96];
      c = cmd[95:64];
      d = cmd[63:32];
      e = cmd[31:0];
      pc++;
      if (pc >= CMD_DEPTH || $isunknown(op)) begin
        fail("command list ran off its end");
        break;
      end
      case (op[7:0])
        OP_END: begin
          if (follow_on(case_name) == "") break;
          start_case(follow_on(case_name));
          pc = 0;
        end

        OP_START: ;

        OP_SEND: begin
          for (int i = 0; i < int'(b); i++) begin
            act_queue.push_back(int'(a) + i);
            act_gap_queue.push_back(int'(c));
          end
          res_total += int'(d);
        end

        OP_WSEND: begin
          for (int i = 0; i < int'(b); i++) begin
            wgt_queue.push_back(int'(a) + i);
            wgt_gap_queue.push_back(int'(c));
          end
          res_total += int'(d);
        end

        OP_SYNC: wait_sources(int'(a));

        OP_QUIET: begin
          wait_sources(int'(b));
          wait_results(int'(b));
          wait_clk(int'(a));
        end

        OP_RING: ring_access(a, b, c, d, int'(op[31:8]) << 8, e);

        OP_RING_WAIT: wait_ring_idle(int'(a));

        OP_RES_MODE: begin
          res_mode = int'(a);
          res_low_max = int'(b);
          res_high_max = int'(c);
          res_low_percent = int'(d);
          res_stretch = 0;
        end

        OP_WAIT: wait_clk(int'(a));

        OP_RESET: main_reset(int'(a), int'(b), int'(c), int'(d));

        OP_RING_RESET: ring_reset(int'(a), real'(b) / 1000.0, int'(c), d, e);

        OP_IRQ: begin
          wait_clk(4);
          if (fault_irq !== a[0]) fail($sformatf("fault_irq is %b, expected %b", fault_irq, a[0]));
        end

        OP_LOG: begin
          check_log(int'(a), pc);
          pc += int'(a);
        end

        OP_LOG_TOTAL: check_log_total(int'(a), b, c);

        OP_FOREIGN: begin
          foreign_gap = int'(b);
          foreign_lead = int'(c);
          foreign_due = int'(c);
          for (int i = 0; i < int'(a); i++) begin
            foreign_header.push_back(foreign_header_word());
            foreign_data.push_back($urandom);
          end
        end

        OP_RATE: begin
          if (a == 1) begin
            rate_window = int'(b);
            rate_words = 0;
            rate_on = 1'b1;
          end else begin
            int first;
            rate_on = 1'b0;
            first = (rate_window > 0 && rate_window < rate_words) ? rate_words - rate_window : 0;
            rate = (rate_words - first > 1)
                   ? real'(rate_words - first - 1) / real'(rate_cycle[rate_words - 1] - rate_cycle[first]) : 0.0;
            $display("rate over words %0d to %0d of %0d, K = %0d: %0.4f words per cycle, bounds %0.4f to %0.4f",
                     first, rate_words - 1, rate_words, e, rate, real'(b) / 1.0e6, real'(c) / 1.0e6);
            if (d == 1) begin
              $display("FIGURE macs_per_cycle %0.2f", rate * 8.0 * CHANNELS);
              $display("FIGURE act_words_per_cycle %0.4f", rate);
            end
            if (d == 2) $display("FIGURE act_words_per_cycle_k%0d %0.4f", e, rate);
            bound = real'(b) / 1.0e6;
            if (rate < bound) fail($sformatf("rate %0.4f below %0.4f", rate, bound));
            bound = real'(c) / 1.0e6;
            if (rate > bound) fail($sformatf("rate %0.4f above the stated %0.4f", rate, bound));
          end
        end

        OP_LATENCY: begin
          if (res_cycle[b] - accept_cycle[a] > int'(c))
            fail($sformatf("result %0d left %0d cycles after the first word, more than %0d%s",
                           b, res_cycle[b] - accept_cycle[a], c,
                           d == 1 ? " (interface, Timing of a replay)" : ""));
        end

        OP_ARM: begin
          load_remaining += int'(a);
          act_fence = int'(b);
        end

        OP_MARK: $display("step %0d at %0.1f ns", a, $realtime);

        default: fail($sformatf("unknown command %h", op));
      endcase
    end

    wait_ring_idle(2000);
    repeat (20) @(posedge ring_clk);
    $display("%0d results, %0d ring words passed for other nodes, slowest timed answer %0d ring cycles", res_index,
             foreign_passed, ring_slowest);
    $display("%0d activation words taken after rst_n fell, %0d ring words sent while ring_rst_n took effect",
             dropped_words, ring_window_words);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // FOLLOW-ON CASES
  // A run goes on with cases of its own after its released case, each from a main reset, so that the
  // number of runs stays as it is. The workload run has none.
  function automatic string follow_on(input string name);
    case (name)
      "transient": return "lanes0";
      "permanent": return "lanes1";
      "resets": return "lanes2";
      "drain": return "lanes3";
      "short": return "lanes4";
      "random2": return "events";
      "random1": return "counts";
      "sweep": return "lanes5";
      "log": return "queues";
      "events": return "maps";
      "maps": return "slots";
      "slots": return "rerun";
      "lanes2": return "pulses";
      "lanes3": return "order";
      "regs": return "frames";
      default: return "";
    endcase
  endfunction

  task automatic start_case(input string name);
    int errors_before;
    wait_sources(QUIET_CYCLES);
    wait_results(QUIET_CYCLES);
    wait_ring_idle(2000);
    repeat (20) @(posedge clk);

    // A missing file leaves the last case's data, so the words that the file check reads are cleared first.
    errors_before = errors;
    case_named = 1'b1;
    cmd_mem[0] = '0;
    $readmemh({"tests/cases/", name, ".cmd.hex"}, cmd_mem);
    if (cmd_mem[0][167:160] !== OP_START) fail({"no command list for case ", name});
    if (cmd_mem[0][159:128] != 0) act_mem[cmd_mem[0][159:128] - 1] = '0;
    if (cmd_mem[0][95:64] != 0) res_mem[cmd_mem[0][95:64] - 1] = '0;
    $readmemh({"tests/cases/", name, ".act.hex"}, act_mem);
    $readmemh({"tests/cases/", name, ".wgt.hex"}, wgt_mem);
    $readmemh({"tests/cases/", name, ".res.hex"}, res_mem);
    $display("case %s at %0.1f ns", name, $realtime);
    if (cmd_mem[0][159:128] != 0 && act_mem[cmd_mem[0][159:128] - 1][31:0] !== cmd_mem[0][127:96])
      fail({"activation file does not match the command list of case ", name});
    if (cmd_mem[0][95:64] != 0 && res_mem[cmd_mem[0][95:64] - 1][31:0] !== cmd_mem[0][63:32])
      fail({"result file does not match the command list of case ", name});
    if (errors > errors_before) begin
      $display("BENCH FAIL: case files of %s", name);
      $finish;
    end
    case_name = name;
    case_named = 1'b0;
    case_start_ns = $realtime;
    res_mode = 0;
    foreign_gap = 0;
    foreign_lead = 0;
    foreign_due = 0;
    main_reset(30, 0, 0, FOLLOW_ON_PHASE);
    repeat (4) @(posedge ring_clk);
  endtask

  // WATCHDOG
  initial begin
    int last;
    int idle;
    last = 0;
    idle = 0;
    forever begin
      #1000;
      if (progress == last && (act_queue.size() + wgt_queue.size() + own_header.size() > 0 || act_valid
                               || wgt_valid || outstanding || res_index < res_total)) idle++;
      else idle = 0;
      last = progress;
      if (idle >= 5) begin
        $display("BENCH FAIL: watchdog, no progress for 5 us at %0.1f ns", $realtime);
        name_case();
        $finish;
      end
      if ($realtime - case_start_ns > 80.0e3) begin
        $display("BENCH FAIL: watchdog, 80 us of simulated time in case %s", case_name);
        name_case();
        $finish;
      end
    end
  end

  // CLOCK GENERATORS
  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

endmodule
