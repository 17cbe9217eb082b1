// Activation input buffer, partition credits and the broadcast onto the spine.
module act_loader
  import mac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  act_valid,
  output logic                  act_ready,
  input  logic [WORD_BITS-1:0]  act_data,

  input  logic [7:0]            vector_last,      // K - 1
  input  logic                  close_request,
  output logic                  stream_closed,
  output logic                  loader_empty,
  output logic                  credits_full,

  input  logic [PARTITIONS-1:0] credit_return,
  output logic                  broadcast_valid,
  output logic [WORD_BITS-1:0]  broadcast_data
);

  localparam int CREDIT_BITS = $clog2(ACT_DEPTH + 1);

  logic                   ready_q;
  logic                   accept;
  logic                   input_valid;
  logic [WORD_BITS-1:0]   input_data;

  logic [WORD_BITS-1:0]   hold_data [2];
  logic [1:0]             hold_count;
  logic [1:0]             hold_count_next;
  logic                   hold_read;
  logic                   hold_write;
  logic                   push;
  logic                   pop;

  logic                   source_valid;
  logic [WORD_BITS-1:0]   source_data;
  logic                   send;

  logic [7:0]             vector_word;
  logic                   boundary_next;
  logic                   closed_next;
  logic                   closed_q;
  logic                   space_next;

  logic [CREDIT_BITS-1:0] credit [PARTITIONS];
  logic [CREDIT_BITS-1:0] credit_next [PARTITIONS];
  logic [PARTITIONS-1:0]  credit_ok;
  logic [PARTITIONS-1:0]  credit_max;
  logic                   all_credit;

  // BOUNDARY REGISTER
  assign accept = act_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= act_data;
  end

  // HOLDING ENTRIES
  assign source_valid = input_valid | (hold_count != 2'd0);
  assign source_data = (hold_count != 2'd0) ? hold_data[hold_read] : input_data;
  assign send = source_valid & all_credit;
  assign pop = send & (hold_count != 2'd0);
  assign push = input_valid & ~(send & (hold_count == 2'd0));
  assign hold_count_next = hold_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      hold_read <= 1'b0;
      hold_write <= 1'b0;
    end else begin
      hold_count <= hold_count_next;
      if (pop) begin
        hold_read <= ~hold_read;
      end
      if (push) begin
        hold_write <= ~hold_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      hold_data[hold_write] <= input_data;
    end
  end

  assign loader_empty = ~input_valid & (hold_count == 2'd0);

  // VECTOR BOUNDARIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_word <= 8'd0;
    end else if (accept) begin
      if (vector_word == vector_last) begin
        vector_word <= 8'd0;
      end else begin
        vector_word <= vector_word + 8'd1;
      end
    end
  end

  // READY
  // The close takes effect only between vectors, so ready falls in the cycle
  // after the last word of the open vector is accepted.
  assign boundary_next = accept ? (vector_word == vector_last) : (vector_word == 8'd0);
  assign closed_next = close_request & boundary_next;

  // A word may still be accepted in this edge while ready is high, so room for
  // the next one is judged against the current ready rather than the pin.
  assign space_next = ({1'b0, hold_count_next} + {2'b00, ready_q}) <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      closed_q <= 1'b0;
    end else begin
      ready_q <= ~closed_next & space_next;
      closed_q <= closed_next;
    end
  end

  assign act_ready = ready_q & rst_n;
  assign stream_closed = closed_q & loader_empty;

  // CREDITS
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      credit_next[p] = credit[p] + CREDIT_BITS'(credit_return[p]) - CREDIT_BITS'(send);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        credit[p] <= CREDIT_BITS'(ACT_DEPTH);
        credit_ok[p] <= 1'b1;
      end else begin
        credit[p] <= credit_next[p];
        credit_ok[p] <= credit_next[p] != '0;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      credit_max[p] = credit[p] == CREDIT_BITS'(ACT_DEPTH);
    end
  end

  assign all_credit = &credit_ok;
  assign credits_full = &credit_max;

  // BROADCAST
  assign broadcast_valid = send;
  assign broadcast_data = source_data;

endmodule
