// Drop queue of fragments discarded alone, waiting for the job engine to send
// them as one-fragment drop jobs
module reasm_ctx_drop_queue
  import reasm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               push,
  input  logic [UNIT_W-1:0]  push_offset,
  input  logic [LEN_W-1:0]   push_length,
  input  logic [GCELL_W-1:0] push_first_cell,

  input  logic               pop,
  output logic               head_valid,
  output logic [UNIT_W-1:0]  head_offset,
  output logic [LEN_W-1:0]   head_length,
  output logic [GCELL_W-1:0] head_first_cell,

  output logic               room
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int ENTRY_W = UNIT_W + LEN_W + GCELL_W;

  logic [ENTRY_W-1:0]   entries [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;

  assign head_valid = count != '0;
  assign room = count != COUNT_W'(DEPTH);
  assign {head_offset, head_length, head_first_cell} = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_W'(pop);
      write_pointer <= write_pointer + POINTER_W'(push);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= {push_offset, push_length, push_first_cell};
  end

endmodule
