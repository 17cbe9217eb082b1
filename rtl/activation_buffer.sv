// Activation buffer on a 128 x 64 register file with one write and one read port.
module activation_buffer
  import mac_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        write,
  input  logic [ACT_ADDR_BITS-1:0]    write_address,
  input  logic [WORD_BITS-1:0]        write_data,
  input  logic                        read,
  input  logic [ACT_ADDR_BITS-1:0]    read_address,
  output logic [WORD_BITS-1:0]        read_data
);

  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_128x64 u_regfile (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({WORD_BITS{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
