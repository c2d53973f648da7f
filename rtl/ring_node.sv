// Register ring node

module ring_node #(
  parameter logic [3:0] RING_NODE = 4'h5
) (
  input  logic        clk,
  // The output registers clear synchronously, all others asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_running,

  // ring ports
  input  logic        ring_in_vld,
  input  logic [7:0]  ring_in_dat,
  output logic        ring_out_vld,
  output logic [7:0]  ring_out_dat,

  // crossing to the core side
  output logic        request,
  output logic        hold_write,
  output logic [15:0] hold_address,
  output logic [31:0] hold_data,
  input  logic [1:0]  core_state,
  input  logic        core_error,
  input  logic [31:0] core_read_data
);

  localparam logic [3:0] CODE_WRITE = 4'h1;
  localparam logic [3:0] CODE_READ = 4'h2;

  logic [2:0]  input_position;
  logic        header;
  logic        take;
  logic        consuming;
  logic        consume_byte;
  logic        pass_byte;
  logic        request_byte_valid;
  logic        request_end;
  logic        pending;

  logic        complete;
  logic [3:0]  complete_code;
  logic [31:0] complete_data;

  logic        packet_write;
  logic [15:0] packet_address;
  logic [31:0] packet_data;
  logic        response_ready;
  logic [3:0]  response_code;
  logic        sending;
  logic [2:0]  send_index;
  logic        send_start;
  logic        send_last;
  logic [7:0]  send_byte;

  logic [7:0]  buffer [8];
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [3:0]  buffer_count;
  logic        buffer_empty;
  logic        buffer_push;
  logic        buffer_pop;

  logic [2:0]  output_position;
  logic        output_pass;
  logic        output_valid;
  logic [7:0]  output_byte;

  // Count bytes within a packet, restarting after a gap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_position <= '0;
    end else if (!ring_in_vld || input_position == 3'd6) begin
      input_position <= '0;
    end else begin
      input_position <= input_position + 3'd1;
    end
  end

  // Take a request for this node only when no access or response is pending
  assign header = ring_in_vld && input_position == 3'd0;
  assign take = header && !pending && ring_in_dat[7:4] == RING_NODE
             && (ring_in_dat[3:0] == CODE_WRITE || ring_in_dat[3:0] == CODE_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consuming <= 1'b0;
    end else if (take) begin
      consuming <= 1'b1;
    end else if (!ring_in_vld || input_position == 3'd6) begin
      consuming <= 1'b0;
    end
  end

  assign request_byte_valid = consuming && ring_in_vld;
  assign request_end = request_byte_valid && input_position == 3'd6;
  assign consume_byte = take || request_byte_valid;
  assign pass_byte = ring_in_vld && !consume_byte;

  // Collect the request, keeping its address for the response
  always_ff @(posedge clk) begin
    if (take) begin
      packet_write <= ring_in_dat[3:0] == CODE_WRITE;
    end
    if (request_byte_valid && input_position <= 3'd2) begin
      packet_address <= {packet_address[7:0], ring_in_dat};
    end
    if (complete) begin
      packet_data <= complete_data;
    end else if (request_byte_valid) begin
      packet_data <= {packet_data[23:0], ring_in_dat};
    end
  end

  ring_handshake u_ring_handshake (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_running    (core_running),
    .request_end     (request_end),
    .request_write   (packet_write),
    .request_address (packet_address),
    .request_data    ({packet_data[23:0], ring_in_dat}),
    .complete        (complete),
    .complete_code   (complete_code),
    .complete_data   (complete_data),
    .request         (request),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_data       (hold_data),
    .core_state      (core_state),
    .core_error      (core_error),
    .core_read_data  (core_read_data)
  );

  // Track the pending access from its header to the last response byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
    end else if (consuming && !ring_in_vld) begin
      pending <= 1'b0;
    end else if (send_last) begin
      pending <= 1'b0;
    end
  end

  // Hold the response until the output is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
    end else if (complete) begin
      response_ready <= 1'b1;
    end else if (send_start) begin
      response_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      response_code <= complete_code;
    end
  end

  // Start a response between passing packets, with room for the bytes that arrive meanwhile
  assign send_start = response_ready && !sending && output_position == 3'd0 && buffer_count <= 4'd1;
  assign send_last = sending && send_index == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_index <= '0;
    end else if (send_start) begin
      sending <= 1'b1;
      send_index <= 3'd1;
    end else if (send_last) begin
      sending <= 1'b0;
      send_index <= '0;
    end else if (sending) begin
      send_index <= send_index + 3'd1;
    end
  end

  always_comb begin
    case (send_index)
      3'd0: send_byte = {RING_NODE, response_code};
      3'd1: send_byte = packet_address[15:8];
      3'd2: send_byte = packet_address[7:0];
      3'd3: send_byte = packet_data[31:24];
      3'd4: send_byte = packet_data[23:16];
      3'd5: send_byte = packet_data[15:8];
      default: send_byte = packet_data[7:0];
    endcase
  end

  // Pass-through buffer
  assign buffer_empty = buffer_count == 4'd0;
  assign buffer_push = pass_byte && (send_start || sending || !buffer_empty);
  assign buffer_pop = !send_start && !sending && !buffer_empty;

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[buffer_write] <= ring_in_dat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write <= buffer_write + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + {3'b0, buffer_push} - {3'b0, buffer_pop};
    end
  end

  // Select the next output byte
  assign output_pass = !send_start && !sending && (!buffer_empty || pass_byte);

  always_comb begin
    output_valid = 1'b1;
    if (send_start || sending) begin
      output_byte = send_byte;
    end else if (!buffer_empty) begin
      output_byte = buffer[buffer_read];
    end else if (pass_byte) begin
      output_byte = ring_in_dat;
    end else begin
      output_valid = 1'b0;
      output_byte = '0;
    end
  end

  // Track the position of passed packets on the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_position <= '0;
    end else if (output_pass) begin
      output_position <= output_position == 3'd6 ? 3'd0 : output_position + 3'd1;
    end else if (!send_start && !sending) begin
      output_position <= '0;
    end
  end

  // Output registers, cleared on a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_vld <= 1'b0;
      ring_out_dat <= '0;
    end else begin
      ring_out_vld <= output_valid;
      ring_out_dat <= output_byte;
    end
  end

endmodule
