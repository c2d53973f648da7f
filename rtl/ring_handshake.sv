// Ring side of the access handshake

module ring_handshake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_running,

  // request from the packet parser, valid with its last byte
  input  logic        request_end,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,

  // completion toward the response sender
  output logic        complete,
  output logic [3:0]  complete_code,
  output logic [31:0] complete_data,

  // crossing to the core side
  output logic        request,
  output logic        hold_write,
  output logic [15:0] hold_address,
  output logic [31:0] hold_data,
  input  logic [1:0]  core_state,
  input  logic        core_error,
  input  logic [31:0] core_read_data
);

  localparam logic [1:0] CORE_IDLE = 2'b00;
  localparam logic [1:0] CORE_DONE = 2'b11;
  localparam logic [1:0] CORE_CLEARING = 2'b10;

  localparam logic [3:0] CODE_WRITE_DONE = 4'h8;
  localparam logic [3:0] CODE_READ_DONE = 4'h9;
  localparam logic [3:0] CODE_ERROR = 4'hC;

  localparam logic [1:0] SIDE_IDLE = 2'd0;
  localparam logic [1:0] SIDE_LOADED = 2'd1;
  localparam logic [1:0] SIDE_WAIT = 2'd2;
  localparam logic [1:0] SIDE_TIMED_OUT = 2'd3;

  logic [1:0] side_state;
  logic [5:0] timer;
  logic [1:0] state_synchronized;
  logic [1:0] state_previous;
  logic       core_idle;
  logic       core_done;
  logic       available;
  logic       reject;
  logic       finish;
  logic       expire;

  // Synchronize the core state, reset to the clearing code so that a ring reset waits for idle
  bit_synchronizer #(
    .RESET_VALUE (CORE_CLEARING[0])
  ) u_state0_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_state[0]),
    .data_out (state_synchronized[0])
  );

  bit_synchronizer #(
    .RESET_VALUE (CORE_CLEARING[1])
  ) u_state1_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_state[1]),
    .data_out (state_synchronized[1])
  );

  // Trust a state only when two samples agree. A core reset in the busy state
  // changes both bits, and one sample may then show a false code.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_previous <= CORE_CLEARING;
    end else begin
      state_previous <= state_synchronized;
    end
  end

  assign core_idle = state_synchronized == CORE_IDLE && state_previous == CORE_IDLE;
  assign core_done = state_synchronized == CORE_DONE && state_previous == CORE_DONE;
  assign available = side_state == SIDE_IDLE && core_running && core_idle;

  // Load the holding registers only while the handshake is idle
  always_ff @(posedge clk) begin
    if (request_end && available) begin
      hold_write <= request_write;
      hold_address <= request_address;
      hold_data <= request_data;
    end
  end

  // Decide the outcome of the access
  assign reject = request_end && !available;
  assign finish = side_state == SIDE_WAIT && (!core_running || core_done);
  assign expire = side_state == SIDE_WAIT && !finish && timer == 6'd63;

  always_comb begin
    complete = reject || finish || expire;
    complete_code = CODE_ERROR;
    complete_data = '0;
    if (finish && core_running && !core_error) begin
      complete_code = hold_write ? CODE_WRITE_DONE : CODE_READ_DONE;
      if (!hold_write) begin
        complete_data = core_read_data;
      end
    end
  end

  // Keep a timed-out request raised until the core finishes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_state <= SIDE_IDLE;
      request <= 1'b0;
      timer <= '0;
    end else begin
      case (side_state)
        SIDE_IDLE: begin
          if (request_end && available) begin
            side_state <= SIDE_LOADED;
          end
        end
        // Raise the request a cycle after the holding registers load, so they are settled first
        SIDE_LOADED: begin
          side_state <= SIDE_WAIT;
          request <= 1'b1;
          timer <= '0;
        end
        SIDE_WAIT: begin
          if (finish) begin
            side_state <= SIDE_IDLE;
            request <= 1'b0;
          end else if (expire) begin
            side_state <= SIDE_TIMED_OUT;
          end else begin
            timer <= timer + 6'd1;
          end
        end
        SIDE_TIMED_OUT: begin
          if (!core_running || core_done) begin
            side_state <= SIDE_IDLE;
            request <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
