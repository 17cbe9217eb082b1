// Weight bank of one pair on a single-port 256 x 64 SRAM.
module weight_bank
  import mac_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        read,
  input  logic [BANK_ADDR_BITS-1:0]   read_address,
  input  logic                        write,
  input  logic [BANK_ADDR_BITS-1:0]   write_address,
  input  logic [WORD_BITS-1:0]        write_data,
  output logic [WORD_BITS-1:0]        read_data
);

  logic                        access;
  logic                        memory_clk;
  logic [BANK_ADDR_BITS-1:0]   address;

  // Writes only arrive while the partition is idle, so a write never meets a read.
  assign access = read | write;
  assign address = write ? write_address : read_address;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (memory_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (memory_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
