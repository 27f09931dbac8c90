// Completion queue of set and way with an entry for every context, which never
// fills because a context is queued once while it is valid
module reasm_ctx_done_queue
  import reasm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             push,
  input  logic [SET_W-1:0] push_set,
  input  logic [WAY_W-1:0] push_way,

  input  logic             pop,
  output logic             head_valid,
  output logic [SET_W-1:0] head_set,
  output logic [WAY_W-1:0] head_way
);

  localparam int DEPTH = SETS * WAYS;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int ENTRY_W = SET_W + WAY_W;

  logic [ENTRY_W-1:0]   entries [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic                 filled;

  // Equal pointers mean empty unless the last move was a push that wrapped
  assign head_valid = read_pointer != write_pointer || filled;
  assign {head_set, head_way} = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      filled <= 1'b0;
    end else begin
      read_pointer <= read_pointer + POINTER_W'(pop);
      write_pointer <= write_pointer + POINTER_W'(push);
      if (push != pop)
        filled <= push && read_pointer == write_pointer + POINTER_W'(1);
    end
  end

  // Entries
  // Each entry has its own clock gate, because an enable on every flop would
  // cost a multiplexer per bit in a library without enable flops.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    reasm_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(e)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_set, push_way};
    end

    assign entries[e] = entry;
  end

endmodule
