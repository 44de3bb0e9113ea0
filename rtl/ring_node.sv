// ============================================================================
// ring_node.sv   Register ring node and ring side of the core crossing
// ============================================================================

module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        crossing_rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [7:0]  NODE_ADDRESS    = 8'h01;
  localparam logic [15:0] STATUS_ADDRESS  = 16'hFFFC;
  localparam logic [15:0] COMMAND_ADDRESS = 16'h0008;

  typedef enum logic [1:0] {
    ROUTE_PASS,
    ROUTE_DECIDE,
    ROUTE_TAKE,
    ROUTE_DROP
  } route_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECIDE,
    ACCESS_WAIT,
    ACCESS_READY,
    ACCESS_SEND
  } access_t;

  logic [2:0]  in_index;
  route_t      route;
  route_t      byte_route;
  access_t     access_state;
  logic        held_valid;
  logic [7:0]  held_data;
  logic [2:0]  send_index;
  logic [7:0]  send_byte;
  logic        sending;
  logic        busy;
  logic        in_start;
  logic        in_gap;
  logic        in_framed;
  logic        pass_byte;
  logic        decide_byte;
  logic        deciding;
  logic        discard;
  logic        acknowledge_sync;
  logic        acknowledged;
  logic        clear_counters;
  logic [7:0]  discard_count;
  logic [5:0]  packet_tag;
  logic        packet_write;
  logic [15:0] packet_address;
  logic [31:0] packet_data;
  logic        answer_error;

  assign request_write   = packet_write;
  assign request_address = packet_address;
  assign request_data    = packet_data;

  // --------------------------------------------------------------------------
  // Input packet framing
  // --------------------------------------------------------------------------

  assign busy     = access_state != ACCESS_IDLE;
  assign in_start = ring_in_valid & (in_index == 3'd0) & in_framed;
  assign in_gap   = ~ring_in_valid & (in_index != 3'd0);

  // After a reset the node may wake in the middle of a packet, so it frames
  // packets only from the first idle cycle on and drops what comes before.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_framed <= 1'b0;
    end else if (!ring_in_valid) begin
      in_framed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_index <= 3'd0;
    end else if (ring_in_valid) begin
      in_index <= in_index + 3'd1;
    end else begin
      in_index <= 3'd0;
    end
  end

  // A packet for this node is held back one byte until its kind shows
  // whether it is a request to take off or a response to pass on.
  always_comb begin
    if (!in_framed) begin
      byte_route = ROUTE_DROP;
    end else if (in_start) begin
      if (busy) begin
        byte_route = ROUTE_DROP;
      end else if (ring_in_data == NODE_ADDRESS) begin
        byte_route = ROUTE_DECIDE;
      end else begin
        byte_route = ROUTE_PASS;
      end
    end else if (route == ROUTE_DECIDE) begin
      byte_route = ring_in_data[1] ? ROUTE_PASS : ROUTE_TAKE;
    end else begin
      byte_route = route;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      route <= ROUTE_PASS;
    end else if (ring_in_valid) begin
      route <= byte_route;
    end
  end

  assign pass_byte   = ring_in_valid & (byte_route == ROUTE_PASS);
  assign decide_byte = ring_in_valid & (byte_route == ROUTE_DECIDE);
  assign deciding    = held_valid & (route == ROUTE_DECIDE);

  // --------------------------------------------------------------------------
  // Output register and held byte
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
      held_valid     <= 1'b0;
      held_data      <= 8'd0;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= send_byte;
    end else if (deciding) begin
      ring_out_valid <= pass_byte;
      ring_out_data  <= pass_byte ? held_data : 8'd0;
      held_valid     <= pass_byte;
      held_data      <= ring_in_data;
    end else if (held_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= held_data;
      held_valid     <= pass_byte | decide_byte;
      held_data      <= ring_in_data;
    end else begin
      ring_out_valid <= pass_byte;
      ring_out_data  <= pass_byte ? ring_in_data : 8'd0;
      held_valid     <= decide_byte;
      held_data      <= ring_in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (ring_in_valid && byte_route == ROUTE_TAKE) begin
      case (in_index)
        3'd1: begin
          packet_tag   <= ring_in_data[7:2];
          packet_write <= ring_in_data[0];
        end
        3'd2: packet_address[7:0]  <= ring_in_data;
        3'd3: packet_address[15:8] <= ring_in_data;
        3'd4: packet_data[7:0]     <= ring_in_data;
        3'd5: packet_data[15:8]    <= ring_in_data;
        3'd6: packet_data[23:16]   <= ring_in_data;
        default: packet_data[31:24] <= ring_in_data;
      endcase
    end else if (access_state == ACCESS_DECIDE) begin
      if (packet_address == STATUS_ADDRESS) begin
        if (!packet_write) begin
          packet_data <= {23'd0, crossing_rst, discard_count};
        end
      end else if (crossing_rst) begin
        packet_data <= 32'd0;
      end
    end else if (access_state == ACCESS_WAIT) begin
      if (crossing_rst || (acknowledged && response_error)) begin
        packet_data <= 32'd0;
      end else if (acknowledged && !packet_write) begin
        packet_data <= response_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  synchronizer u_sync_acknowledge (
    .clk (clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  assign acknowledged = acknowledge_sync == request_toggle;

  // The response waits for one idle input cycle, so it never lands on a
  // packet that is still being passed.
  assign sending = (access_state == ACCESS_SEND)
                 | ((access_state == ACCESS_READY) & ~ring_in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      answer_error <= 1'b0;
      send_index   <= 3'd0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (ring_in_valid && byte_route == ROUTE_TAKE && in_index == 3'd7) begin
            access_state <= ACCESS_DECIDE;
          end
        end
        ACCESS_DECIDE: begin
          if (packet_address == STATUS_ADDRESS) begin
            answer_error <= 1'b0;
            access_state <= ACCESS_READY;
          end else if (crossing_rst) begin
            answer_error <= 1'b1;
            access_state <= ACCESS_READY;
          end else begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (crossing_rst) begin
            answer_error <= 1'b1;
            access_state <= ACCESS_READY;
          end else if (acknowledged) begin
            answer_error <= response_error;
            access_state <= ACCESS_READY;
          end
        end
        default: begin
          if (sending) begin
            send_index   <= send_index + 3'd1;
            access_state <= (send_index == 3'd7) ? ACCESS_IDLE : ACCESS_SEND;
          end
        end
      endcase
    end
  end

  // The core half of the crossing is reset whenever the ring side is, so
  // the toggle only flips while both halves are out of reset.
  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      request_toggle <= 1'b0;
    end else if (access_state == ACCESS_DECIDE && packet_address != STATUS_ADDRESS) begin
      request_toggle <= ~request_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Response bytes
  // --------------------------------------------------------------------------

  always_comb begin
    case (send_index)
      3'd0:    send_byte = NODE_ADDRESS;
      3'd1:    send_byte = {packet_tag, 1'b1, answer_error};
      3'd2:    send_byte = packet_address[7:0];
      3'd3:    send_byte = packet_address[15:8];
      3'd4:    send_byte = packet_data[7:0];
      3'd5:    send_byte = packet_data[15:8];
      3'd6:    send_byte = packet_data[23:16];
      default: send_byte = packet_data[31:24];
    endcase
  end

  // --------------------------------------------------------------------------
  // Discarded packet count
  // --------------------------------------------------------------------------

  assign discard = (in_start & busy)
                 | (in_gap & (route == ROUTE_DECIDE || route == ROUTE_TAKE));

  // The count lives on the ring side, so it is cleared here when the core
  // accepts a CLEAR_COUNTERS write passing through this node.
  assign clear_counters = (access_state == ACCESS_WAIT)
                        & ~crossing_rst
                        & acknowledged
                        & ~response_error
                        & packet_write
                        & (packet_address == COMMAND_ADDRESS)
                        & packet_data[1];

  always_ff @(posedge clk) begin
    if (crossing_rst || clear_counters) begin
      discard_count <= 8'd0;
    end else if (discard && discard_count != 8'hFF) begin
      discard_count <= discard_count + 8'd1;
    end
  end

endmodule
