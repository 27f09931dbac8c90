// Fragment queue of FRAG_DEPTH entries behind the fragment port register. An
// empty queue passes the port register straight to the pipeline, and every
// fragment that issues returns one frag_credit.
module reasm_ctx_frag_queue
  import reasm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                in_valid,
  input  logic [SET_W-1:0]    in_set,
  input  logic [KEY_W-1:0]    in_key,
  input  logic [UNIT_W-1:0]   in_offset,
  input  logic [LEN_W-1:0]    in_length,
  input  logic                in_mf,
  input  logic [GCELL_W-1:0]  in_first_cell,
  input  logic [7:0]          in_tos,
  input  logic [7:0]          in_ttl,
  input  logic                in_bad,

  input  logic                pop,
  output logic                head_valid,
  output logic [SET_W-1:0]    head_set,
  output logic [KEY_W-1:0]    head_key,
  output logic [UNIT_W-1:0]   head_offset,
  output logic [LEN_W-1:0]    head_length,
  output logic                head_mf,
  output logic [GCELL_W-1:0]  head_first_cell,
  output logic [7:0]          head_tos,
  output logic [7:0]          head_ttl,
  output logic                head_bad,

  output logic                credit
);

  localparam int POINTER_W = $clog2(FRAG_DEPTH);
  localparam int COUNT_W = $clog2(FRAG_DEPTH + 1);
  localparam int ENTRY_W = SET_W + KEY_W + UNIT_W + LEN_W + 1 + GCELL_W + 8 + 8 + 1;

  logic [ENTRY_W-1:0]   entries [FRAG_DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 stored;
  logic                 push;
  logic                 take;
  logic [ENTRY_W-1:0]   in_entry;
  logic [ENTRY_W-1:0]   head_entry;

  assign in_entry = {in_set, in_key, in_offset, in_length, in_mf, in_first_cell, in_tos, in_ttl, in_bad};
  assign stored = count != '0;
  assign head_valid = stored || in_valid;
  assign head_entry = stored ? entries[read_pointer] : in_entry;
  assign {head_set, head_key, head_offset, head_length, head_mf, head_first_cell, head_tos, head_ttl, head_bad} = head_entry;

  // The top never sends without a credit, so the queue cannot overflow
  assign push = in_valid && (stored || !pop);
  assign take = pop && stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      read_pointer <= read_pointer + POINTER_W'(take);
      write_pointer <= write_pointer + POINTER_W'(push);
      count <= count + COUNT_W'(push) - COUNT_W'(take);
      credit <= pop;
    end
  end

  // Entries, each behind its own clock gate
  for (genvar e = 0; e < FRAG_DEPTH; e++) begin : gen_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    reasm_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(e)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_entry;
    end

    assign entries[e] = entry;
  end

endmodule
