// Top of the array: loaders, result collector, registers, ring node and eight partitions.
module mac_array
  import mac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   act_valid,
  output logic                   act_ready,
  input  logic [WORD_BITS-1:0]   act_data,

  input  logic                   wgt_valid,
  output logic                   wgt_ready,
  input  logic [WORD_BITS-1:0]   wgt_data,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_BITS-1:0] res_data,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data,

  output logic                   fault_irq,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,         // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CONFIG_BITS = 8 + MAP_BITS + 1 + LANE_BITS + 5 + 2 + 8;
  localparam int RETURN_BITS = PART_RESULT_BITS + 2 + LANE_BITS + 2 + 16 + MAP_BITS + LANES;

  // RESETS
  logic rst_n_main;
  logic rst_n_top;
  logic ring_rst_n_sync;
  logic main_rst_n_ring;

  // UNITS
  logic                                        broadcast_valid;
  logic [WORD_BITS-1:0]                        broadcast_data;
  logic                                        close_request;
  logic                                        stream_closed;
  logic                                        loader_empty;
  logic                                        credits_full;
  logic [7:0]                                  vector_last;
  logic                                        load_begin;
  logic [BANK_ADDR_BITS-1:0]                   load_start;
  logic [BANK_ADDR_BITS-1:0]                   load_last;
  logic                                        load_done;
  logic [PARTITIONS-1:0]                       write_valid;
  logic [1:0]                                  write_bank;
  logic [BANK_ADDR_BITS-1:0]                   write_addr;
  logic [WORD_BITS-1:0]                        write_data;
  logic                                        access_valid;
  logic                                        access_write;
  logic [11:0]                                 access_addr;
  logic [31:0]                                 access_wdata;
  logic [31:0]                                 read_data;
  logic [PARTITIONS-1:0]                       flt_taken;
  logic [PARTITIONS-1:0]                       cfg_map_valid;
  logic [MAP_BITS-1:0]                         cfg_map_data;
  logic [PARTITIONS-1:0]                       cfg_inj_valid;
  logic                                        cfg_inj_slot;
  logic [LANE_BITS-1:0]                        cfg_inj_lane;
  logic [4:0]                                  cfg_inj_bit;
  logic [1:0]                                  cfg_inj_mode;
  logic [7:0]                                  cfg_inj_word;
  logic [PARTITIONS-1:0]                       res_credit;

  // BACK FROM THE CENTRE STAGE
  logic [PARTITIONS-1:0]                       credit_return;
  logic [PARTITIONS-1:0]                       part_res_valid;
  logic [PARTITIONS-1:0]                       part_flt_valid;
  logic [PARTITIONS-1:0]                       part_idle;
  logic [PARTITIONS-1:0][PART_RESULT_BITS-1:0] part_res_data;
  logic [PARTITIONS-1:0][1:0]                  part_flt_pair;
  logic [PARTITIONS-1:0][LANE_BITS-1:0]        part_flt_lane;
  logic [PARTITIONS-1:0][1:0]                  part_flt_class;
  logic [PARTITIONS-1:0][15:0]                 part_flt_vector;
  logic [PARTITIONS-1:0][MAP_BITS-1:0]         part_map_live;
  logic [PARTITIONS-1:0][LANES-1:0]            part_map_retired;
  logic [PARTITIONS-1:0][RETURN_BITS-1:0]      return_data;
  logic [PARTITIONS-1:0][RETURN_BITS-1:0]      spine_return_data;

  // PARTITION SIDE OF THE CENTRE STAGE
  logic [PARTITIONS-1:0]                       spine_act_valid;
  logic [PARTITIONS-1:0][WORD_BITS-1:0]        spine_act_data;
  logic [PARTITIONS-1:0]                       spine_wgt_valid;
  logic [PARTITIONS-1:0][1:0]                  spine_wgt_bank;
  logic [PARTITIONS-1:0][BANK_ADDR_BITS-1:0]   spine_wgt_addr;
  logic [PARTITIONS-1:0][WORD_BITS-1:0]        spine_wgt_data;
  logic [PARTITIONS-1:0][7:0]                  spine_veclen;
  logic [PARTITIONS-1:0]                       spine_map_valid;
  logic [PARTITIONS-1:0][MAP_BITS-1:0]         spine_map_data;
  logic [PARTITIONS-1:0]                       spine_inj_valid;
  logic [PARTITIONS-1:0]                       spine_inj_slot;
  logic [PARTITIONS-1:0][LANE_BITS-1:0]        spine_inj_lane;
  logic [PARTITIONS-1:0][4:0]                  spine_inj_bit;
  logic [PARTITIONS-1:0][1:0]                  spine_inj_mode;
  logic [PARTITIONS-1:0][7:0]                  spine_inj_word;
  logic [PARTITIONS-1:0]                       spine_flt_taken;
  logic [PARTITIONS-1:0]                       spine_res_credit;
  logic [PARTITIONS-1:0]                       spine_act_credit;
  logic [PARTITIONS-1:0]                       spine_idle;
  logic [PARTITIONS-1:0]                       spine_res_valid;
  logic [PARTITIONS-1:0][PART_RESULT_BITS-1:0] spine_res_data;
  logic [PARTITIONS-1:0]                       spine_flt_valid;
  logic [PARTITIONS-1:0][1:0]                  spine_flt_pair;
  logic [PARTITIONS-1:0][LANE_BITS-1:0]        spine_flt_lane;
  logic [PARTITIONS-1:0][1:0]                  spine_flt_class;
  logic [PARTITIONS-1:0][15:0]                 spine_flt_vector;
  logic [PARTITIONS-1:0][MAP_BITS-1:0]         spine_map_live;
  logic [PARTITIONS-1:0][LANES-1:0]            spine_map_retired;
  logic [PARTITIONS-1:0][LANE_PAIRS-1:0]       spine_flt_drop;
  logic [PARTITIONS-1:0][LANE_PAIRS-1:0]       spine_flt_drop_uncorrectable;
  // The drops go by pair, then partition, so that a return register's last index modulo the partitions
  // names its partition.
  logic [LANE_PAIRS-1:0][PARTITIONS-1:0]       spine_drop_by_pair;
  logic [LANE_PAIRS-1:0][PARTITIONS-1:0]       spine_drop_uncorrectable_by_pair;
  logic [LANE_PAIRS-1:0][PARTITIONS-1:0]       part_drop_by_pair;
  logic [LANE_PAIRS-1:0][PARTITIONS-1:0]       part_drop_uncorrectable_by_pair;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS-1:0][PART_SCAN_CHAINS-1:0] spine_scan_out;    // tied low inside, stitched later
  /* verilator lint_on UNUSEDSIGNAL */

  // RESET SYNCHRONIZERS
  // The activation loader and the partitions take rst_n_main, every other unit of the main domain
  // rst_n_top, which stays low for at least two cycles (main_reset_sync).
  main_reset_sync u_reset_main (
    .clk          (clk),
    .reset_n      (rst_n),
    .reset_n_sync (rst_n_main),
    .reset_n_top  (rst_n_top)
  );

  reset_sync u_reset_ring (
    .clk          (ring_clk),
    .reset_n      (ring_rst_n),
    .reset_n_sync (ring_rst_n_sync)
  );

  reset_sync u_reset_main_ring (
    .clk          (ring_clk),
    .reset_n      (rst_n),
    .reset_n_sync (main_rst_n_ring)
  );

  // ACTIVATIONS
  act_loader u_act_loader (
    .clk             (clk),
    .rst_n           (rst_n_main),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .act_data        (act_data),
    .vector_last     (vector_last),
    .close_request   (close_request),
    .stream_closed   (stream_closed),
    .loader_empty    (loader_empty),
    .credits_full    (credits_full),
    .credit_return   (credit_return),
    .broadcast_valid (broadcast_valid),
    .broadcast_data  (broadcast_data)
  );

  // WEIGHTS
  weight_loader u_weight_loader (
    .clk         (clk),
    .rst_n       (rst_n_top),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .wgt_data    (wgt_data),
    .load_begin  (load_begin),
    .load_start  (load_start),
    .load_last   (load_last),
    .load_done   (load_done),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  // RESULTS
  result_collector u_result_collector (
    .clk         (clk),
    .rst_n       (rst_n_top),
    .part_valid  (part_res_valid),
    .part_data   (part_res_data),
    .part_credit (res_credit),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

  // REGISTERS
  register_file u_register_file (
    .clk            (clk),
    .rst_n          (rst_n_top),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .read_data      (read_data),
    .close_request  (close_request),
    .stream_closed  (stream_closed),
    .loader_empty   (loader_empty),
    .credits_full   (credits_full),
    .vector_last    (vector_last),
    .load_begin     (load_begin),
    .load_start     (load_start),
    .load_last      (load_last),
    .load_done      (load_done),
    .part_idle      (part_idle),
    .flt_valid      (part_flt_valid),
    .flt_pair       (part_flt_pair),
    .flt_lane       (part_flt_lane),
    .flt_class      (part_flt_class),
    .flt_vector     (part_flt_vector),
    .flt_drop       (part_drop_by_pair),
    .flt_drop_uncorrectable (part_drop_uncorrectable_by_pair),
    .map_live       (part_map_live),
    .map_retired    (part_map_retired),
    .flt_taken      (flt_taken),
    .cfg_map_valid  (cfg_map_valid),
    .cfg_map_data   (cfg_map_data),
    .cfg_inj_valid  (cfg_inj_valid),
    .cfg_inj_slot   (cfg_inj_slot),
    .cfg_inj_lane   (cfg_inj_lane),
    .cfg_inj_bit    (cfg_inj_bit),
    .cfg_inj_mode   (cfg_inj_mode),
    .cfg_inj_word   (cfg_inj_word),
    .fault_irq      (fault_irq)
  );

  // REGISTER RING
  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n_sync),
    .main_rst_n_ring (main_rst_n_ring),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst_n           (rst_n_top),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .read_data       (read_data)
  );

  // COLUMN STAGES TOWARD THE PARTITIONS
  // Each column of two partitions has its own copy of the broadcast stage, placed on the spine under it,
  // so that the wires to the partition pins stay short. Column c holds partitions c and c + COLUMNS.
  localparam int COLUMNS = PARTITIONS / 2;

  logic [COLUMNS-1:0]                          column_act_valid;
  logic [COLUMNS-1:0][WORD_BITS-1:0]           column_act_data;
  logic [COLUMNS-1:0][1:0]                     column_wgt_valid;
  logic [COLUMNS-1:0][1:0]                     column_wgt_bank;
  logic [COLUMNS-1:0][BANK_ADDR_BITS-1:0]      column_wgt_addr;
  logic [COLUMNS-1:0][WORD_BITS-1:0]           column_wgt_data;
  logic [COLUMNS-1:0][7:0]                     column_control;
  logic [COLUMNS-1:0][CONFIG_BITS-1:0]         column_config;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    spine_register #(
      .CONTROL_BITS (1),
      .DATA_BITS    (WORD_BITS)
    ) u_act (
      .clk         (clk),
      .rst_n       (rst_n_top),
      .control_in  (broadcast_valid),
      .data_in     (broadcast_data),
      .control_out (column_act_valid[c]),
      .data_out    (column_act_data[c])
    );

    spine_register #(
      .CONTROL_BITS (2),
      .DATA_BITS    (2 + BANK_ADDR_BITS + WORD_BITS)
    ) u_weight (
      .clk         (clk),
      .rst_n       (rst_n_top),
      .control_in  ({write_valid[c + COLUMNS], write_valid[c]}),
      .data_in     ({write_bank, write_addr, write_data}),
      .control_out (column_wgt_valid[c]),
      .data_out    ({column_wgt_bank[c], column_wgt_addr[c], column_wgt_data[c]})
    );

    spine_register #(
      .CONTROL_BITS (8),
      .DATA_BITS    (CONFIG_BITS)
    ) u_config (
      .clk         (clk),
      .rst_n       (rst_n_top),
      .control_in  ({cfg_map_valid[c + COLUMNS], cfg_map_valid[c], cfg_inj_valid[c + COLUMNS], cfg_inj_valid[c],
                     flt_taken[c + COLUMNS], flt_taken[c], res_credit[c + COLUMNS], res_credit[c]}),
      .data_in     ({vector_last, cfg_map_data, cfg_inj_slot, cfg_inj_lane, cfg_inj_bit, cfg_inj_mode, cfg_inj_word}),
      .control_out (column_control[c]),
      .data_out    (column_config[c])
    );
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      spine_act_valid[p] = column_act_valid[p % COLUMNS];
      spine_act_data[p] = column_act_data[p % COLUMNS];
      spine_wgt_valid[p] = column_wgt_valid[p % COLUMNS][p / COLUMNS];
      spine_wgt_bank[p] = column_wgt_bank[p % COLUMNS];
      spine_wgt_addr[p] = column_wgt_addr[p % COLUMNS];
      spine_wgt_data[p] = column_wgt_data[p % COLUMNS];
      spine_map_valid[p] = column_control[p % COLUMNS][6 + p / COLUMNS];
      spine_inj_valid[p] = column_control[p % COLUMNS][4 + p / COLUMNS];
      spine_flt_taken[p] = column_control[p % COLUMNS][2 + p / COLUMNS];
      spine_res_credit[p] = column_control[p % COLUMNS][p / COLUMNS];
      {spine_veclen[p], spine_map_data[p], spine_inj_slot[p], spine_inj_lane[p], spine_inj_bit[p], spine_inj_mode[p],
       spine_inj_word[p]} = column_config[p % COLUMNS];
    end
  end

  // CENTRE STAGE FROM THE PARTITIONS
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      spine_return_data[p] = {spine_res_data[p], spine_flt_pair[p], spine_flt_lane[p], spine_flt_class[p], spine_flt_vector[p], spine_map_live[p], spine_map_retired[p]};
      {part_res_data[p], part_flt_pair[p], part_flt_lane[p], part_flt_class[p], part_flt_vector[p], part_map_live[p], part_map_retired[p]} = return_data[p];
      for (int q = 0; q < LANE_PAIRS; q++) begin
        spine_drop_by_pair[q][p] = spine_flt_drop[p][q];
        spine_drop_uncorrectable_by_pair[q][p] = spine_flt_drop_uncorrectable[p][q];
      end
    end
  end

  spine_register #(
    .CONTROL_BITS ((4 + 2 * LANE_PAIRS) * PARTITIONS),
    .DATA_BITS    (PARTITIONS * RETURN_BITS)
  ) u_centre_return (
    .clk         (clk),
    .rst_n       (rst_n_top),
    .control_in  ({spine_drop_uncorrectable_by_pair, spine_drop_by_pair, spine_act_credit, spine_res_valid, spine_flt_valid, spine_idle}),
    .data_in     (spine_return_data),
    .control_out ({part_drop_uncorrectable_by_pair, part_drop_by_pair, credit_return, part_res_valid, part_flt_valid, part_idle}),
    .data_out    (return_data)
  );

  // PARTITIONS
  lane_partition u_part0 (
    .clk           (clk),
    .rst_n         (rst_n_main),
    .act_valid     (spine_act_valid[0]),
    .act_data      (spine_act_data[0]),
    .act_credit    (spine_act_credit[0]),
    .wgt_valid     (spine_wgt_valid[0]),
    .wgt_bank      (spine_wgt_bank[0]),
    .wgt_addr      (spine_wgt_addr[0]),
    .wgt_data      (spine_wgt_data[0]),
    .cfg_veclen    (spine_veclen[0]),
    .cfg_map_valid (spine_map_valid[0]),
    .cfg_map_data  (spine_map_data[0]),
    .cfg_inj_valid (spine_inj_valid[0]),
    .cfg_inj_slot  (spine_inj_slot[0]),
    .cfg_inj_lane  (spine_inj_lane[0]),
    .cfg_inj_bit   (spine_inj_bit[0]),
    .cfg_inj_mode  (spine_inj_mode[0]),
    .cfg_inj_word  (spine_inj_word[0]),
    .cfg_idle      (spine_idle[0]),
    .res_valid     (spine_res_valid[0]),
    .res_data      (spine_res_data[0]),
    .res_credit    (spine_res_credit[0]),
    .flt_valid     (spine_flt_valid[0]),
    .flt_pair      (spine_flt_pair[0]),
    .flt_lane      (spine_flt_lane[0]),
    .flt_class     (spine_flt_class[0]),
    .flt_vector    (spine_flt_vector[0]),
    .flt_taken     (spine_flt_taken[0]),
    .flt_drop      (spine_flt_drop[0]),
    .flt_drop_uncorrectable (spine_flt_drop_uncorrectable[0]),
    .map_live      (spine_map_live[0]),
    .map_retired   (spine_map_retired[0]),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (spine_scan_out[0])
  );

  lane_partition u_part1 (
    .clk           (clk),
    .rst_n         (rst_n_main),
    .act_valid     (spine_act_valid[1]),
    .act_data      (spine_act_data[1]),
    .act_credit    (spine_act_credit[1]),
    .wgt_valid     (spine_wgt_valid[1]),
    .wgt_bank      (spine_wgt_bank[1]),
    .wgt_addr      (spine_wgt_addr[1]),
    .wgt_data      (spine_wgt_data[1]),
    .cfg_veclen    (spine_veclen[1]),
    .cfg_map_valid (spine_map_valid[1]),
    .cfg_map_data  (spine_map_data[1]),
    .cfg_inj_valid (spine_inj_valid[1]),
    .cfg_inj_slot  (spine_inj_slot[1]),
    .cfg_inj_lane  (spine_inj_lane[1]),
    .cfg_inj_bit   (spine_inj_bit[1]),
    .cfg_inj_mode  (spine_inj_mode[1]),
    .cfg_inj_word  (spine_inj_word[1]),
    .cfg_idle      (spine_idle[1]),
    .res_valid     (spine_res_valid[1]),
    .res_data      (spine_res_data[1]),
    .res_credit    (spine_res_credit[1]),
    .flt_valid     (spine_flt_valid[1]),
    .flt_pair      (spine_flt_pair[1]),
    .flt_lane      (spine_flt_lane[1]),
    .flt_class     (spine_flt_class[1]),
    .flt_vector    (spine_flt_vector[1]),
    .flt_taken     (spine_flt_taken[1]),
    .flt_drop      (spine_flt_drop[1]),
    .flt_drop_uncorrectable (spine_flt_drop_uncorrectable[1]),
    .map_live      (spine_map_live[1]),
    .map_retired   (spine_map_retired[1]),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (spine_scan_out[1])
  );

  lane_partition u_part2 (
    .clk           (clk),
    .rst_n         (rst_n_main),
    .act_valid     (spine_act_valid[2]),
    .act_data      (spine_act_data[2]),
    .act_credit    (spine_act_credit[2]),
    .wgt_valid     (spine_wgt_valid[2]),
    .wgt_bank      (spine_wgt_bank[2]),
    .wgt_addr      (spine_wgt_addr[2]),
    .wgt_data      (spine_wgt_data[2]),
    .cfg_veclen    (spine_veclen[2]),
    .cfg_map_valid (spine_map_valid[2]),
    .cfg_map_data  (spine_map_data[2]),
    .cfg_inj_valid (spine_inj_valid[2]),
    .cfg_inj_slot  (spine_inj_slot[2]),
    .cfg_inj_lane  (spine_inj_lane[2]),
    .cfg_inj_bit   (spine_inj_bit[2]),
    .cfg_inj_mode  (spine_inj_mode[2]),
    .cfg_inj_word  (spine_inj_word[2]),
    .cfg_idle      (spine_idle[2]),
    .res_valid     (spine_res_valid[2]),
    .res_data      (spine_res_data[2]),
    .res_credit    (spine_res_credit[2]),
    .flt_valid     (spine_flt_valid[2]),
    .flt_pair      (spine_flt_pair[2]),
    .flt_lane      (spine_flt_lane[2]),
    .flt_class     (spine_flt_class[2]),
    .flt_vector    (spine_flt_vector[2]),
    .flt_taken     (spine_flt_taken[2]),
    .flt_drop      (spine_flt_drop[2]),
    .flt_drop_uncorrectable (spine_flt_drop_uncorrectable[2]),
    .map_live      (spine_map_live[2]),
    .map_retired   (spine_map_retired[2]),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (spine_scan_out[2])
  );

  lane_partition u_part3 (
    .clk           (clk),
    .rst_n         (rst_n_main),
    .act_valid     (spine_act_valid[3]),
    .act_data      (spine_act_data[3]),
    .act_credit    (spine_act_credit[3]),
    .wgt_valid     (spine_wgt_valid[3]),
    .wgt_bank      (spine_wgt_bank[3]),
    .wgt_addr      (spine_wgt_addr[3]),
    .wgt_data      (spine_wgt_data[3]),
    .cfg_veclen    (spine_veclen[3]),
    .cfg_map_valid (spine_map_valid[3]),
    .cfg_map_data  (spine_map_data[3]),
    .cfg_inj_valid (spine_inj_valid[3]),
    .cfg_inj_slot  (spine_inj_slot[3]),
    .cfg_inj_lane  (spine_inj_lane[3]),
    .cfg_inj_bit   (spine_inj_bit[3]),
    .cfg_inj_mode  (spine_inj_mode[3]),
    .cfg_inj_word  (spine_inj_word[3]),
    .cfg_idle      (spine_idle[3]),
    .res_valid     (spine_res_valid[3]),
    .res_data      (spine_res_data[3]),
    .res_credit    (spine_res_credit[3]),
    .flt_valid     (spine_flt_valid[3]),
    .flt_pair      (spine_flt_pair[3]),
    .flt_lane      (spine_flt_lane[3]),
    .flt_class     (spine_flt_class[3]),
    .flt_vector    (spine_flt_vector[3]),
    .flt_taken     (spine_flt_taken[3]),
    .flt_drop      (spine_flt_drop[3]),
    .flt_drop_uncorrectable (spine_flt_drop_uncorrectable[3]),
    .map_live      (spine_map_live[3]),
    .map_retired   (spine_map_retired[3]),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (spine_scan_out[3])
  );

  lane_partition u_part4 (
    .clk           (clk),
    .rst_n         (rst_n_main),
    .act_valid     (spine_act_valid[4]),
    .act_data      (spine_act_data[4]),
    .act_credit    (spine_act_credit[4]),
    .wgt_valid     (spine_wgt_valid[4]),
    .wgt_bank      (spine_wgt_bank[4]),
    .wgt_addr      (spine_wgt_addr[4]),
    .wgt_data      (spine_wgt_data[4]),
    .cfg_veclen    (spine_veclen[4]),
    .cfg_map_valid (spine_map_valid[4]),
    .cfg_map_data  (spine_map_data[4]),
    .cfg_inj_valid (spine_inj_valid[4]),
    .cfg_inj_slot  (spine_inj_slot[4]),
    .cfg_inj_lane  (spine_inj_lane[4]),
    .cfg_inj_bit   (spine_inj_bit[4]),
    .cfg_inj_mode  (spine_inj_mode[4]),
    .cfg_inj_word  (spine_inj_word[4]),
    .cfg_idle      (spine_idle[4]),
    .res_valid     (spine_res_valid[4]),
    .res_data      (spine_res_data[4]),
    .res_credit    (spine_res_credit[4]),
    .flt_valid     (spine_flt_valid[4]),
    .flt_pair      (spine_flt_pair[4]),
    .flt_lane      (spine_flt_lane[4]),
    .flt_class     (spine_flt_class[4]),
    .flt_vector    (spine_flt_vector[4]),
    .flt_taken     (spine_flt_taken[4]),
    .flt_drop      (spine_flt_drop[4]),
    .flt_drop_uncorrectable (spine_flt_drop_uncorrectable[4]),
    .map_live      (spine_map_live[4]),
    .map_retired   (spine_map_retired[4]),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (spine_scan_out[4])
  );

  lane_partition u_part5 (
    .clk           (clk),
    .rst_n         (rst_n_main),
    .act_valid     (spine_act_valid[5]),
    .act_data      (spine_act_data[5]),
    .act_credit    (spine_act_credit[5]),
    .wgt_valid     (spine_wgt_valid[5]),
    .wgt_bank      (spine_wgt_bank[5]),
    .wgt_addr      (spine_wgt_addr[5]),
    .wgt_data      (spine_wgt_data[5]),
    .cfg_veclen    (spine_veclen[5]),
    .cfg_map_valid (spine_map_valid[5]),
    .cfg_map_data  (spine_map_data[5]),
    .cfg_inj_valid (spine_inj_valid[5]),
    .cfg_inj_slot  (spine_inj_slot[5]),
    .cfg_inj_lane  (spine_inj_lane[5]),
    .cfg_inj_bit   (spine_inj_bit[5]),
    .cfg_inj_mode  (spine_inj_mode[5]),
    .cfg_inj_word  (spine_inj_word[5]),
    .cfg_idle      (spine_idle[5]),
    .res_valid     (spine_res_valid[5]),
    .res_data      (spine_res_data[5]),
    .res_credit    (spine_res_credit[5]),
    .flt_valid     (spine_flt_valid[5]),
    .flt_pair      (spine_flt_pair[5]),
    .flt_lane      (spine_flt_lane[5]),
    .flt_class     (spine_flt_class[5]),
    .flt_vector    (spine_flt_vector[5]),
    .flt_taken     (spine_flt_taken[5]),
    .flt_drop      (spine_flt_drop[5]),
    .flt_drop_uncorrectable (spine_flt_drop_uncorrectable[5]),
    .map_live      (spine_map_live[5]),
    .map_retired   (spine_map_retired[5]),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (spine_scan_out[5])
  );

  lane_partition u_part6 (
    .clk           (clk),
    .rst_n         (rst_n_main),
    .act_valid     (spine_act_valid[6]),
    .act_data      (spine_act_data[6]),
    .act_credit    (spine_act_credit[6]),
    .wgt_valid     (spine_wgt_valid[6]),
    .wgt_bank      (spine_wgt_bank[6]),
    .wgt_addr      (spine_wgt_addr[6]),
    .wgt_data      (spine_wgt_data[6]),
    .cfg_veclen    (spine_veclen[6]),
    .cfg_map_valid (spine_map_valid[6]),
    .cfg_map_data  (spine_map_data[6]),
    .cfg_inj_valid (spine_inj_valid[6]),
    .cfg_inj_slot  (spine_inj_slot[6]),
    .cfg_inj_lane  (spine_inj_lane[6]),
    .cfg_inj_bit   (spine_inj_bit[6]),
    .cfg_inj_mode  (spine_inj_mode[6]),
    .cfg_inj_word  (spine_inj_word[6]),
    .cfg_idle      (spine_idle[6]),
    .res_valid     (spine_res_valid[6]),
    .res_data      (spine_res_data[6]),
    .res_credit    (spine_res_credit[6]),
    .flt_valid     (spine_flt_valid[6]),
    .flt_pair      (spine_flt_pair[6]),
    .flt_lane      (spine_flt_lane[6]),
    .flt_class     (spine_flt_class[6]),
    .flt_vector    (spine_flt_vector[6]),
    .flt_taken     (spine_flt_taken[6]),
    .flt_drop      (spine_flt_drop[6]),
    .flt_drop_uncorrectable (spine_flt_drop_uncorrectable[6]),
    .map_live      (spine_map_live[6]),
    .map_retired   (spine_map_retired[6]),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (spine_scan_out[6])
  );

  lane_partition u_part7 (
    .clk           (clk),
    .rst_n         (rst_n_main),
    .act_valid     (spine_act_valid[7]),
    .act_data      (spine_act_data[7]),
    .act_credit    (spine_act_credit[7]),
    .wgt_valid     (spine_wgt_valid[7]),
    .wgt_bank      (spine_wgt_bank[7]),
    .wgt_addr      (spine_wgt_addr[7]),
    .wgt_data      (spine_wgt_data[7]),
    .cfg_veclen    (spine_veclen[7]),
    .cfg_map_valid (spine_map_valid[7]),
    .cfg_map_data  (spine_map_data[7]),
    .cfg_inj_valid (spine_inj_valid[7]),
    .cfg_inj_slot  (spine_inj_slot[7]),
    .cfg_inj_lane  (spine_inj_lane[7]),
    .cfg_inj_bit   (spine_inj_bit[7]),
    .cfg_inj_mode  (spine_inj_mode[7]),
    .cfg_inj_word  (spine_inj_word[7]),
    .cfg_idle      (spine_idle[7]),
    .res_valid     (spine_res_valid[7]),
    .res_data      (spine_res_data[7]),
    .res_credit    (spine_res_credit[7]),
    .flt_valid     (spine_flt_valid[7]),
    .flt_pair      (spine_flt_pair[7]),
    .flt_lane      (spine_flt_lane[7]),
    .flt_class     (spine_flt_class[7]),
    .flt_vector    (spine_flt_vector[7]),
    .flt_taken     (spine_flt_taken[7]),
    .flt_drop      (spine_flt_drop[7]),
    .flt_drop_uncorrectable (spine_flt_drop_uncorrectable[7]),
    .map_live      (spine_map_live[7]),
    .map_retired   (spine_map_retired[7]),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (spine_scan_out[7])
  );

  assign scan_out = '0;

endmodule
