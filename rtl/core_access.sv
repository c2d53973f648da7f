// Core side of the ring access handshake

module core_access #(
  parameter int N_LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // handshake with the ring side
  input  logic                      ring_request,
  input  logic                      hold_write,
  input  logic [15:0]               hold_address,
  input  logic [31:0]               hold_data,
  output logic [1:0]                core_state,
  output logic                      access_error,
  output logic [31:0]               access_read_data,

  // register file
  output logic                      register_write_next,
  output logic                      register_write,
  output logic [4:0]                register_address,
  output logic [31:0]               register_write_data,
  input  logic                      register_mapped,
  input  logic                      register_configuration,
  input  logic [31:0]               register_read_data,

  // engine control and status
  input  logic                      busy,
  output logic                      start_request,
  output logic                      abort_request,
  output logic                      running,
  input  logic [N_LANES-1:0]        protocol_seen,
  output logic                      protocol_error,

  // lane table reads
  output logic [N_LANES-1:0]        lane_rd_req,
  output logic                      lane_rd_table,
  output logic [9:0]                lane_rd_addr,
  input  logic [N_LANES-1:0]        lane_rd_done,
  input  logic [N_LANES-1:0][31:0]  lane_rd_data,

  // log reads
  output logic                      log_rd_req,
  output logic [10:0]               log_rd_addr,
  input  logic                      log_rd_done,
  input  logic [31:0]               log_rd_data
);

  // Gray-coded handshake state
  localparam logic [1:0] STATE_IDLE = 2'b00;
  localparam logic [1:0] STATE_BUSY = 2'b01;
  localparam logic [1:0] STATE_DONE = 2'b11;
  localparam logic [1:0] STATE_CLEARING = 2'b10;

  localparam logic [1:0] STEP_DECODE = 2'd0;
  localparam logic [1:0] STEP_WRITE = 2'd1;
  localparam logic [1:0] STEP_TABLE_WAIT = 2'd2;
  localparam logic [1:0] STEP_TABLE_RELEASE = 2'd3;

  localparam logic [4:0] ADDRESS_CONTROL = 5'h01;

  logic                 request_synchronized;
  logic [1:0]           step;
  logic                 start_pending;
  logic                 abort_pending;
  logic [N_LANES:0]     table_select;
  logic                 table_step;

  logic                 register_space;
  logic                 step_space;
  logic                 page_space;
  logic                 log_space;
  logic [1:0]           step_lane;
  logic [1:0]           page_lane;
  logic                 step_mapped;
  logic                 page_mapped;
  logic                 log_mapped;
  logic                 control_write;
  logic                 configuration_write;
  logic                 table_read;
  logic                 decode_error;
  logic [N_LANES:0]     decode_select;

  logic                 decode_cycle;
  logic                 table_done;
  logic [31:0]          table_data;

  // Synchronize the ring request, held high in reset so that only a seen rise starts an access
  bit_synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_request_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_request),
    .data_out (request_synchronized)
  );

  // Decode the held address
  assign register_space = hold_address[15:5] == '0;
  assign step_space = hold_address[15:12] == 4'h1 && hold_address[11:10] == 2'b00;
  assign page_space = hold_address[15:12] == 4'h2;
  assign log_space = hold_address[15:11] == 5'b00110;
  assign step_lane = hold_address[9:8];
  assign page_lane = hold_address[11:10];
  assign step_mapped = step_space && 3'(step_lane) < 3'(N_LANES);
  assign page_mapped = page_space && 3'(page_lane) < 3'(N_LANES);
  assign log_mapped = log_space;

  assign control_write = register_space && hold_write && hold_address[4:0] == ADDRESS_CONTROL;
  assign configuration_write = register_space && hold_write && register_configuration && !running;
  assign table_read = !hold_write && (step_mapped || page_mapped || log_mapped);

  always_comb begin
    decode_error = 1'b1;
    if (register_space && register_mapped) begin
      decode_error = hold_write && !control_write && !configuration_write;
    end else if (table_read) begin
      decode_error = 1'b0;
    end
  end

  always_comb begin
    decode_select = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (step_mapped && step_lane == 2'(lane)) begin
        decode_select[lane] = 1'b1;
      end
      if (page_mapped && page_lane == 2'(lane)) begin
        decode_select[lane] = 1'b1;
      end
    end
    decode_select[N_LANES] = log_mapped;
  end

  assign decode_cycle = core_state == STATE_BUSY && step == STEP_DECODE;

  // Register file port
  assign register_address = hold_address[4:0];
  assign register_write_data = hold_data;
  assign register_write_next = decode_cycle && !decode_error && configuration_write;
  assign register_write = core_state == STATE_BUSY && step == STEP_WRITE;

  // Select the answering table
  assign table_done = |(table_select & {log_rd_done, lane_rd_done});

  always_comb begin
    table_data = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (table_select[lane]) begin
        table_data = lane_rd_data[lane];
      end
    end
    if (table_select[N_LANES]) begin
      table_data = log_rd_data;
    end
  end

  // Run the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= STATE_CLEARING;
      step <= STEP_DECODE;
    end else begin
      case (core_state)
        STATE_IDLE: begin
          if (request_synchronized) begin
            core_state <= STATE_BUSY;
            step <= STEP_DECODE;
          end
        end
        STATE_BUSY: begin
          case (step)
            STEP_DECODE: begin
              if (decode_error) begin
                core_state <= STATE_DONE;
              end else if (table_read) begin
                step <= STEP_TABLE_WAIT;
              end else if (configuration_write) begin
                step <= STEP_WRITE;
              end else begin
                core_state <= STATE_DONE;
              end
            end
            STEP_WRITE: begin
              core_state <= STATE_DONE;
            end
            STEP_TABLE_WAIT: begin
              if (table_done) begin
                step <= STEP_TABLE_RELEASE;
              end
            end
            default: begin
              if (!table_done) begin
                core_state <= STATE_DONE;
              end
            end
          endcase
        end
        STATE_DONE: begin
          if (!request_synchronized) begin
            core_state <= STATE_CLEARING;
          end
        end
        default: begin
          if (!request_synchronized) begin
            core_state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Raise the table request until the table answers
  assign table_step = core_state == STATE_BUSY && step == STEP_TABLE_WAIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_select <= '0;
      lane_rd_req <= '0;
      log_rd_req <= 1'b0;
    end else if (decode_cycle) begin
      table_select <= decode_error ? '0 : decode_select & {N_LANES+1{table_read}};
      lane_rd_req <= decode_error ? '0 : decode_select[N_LANES-1:0] & {N_LANES{table_read}};
      log_rd_req <= !decode_error && table_read && decode_select[N_LANES];
    end else if (table_step && table_done) begin
      lane_rd_req <= '0;
      log_rd_req <= 1'b0;
    end
  end

  // Table address registers
  always_ff @(posedge clk) begin
    if (decode_cycle) begin
      lane_rd_table <= page_space;
      lane_rd_addr <= page_space ? hold_address[9:0] : {2'b00, hold_address[7:0]};
      log_rd_addr <= hold_address[10:0];
    end
  end

  // Result holding registers, without reset
  always_ff @(posedge clk) begin
    if (decode_cycle) begin
      access_error <= decode_error;
      if (!hold_write && !table_read) begin
        access_read_data <= register_read_data;
      end
    end else if (table_step && table_done) begin
      access_read_data <= lane_rd_table || table_select[N_LANES] ? table_data : {15'b0, table_data[16:0]};
    end
  end

  // Hold start and abort until the sequencer shows it took them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (decode_cycle && control_write && hold_data[0] && !running) begin
      start_pending <= 1'b1;
    end else if (busy) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
    end else if (decode_cycle && control_write && hold_data[1] && running) begin
      abort_pending <= 1'b1;
    end else if (!running) begin
      abort_pending <= 1'b0;
    end
  end

  assign start_request = start_pending;
  assign abort_request = abort_pending;
  assign running = busy || start_pending;

  // Keep the protocol error flag until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protocol_error <= 1'b0;
    end else if (decode_cycle && control_write && hold_data[0] && !running) begin
      protocol_error <= 1'b0;
    end else if (|protocol_seen) begin
      protocol_error <= 1'b1;
    end
  end

endmodule
