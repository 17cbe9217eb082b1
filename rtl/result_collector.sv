// Result entries per partition, assembly of the result word and the output skid register.
module result_collector
  import mac_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic [PARTITIONS-1:0]                         part_valid,
  input  logic [PARTITIONS-1:0][PART_RESULT_BITS-1:0]   part_data,
  output logic [PARTITIONS-1:0]                         part_credit,

  output logic                                          res_valid,
  input  logic                                          res_ready,
  output logic [RESULT_BITS-1:0]                        res_data
);

  logic [PART_RESULT_BITS-1:0]                 entry [PARTITIONS][RESULT_CREDITS];   // entry 0 is the head
  logic [PARTITIONS-1:0][1:0]                  entry_count;
  logic [PARTITIONS-1:0][PART_RESULT_BITS-1:0] head;
  logic [PARTITIONS-1:0][1:0]                  level;
  logic [PARTITIONS-1:0]                       holds_one;
  logic [PARTITIONS-1:0]                       holds_two;
  logic [PARTITIONS-1:0]                       write_head;
  logic [PARTITIONS-1:0]                       write_second;

  logic                                        ready;
  logic                                        ready_kept;
  logic                                        ready_popped;
  logic                                        assembled;
  logic                                        assemble;
  logic                                        skid_valid;
  logic [RESULT_BITS-1:0]                      skid_data;
  logic                                        output_load;
  logic                                        credit_q;

  // ENTRIES
  // Every result waits in its partition's entries for at least one cycle, so that no path runs from one
  // column's return stage through the assembly decision and back to the entries of every column. The
  // entries shift, so that the head is a register of its column and only the assembled word crosses to
  // the output stage.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      head[p] = entry[p][0];
      level[p] = entry_count[p] + 2'(part_valid[p]);
      holds_one[p] = level[p] != 2'd0;
      holds_two[p] = level[p][1];
      write_head[p] = part_valid[p] & ((entry_count[p] == 2'd0) | (assemble & (entry_count[p] == 2'd1)));
      write_second[p] = part_valid[p] & (assemble ? (entry_count[p] == 2'd2) : (entry_count[p] == 2'd1));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        entry_count[p] <= 2'd0;
      end else begin
        entry_count[p] <= level[p] - 2'(assemble);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (assemble && entry_count[p] == 2'd2) begin
        entry[p][0] <= entry[p][1];
      end else if (write_head[p]) begin
        entry[p][0] <= part_data[p];
      end
      if (write_second[p]) begin
        entry[p][1] <= part_data[p];
      end
    end
  end

  // ASSEMBLY
  // Whether every partition holds an entry in the next cycle is registered for both outcomes of this
  // cycle's assembly, and the registered outcome picks one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_kept <= 1'b0;
      ready_popped <= 1'b0;
      assembled <= 1'b0;
    end else begin
      ready_kept <= &holds_one;
      ready_popped <= &holds_two;
      assembled <= assemble;
    end
  end

  assign ready = assembled ? ready_popped : ready_kept;
  assign assemble = ready & ~skid_valid;

  // CREDITS
  // Every partition gives up one entry per assembled word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= assemble;
    end
  end

  assign part_credit = {PARTITIONS{credit_q}};

  // OUTPUT AND SKID
  // res_ready steers only these two registers at the east edge. The entries
  // see the registered skid state alone.
  assign output_load = ~res_valid | res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      res_valid <= skid_valid | assemble;
      skid_valid <= 1'b0;
    end else if (assemble) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (skid_valid) begin
        res_data <= skid_data;
      end else begin
        res_data <= head;
      end
    end
  end

  // The skid register loads on every assembly, so res_ready reaches the
  // 768 output flops alone and not the skid's. Assembly waits for an empty
  // skid, so a copy that is not needed is never read.
  always_ff @(posedge clk) begin
    if (assemble) begin
      skid_data <= head;
    end
  end

endmodule
