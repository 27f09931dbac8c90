// FIFO of wide entries, each entry behind its own clock gate
module reasm_west_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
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

  logic [POINTER_W-1:0]        write_pointer;
  logic [DEPTH-1:0]            read_select;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push)
        write_pointer <= advance(write_pointer);
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count <= count + ($bits(count))'(push) - ($bits(count))'(pop);
    end
  end

  assign head_valid = count != '0;

  // One-hot read select, so the head is a single AND-OR level
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++)
      head_data |= {WIDTH{read_select[i]}} & entries[i];
  end

endmodule
