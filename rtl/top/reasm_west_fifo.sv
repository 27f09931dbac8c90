// FIFO of wide entries, each entry behind its own clock gate. The valid flag
// and the low MARK_W bits of the head are kept in registers of their own, so
// decisions on the head start from flip-flops rather than from the read
// multiplexer.
module reasm_west_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int MARK_W = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0]        write_pointer;
  logic [DEPTH-1:0]            read_select;
  logic [DEPTH-1:0]            after_select;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [WIDTH-MARK_W-1:0]     head_wide;
  logic [MARK_W-1:0]           after_mark;
  logic [MARK_W-1:0]           head_mark;
  logic                        empty_after;

  function automatic logic [POINTER_W-1:0] advance(logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    reasm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // Pointers
  assign after_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= advance(write_pointer);
      if (pop)
        read_select <= after_select;
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      head_valid <= push || count > COUNT_W'(1) || (count == COUNT_W'(1) && !pop);
    end
  end

  // One-hot read select, so the head is a single AND-OR level
  always_comb begin
    head_wide = '0;
    after_mark = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_wide |= {(WIDTH - MARK_W){read_select[i]}} & entries[i][WIDTH-1:MARK_W];
      after_mark |= {MARK_W{after_select[i]}} & entries[i][MARK_W-1:0];
    end
  end

  // Head mark. A push into a queue that is empty after this cycle's pop
  // becomes the head at once, and a pop otherwise brings up the entry after
  // the head, which is already stored.
  assign empty_after = count == COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (empty_after)
      head_mark <= push_data[MARK_W-1:0];
    else if (pop)
      head_mark <= after_mark;
  end

  assign head_data = {head_wide, head_mark};

endmodule
