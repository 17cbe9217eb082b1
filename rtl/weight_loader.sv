// Weight input register, bank address generation and bank writes to the partitions.
module weight_loader
  import mac_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      wgt_valid,
  output logic                      wgt_ready,
  input  logic [WORD_BITS-1:0]      wgt_data,

  input  logic                      load_begin,     // pulse, array drained
  input  logic [BANK_ADDR_BITS-1:0] load_start,
  input  logic [BANK_ADDR_BITS-1:0] load_last,      // L - 1
  output logic                      load_done,      // pulse

  output logic [PARTITIONS-1:0]     write_valid,
  output logic [1:0]                write_bank,
  output logic [BANK_ADDR_BITS-1:0] write_addr,
  output logic [WORD_BITS-1:0]      write_data
);

  localparam int COUNT_BITS = $clog2(CHANNELS * BANK_DEPTH + 1);
  localparam int PART_BITS = $clog2(PARTITIONS);

  // The last write reaches the partition pins two cycles after the output
  // register, and one more cycle covers the bank write behind them.
  localparam logic [1:0] LANDING_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    LAND
  } phase_t;

  phase_t                    phase;
  logic                      ready_q;
  logic                      accept;
  logic                      input_valid;
  logic [WORD_BITS-1:0]      input_data;
  logic [COUNT_BITS-1:0]     remaining;
  logic [COUNT_BITS-1:0]     remaining_next;
  logic [1:0]                landing;
  logic [BANK_ADDR_BITS-1:0] word_index;
  logic [1:0]                bank;
  logic [PART_BITS-1:0]      partition;

  // BOUNDARY REGISTER
  assign accept = wgt_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= wgt_data;
  end

  // LOAD PHASES
  // remaining counts the words that have not yet left the boundary register.
  assign remaining_next = remaining - COUNT_BITS'(input_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      remaining <= '0;
      landing <= 2'd0;
      load_done <= 1'b0;
    end else begin
      load_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (load_begin) begin
            remaining <= COUNT_BITS'(CHANNELS) * (COUNT_BITS'(load_last) + COUNT_BITS'(1));
            phase <= RUN;
          end
        end
        RUN: begin
          remaining <= remaining_next;
          if (remaining == '0 && !input_valid) begin
            landing <= LANDING_CYCLES;
            phase <= LAND;
          end
        end
        default: begin
          landing <= landing - 2'd1;
          if (landing == 2'd0) begin
            load_done <= 1'b1;
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // READY
  // Ready is registered, so a word may be accepted in the edge that computes
  // it. With ready high, two more words must still be owed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (phase == RUN) begin
      ready_q <= ready_q ? (remaining_next > COUNT_BITS'(1)) : (remaining_next != '0);
    end else begin
      ready_q <= 1'b0;
    end
  end

  assign wgt_ready = ready_q & rst_n;

  // CHANNEL AND ADDRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
      bank <= 2'd0;
      partition <= '0;
    end else if (phase == IDLE) begin
      word_index <= '0;
      bank <= 2'd0;
      partition <= '0;
    end else if (input_valid) begin
      if (word_index == load_last) begin
        word_index <= '0;
        if (bank == 2'(LANE_PAIRS - 1)) begin
          bank <= 2'd0;
          partition <= partition + PART_BITS'(1);
        end else begin
          bank <= bank + 2'd1;
        end
      end else begin
        word_index <= word_index + BANK_ADDR_BITS'(1);
      end
    end
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else if (input_valid) begin
      write_valid <= PARTITIONS'(1) << partition;
    end else begin
      write_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      write_bank <= bank;
      write_addr <= load_start + word_index;
      write_data <= input_data;
    end
  end

endmodule
