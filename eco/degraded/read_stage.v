// Read and interrupt stage of the degraded notice, laid in front of the D pins of the routed top's registers.
module degraded_read_stage (
  input  logic       access_valid_n,
  input  logic       access_write_n,
  input  logic [11:0] access_addr_n,
  input  logic [7:0] degraded_n,
  input  logic       irq_degraded_n,
  input  logic       irq_degraded_enable_n,
  input  logic       reset_n_n,
  input  logic       read_data_3_old,
  input  logic [7:0] read_data_degraded_old,
  input  logic       fault_irq_old,
  output logic       read_data_3_new,
  output logic [7:0] read_data_degraded_new,
  output logic       fault_irq_new
);

  logic access_valid;
  logic [1:0] access_addr_low;
  logic high_zero_a;
  logic high_zero_b;
  logic read_low;
  logic status_read_n;
  logic enable_read_n;
  logic irq_status_read_n;
  logic [7:0] degraded_term;
  logic bit3_term;
  logic fault_term;

  // DECODE
  INVx2_ASAP7_75t_R u_valid (.A(access_valid_n), .Y(access_valid));
  INVx2_ASAP7_75t_R u_addr0 (.A(access_addr_n[0]), .Y(access_addr_low[0]));
  INVx2_ASAP7_75t_R u_addr1 (.A(access_addr_n[1]), .Y(access_addr_low[1]));
  AND5x1_ASAP7_75t_R u_high_a (.A(access_addr_n[2]), .B(access_addr_n[3]), .C(access_addr_n[4]), .D(access_addr_n[5]),
                               .E(access_addr_n[6]), .Y(high_zero_a));
  AND5x1_ASAP7_75t_R u_high_b (.A(access_addr_n[7]), .B(access_addr_n[8]), .C(access_addr_n[9]), .D(access_addr_n[10]),
                               .E(access_addr_n[11]), .Y(high_zero_b));
  AND4x1_ASAP7_75t_R u_read (.A(access_valid), .B(access_write_n), .C(high_zero_a), .D(high_zero_b), .Y(read_low));
  NAND3x1_ASAP7_75t_R u_status (.A(read_low), .B(access_addr_n[1]), .C(access_addr_low[0]), .Y(status_read_n));
  NAND3x1_ASAP7_75t_R u_enable (.A(read_low), .B(access_addr_low[1]), .C(access_addr_n[0]), .Y(enable_read_n));
  NAND3x1_ASAP7_75t_R u_irq_status (.A(read_low), .B(access_addr_low[1]), .C(access_addr_low[0]), .Y(irq_status_read_n));

  // STATUS 15:8
  // The OR gates in front of read_data are SLVT, since the read multiplexer leaves them little slack.
  for (genvar p = 0; p < 8; p++) begin : g_degraded
    NOR2x1_ASAP7_75t_R u_term (.A(status_read_n), .B(degraded_n[p]), .Y(degraded_term[p]));
    OR2x2_ASAP7_75t_SL u_or (.A(read_data_degraded_old[p]), .B(degraded_term[p]), .Y(read_data_degraded_new[p]));
  end

  // IRQ BIT 3
  // Both terms are joined ahead of the old D net, which is late, so that it passes one two-input gate.
  OAI22x1_ASAP7_75t_R u_bit3_term (.A1(enable_read_n), .A2(irq_degraded_enable_n), .B1(irq_status_read_n),
                                   .B2(irq_degraded_n), .Y(bit3_term));
  OR2x2_ASAP7_75t_SL u_bit3 (.A(read_data_3_old), .B(bit3_term), .Y(read_data_3_new));

  // INTERRUPT
  NOR3x1_ASAP7_75t_R u_fault_term (.A(reset_n_n), .B(irq_degraded_enable_n), .C(irq_degraded_n), .Y(fault_term));
  OR2x2_ASAP7_75t_R u_fault (.A(fault_irq_old), .B(fault_term), .Y(fault_irq_new));

endmodule
