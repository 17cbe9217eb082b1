// One physical lane of eight INT8 multipliers and a 32-bit accumulator.
module lane
  import mac_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                advance,           // stages move
  input  logic                                hold_accumulator,  // a step leaving reduce is dropped
  input  logic                                dispatch_valid,
  input  logic                                dispatch_first,
  input  logic                                dispatch_checkpoint,  // add the tagged checkpoint, not the own sum
  input  logic [PAIR_BITS-1:0]                dispatch_tag,
  input  logic                                dispatch_replay,
  input  logic [WORD_BITS-1:0]                dispatch_weight,
  input  logic [WORD_BITS-1:0]                dispatch_act,
  input  logic [LANE_PAIRS-1:0][31:0]         checkpoint,
  input  logic                                load,
  input  logic [31:0]                         load_value,
  input  logic [31:0]                         step_flip,
  input  logic [31:0]                         idle_flip,
  output logic [31:0]                         accumulator,
  output logic                                step,
  output logic                                sum_valid,
  output logic                                sum_replay
);

  // OPERANDS
  logic                   operand_enable;
  logic                   operand_gclk;
  logic [WORD_BITS-1:0]   operand_weight;
  logic [WORD_BITS-1:0]   operand_act;
  logic                   operand_valid;
  logic                   operand_first;
  logic                   operand_checkpoint;
  logic [PAIR_BITS-1:0]   operand_tag;
  logic                   operand_replay;

  assign operand_enable = advance & dispatch_valid;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_enable),
    .scan_en (scan_en),
    .gclk    (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    operand_weight <= dispatch_weight;
    operand_act <= dispatch_act;
    operand_first <= dispatch_first;
    operand_checkpoint <= dispatch_checkpoint;
    operand_tag <= dispatch_tag;
    operand_replay <= dispatch_replay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= dispatch_valid;
    end
  end

  // MULTIPLY
  logic                        product_enable;
  logic                        product_gclk;
  logic [7:0][15:0]            product_next;
  logic [7:0][15:0]            product;
  logic                        product_valid;
  logic                        product_first;
  logic                        product_checkpoint;
  logic [PAIR_BITS-1:0]        product_tag;
  logic                        product_replay;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      product_next[i] = $signed(operand_weight[8*i +: 8]) * $signed(operand_act[8*i +: 8]);
    end
  end

  assign product_enable = advance & operand_valid;

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_enable),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    product <= product_next;
    product_first <= operand_first;
    product_checkpoint <= operand_checkpoint;
    product_tag <= operand_tag;
    product_replay <= operand_replay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= operand_valid;
    end
  end

  // REDUCE
  logic                        sum_enable;
  logic                        sum_gclk;
  logic signed [18:0]          sum_next;
  logic signed [18:0]          sum;
  logic                        sum_first;
  logic                        sum_checkpoint;
  logic [PAIR_BITS-1:0]        sum_tag;

  always_comb begin
    sum_next = '0;
    for (int i = 0; i < 8; i++) begin
      sum_next = sum_next + {{3{product[i][15]}}, product[i]};
    end
  end

  assign sum_enable = advance & product_valid;

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_enable),
    .scan_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    sum <= sum_next;
    sum_first <= product_first;
    sum_checkpoint <= product_checkpoint;
    sum_tag <= product_tag;
    sum_replay <= product_replay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= product_valid;
    end
  end

  // ACCUMULATE
  logic                        accumulator_enable;
  logic                        accumulator_gclk;
  logic [31:0]                 base;
  logic [31:0]                 tagged_checkpoint;
  logic [31:0]                 step_result;
  logic [31:0]                 accumulator_next;

  always_comb begin
    tagged_checkpoint = '0;
    for (int p = 0; p < LANE_PAIRS; p++) begin
      if (sum_tag == PAIR_BITS'(p)) begin
        tagged_checkpoint = checkpoint[p];
      end
    end
  end

  always_comb begin
    if (sum_first) begin
      base = '0;
    end else if (sum_checkpoint) begin
      base = tagged_checkpoint;
    end else begin
      base = accumulator;
    end
  end

  assign step_result = base + {{13{sum[18]}}, sum};
  assign step = advance & sum_valid & ~hold_accumulator;

  always_comb begin
    if (load) begin
      accumulator_next = load_value;
    end else if (step) begin
      accumulator_next = step_result ^ step_flip;
    end else begin
      accumulator_next = accumulator ^ idle_flip;
    end
  end

  assign accumulator_enable = step | load | (|idle_flip) | ~rst_n;

  clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (accumulator_enable),
    .scan_en (scan_en),
    .gclk    (accumulator_gclk)
  );

  always_ff @(posedge accumulator_gclk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

endmodule
