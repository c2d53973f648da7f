// Sense queue

module sense_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_rst_n,
  input  logic        flush,
  input  logic        push,
  input  logic        kind,
  input  logic [1:0]  plane,
  input  logic [9:0]  block,
  input  logic [7:0]  wordline,
  input  logic        page,
  input  logic [1:0]  level,
  input  logic [5:0]  step,
  input  logic        pop,
  input  logic        select,
  output logic [1:0]  count,
  output logic        pending,
  output logic        head_kind,
  output logic        head_page,
  output logic [1:0]  head_level,
  output logic [5:0]  head_step,
  output logic [20:0] address
);

  typedef struct packed {
    logic       kind;
    logic [1:0] plane;
    logic [9:0] block;
    logic [7:0] wordline;
    logic       page;
    logic [1:0] level;
    logic [5:0] step;
  } entry_t;

  entry_t entry [2];
  entry_t incoming;
  logic [1:0] next_count;

  assign incoming = '{kind: kind, plane: plane, block: block, wordline: wordline, page: page, level: level, step: step};

  // Shift out the head and append at the tail
  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (push && (count == (pop ? 2'd1 : 2'd0))) begin
      entry[0] <= incoming;
    end
    if (push && (count == (pop ? 2'd2 : 2'd1))) begin
      entry[1] <= incoming;
    end
  end

  assign next_count = count + {1'b0, push} - {1'b0, pop};

  // Open the window while a page is outstanding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      pending <= 1'b0;
    end else if (flush) begin
      count <= '0;
      pending <= 1'b0;
    end else begin
      count <= next_count;
      pending <= next_count != 2'd0;
    end
  end

  assign head_kind = entry[0].kind;
  assign head_page = entry[0].page;
  assign head_level = entry[0].level;
  assign head_step = entry[0].step;

  // Give the address of the page to expand next
  assign address = select ? {entry[1].plane, entry[1].block, entry[1].wordline, entry[1].page} : {entry[0].plane, entry[0].block, entry[0].wordline, entry[0].page};

  // Check the two-page limit
  // The check follows the raw reset, because the synchronized one takes effect two edges late.
  assert property (@(posedge clk) disable iff (!check_rst_n) push && count == 2'd2 |-> pop);

endmodule
