// Configuration and status registers

module register_file #(
  parameter int N_LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // access from the core side of the handshake
  input  logic                     write_enable,
  input  logic [4:0]               address,
  input  logic [31:0]              write_data,
  output logic                     mapped,
  output logic                     configuration,
  output logic [31:0]              read_data,

  // status
  input  logic                     busy,
  input  logic                     done,
  input  logic                     aborted,
  input  logic                     timed_out,
  input  logic [N_LANES-1:0]       page_full,
  input  logic                     log_full,
  input  logic                     protocol_error,
  input  logic [9:0]               progress_block,
  input  logic [7:0]               progress_wordline,
  input  logic [1:0]               progress_pass,
  input  logic [N_LANES-1:0][9:0]  page_count,
  input  logic [10:0]              log_count,
  input  logic [23:0]              valleys,
  input  logic [18:0]              least_bin,
  input  logic [18:0]              below_bin,
  input  logic [18:0]              above_bin,

  // configuration
  output logic [31:0]              seed,
  output logic [9:0]               blocks_first,
  output logic [10:0]              blocks_count,
  output logic [7:0]               wordlines_first,
  output logic [8:0]               wordlines_count,
  output logic [3:0]               planes,
  output logic [13:0]              limit,
  output logic [7:0]               sweep_start,
  output logic [2:0]               sweep_stride_exp,
  output logic [5:0]               sweep_steps,
  output logic [2:0]               retry_max,
  output logic [7:0]               retry_step,
  output logic [15:0]              timeout
);

  localparam logic [4:0] ADDRESS_ID = 5'h00;
  localparam logic [4:0] ADDRESS_CONTROL = 5'h01;
  localparam logic [4:0] ADDRESS_STATUS = 5'h02;
  localparam logic [4:0] ADDRESS_SEED = 5'h03;
  localparam logic [4:0] ADDRESS_BLOCKS = 5'h04;
  localparam logic [4:0] ADDRESS_WORDLINES = 5'h05;
  localparam logic [4:0] ADDRESS_PLANES = 5'h06;
  localparam logic [4:0] ADDRESS_LIMIT = 5'h07;
  localparam logic [4:0] ADDRESS_SWEEP = 5'h08;
  localparam logic [4:0] ADDRESS_RETRY = 5'h09;
  localparam logic [4:0] ADDRESS_MARGIN = 5'h0A;
  localparam logic [4:0] ADDRESS_TIMEOUT = 5'h0B;
  localparam logic [4:0] ADDRESS_PROGRESS = 5'h10;
  localparam logic [4:0] ADDRESS_PAGE_COUNT = 5'h11;
  localparam logic [4:0] ADDRESS_LOG_COUNT = 5'h15;
  localparam logic [4:0] ADDRESS_VALLEYS = 5'h16;
  localparam logic [4:0] ADDRESS_LEAST_BIN = 5'h17;
  localparam logic [4:0] ADDRESS_BELOW_BIN = 5'h18;
  localparam logic [4:0] ADDRESS_ABOVE_BIN = 5'h19;

  localparam logic [31:0] DESIGN_ID = 32'h4C42_0001;

  logic [3:0]  status_page_full;
  logic [4:0]  page_count_lane;
  logic        page_count_mapped;
  logic [9:0]  page_count_value;

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed <= '0;
    end else if (write_enable && address == ADDRESS_SEED) begin
      seed <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_first <= '0;
      blocks_count <= '0;
    end else if (write_enable && address == ADDRESS_BLOCKS) begin
      blocks_first <= write_data[9:0];
      blocks_count <= write_data[26:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wordlines_first <= '0;
      wordlines_count <= '0;
    end else if (write_enable && address == ADDRESS_WORDLINES) begin
      wordlines_first <= write_data[7:0];
      wordlines_count <= write_data[16:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      planes <= 4'hF;
    end else if (write_enable && address == ADDRESS_PLANES) begin
      planes <= write_data[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
    end else if (write_enable && address == ADDRESS_LIMIT) begin
      limit <= write_data[13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start <= '0;
      sweep_stride_exp <= '0;
      sweep_steps <= '0;
    end else if (write_enable && address == ADDRESS_SWEEP) begin
      sweep_start <= write_data[7:0];
      sweep_stride_exp <= write_data[10:8];
      sweep_steps <= write_data[21:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_max <= '0;
      retry_step <= '0;
    end else if (write_enable && address == ADDRESS_RETRY) begin
      retry_max <= write_data[2:0];
      retry_step <= write_data[15:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= 16'hFFFF;
    end else if (write_enable && address == ADDRESS_TIMEOUT) begin
      timeout <= write_data[15:0];
    end
  end

  // Widen the per-lane status to four lanes
  always_comb begin
    status_page_full = '0;
    status_page_full[N_LANES-1:0] = page_full;
  end

  // Select the page count of the addressed lane
  assign page_count_lane = address - ADDRESS_PAGE_COUNT;
  assign page_count_mapped = address >= ADDRESS_PAGE_COUNT && page_count_lane < 5'(N_LANES);

  always_comb begin
    page_count_value = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (page_count_lane == 5'(lane)) begin
        page_count_value = page_count[lane];
      end
    end
  end

  // Decode the register map
  always_comb begin
    mapped = 1'b1;
    configuration = 1'b0;
    read_data = '0;
    case (address)
      ADDRESS_ID: begin
        read_data = DESIGN_ID;
      end
      ADDRESS_CONTROL: begin
        read_data = '0;
      end
      ADDRESS_STATUS: begin
        read_data[0] = busy;
        read_data[1] = done;
        read_data[2] = aborted;
        read_data[3] = timed_out;
        read_data[7:4] = status_page_full;
        read_data[8] = log_full;
        read_data[9] = protocol_error;
      end
      ADDRESS_SEED: begin
        configuration = 1'b1;
        read_data = seed;
      end
      ADDRESS_BLOCKS: begin
        configuration = 1'b1;
        read_data[9:0] = blocks_first;
        read_data[26:16] = blocks_count;
      end
      ADDRESS_WORDLINES: begin
        configuration = 1'b1;
        read_data[7:0] = wordlines_first;
        read_data[16:8] = wordlines_count;
      end
      ADDRESS_PLANES: begin
        configuration = 1'b1;
        read_data[3:0] = planes;
      end
      ADDRESS_LIMIT: begin
        configuration = 1'b1;
        read_data[13:0] = limit;
      end
      ADDRESS_SWEEP: begin
        configuration = 1'b1;
        read_data[7:0] = sweep_start;
        read_data[10:8] = sweep_stride_exp;
        read_data[21:16] = sweep_steps;
      end
      ADDRESS_RETRY: begin
        configuration = 1'b1;
        read_data[2:0] = retry_max;
        read_data[15:8] = retry_step;
      end
      ADDRESS_MARGIN: begin
        configuration = 1'b1;
      end
      ADDRESS_TIMEOUT: begin
        configuration = 1'b1;
        read_data[15:0] = timeout;
      end
      ADDRESS_PROGRESS: begin
        read_data[9:0] = progress_block;
        read_data[17:10] = progress_wordline;
        read_data[19:18] = progress_pass;
      end
      ADDRESS_LOG_COUNT: begin
        read_data[10:0] = log_count;
      end
      ADDRESS_VALLEYS: begin
        read_data[23:0] = valleys;
      end
      ADDRESS_LEAST_BIN: begin
        read_data[18:0] = least_bin;
      end
      ADDRESS_BELOW_BIN: begin
        read_data[18:0] = below_bin;
      end
      ADDRESS_ABOVE_BIN: begin
        read_data[18:0] = above_bin;
      end
      default: begin
        mapped = page_count_mapped;
        read_data[9:0] = page_count_value;
      end
    endcase
  end

endmodule
