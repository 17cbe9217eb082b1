// Register ring node in ring_clk, with a four-phase crossing of its accesses into clk.
module ring_node
  import mac_pkg::*;
(
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,         // synchronized
  input  logic        main_rst_n_ring,    // rst_n synchronized to ring_clk
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // MAIN DOMAIN
  input  logic        clk,
  input  logic        rst_n,              // synchronized
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    REQUEST,
    WAIT,
    HEADER,
    RESPONSE
  } state_t;

  state_t      state;
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_second;
  logic        header_ours;
  logic        frame_ours;
  logic        pass;
  logic        response_start;
  logic [30:24] header_high;          // write and node
  logic [21:0] header_low;            // register address and zero field
  logic [31:0] write_data;
  logic [1:0]  status;
  logic [31:0] reply;
  logic        address_known;

  logic        request;
  logic        acknowledge_ring;
  logic        request_clk;
  logic        acknowledge;
  logic        armed;
  logic        take;
  logic        access_load;

  // RING INPUT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_second <= 1'b0;
      frame_ours <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_second <= in_valid & ~in_second;
      frame_ours <= header_ours;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // FRAME DECODE
  // Only a request header for this node is taken off the ring. Its data word
  // follows the header's decision.
  assign header_ours = in_valid & ~in_second & ~in_data[31] & (in_data[29:24] == RING_NODE_ID);
  assign pass = in_valid & (in_second ? ~frame_ours : ~header_ours);
  assign response_start = (state == HEADER) & ~in_valid & ~ring_in_valid;

  assign address_known = (header_low[11:0] <= REG_INJECT1)
                       | ((header_low[11:0] >= REG_LANE_MAP) & (header_low[11:0] < REG_LANE_MAP + 12'(PARTITIONS)));

  // ACCESS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      status <= RING_OK;
    end else begin
      case (state)
        IDLE: begin
          if (header_ours) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (in_valid && in_second) begin
            state <= REQUEST;
          end else begin
            state <= IDLE;
          end
        end
        REQUEST: begin
          if (!main_rst_n_ring) begin
            status <= RING_IN_RESET;
            state <= HEADER;
          end else if (!address_known) begin
            status <= RING_BAD_ADDRESS;
            state <= HEADER;
          end else if (!acknowledge_ring) begin
            request <= 1'b1;
            status <= RING_OK;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_ring) begin
            request <= 1'b0;
            state <= HEADER;
          end else if (!main_rst_n_ring) begin
            request <= 1'b0;
            status <= RING_IN_RESET;
            state <= HEADER;
          end
        end
        // The response starts only with two free cycles ahead, so a passed
        // frame never cuts it. ring_in_valid is the look-ahead for the second.
        HEADER: begin
          if (response_start) begin
            state <= RESPONSE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == IDLE && header_ours) begin
      header_high <= in_data[30:24];
      header_low <= in_data[21:0];
    end
    if (state == DATA) begin
      write_data <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == REQUEST) begin
      reply <= 32'd0;
    end else if (state == WAIT && acknowledge_ring) begin
      reply <= header_high[30] ? write_data : read_data;
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass | response_start | (state == RESPONSE);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pass) begin
      ring_out_data <= in_data;
    end else if (response_start) begin
      ring_out_data <= {1'b1, header_high, status, header_low};
    end else begin
      ring_out_data <= reply;
    end
  end

  // CROSSING
  sync_cell u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_clk)
  );

  sync_cell u_sync_acknowledge (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  // After a main reset a request is taken only once it has been seen low,
  // so an access raised before the reset is never carried out after it. The
  // access words are loaded a cycle ahead of access_valid, so that the
  // register file can decode the address from registers.
  assign take = request_clk & armed & ~acknowledge & ~access_load & ~access_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      access_load <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | ~request_clk;
      access_load <= take;
      access_valid <= access_load;
      if (access_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_clk) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The ring side holds these stable while the request is high.
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= header_high[30];
      access_addr <= header_low[11:0];
      access_wdata <= write_data;
    end
  end

endmodule
