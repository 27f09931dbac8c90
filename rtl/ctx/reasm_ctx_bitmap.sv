// Descriptor bitmap, one flag per descriptor in four quarters of 256, with the
// lowest free descriptor of each quarter held ready in a register
module reasm_ctx_bitmap
  import reasm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 take_valid,
  input  logic [DESC_W-1:0]                    take_desc,
  input  logic                                 free_valid,
  input  logic [DESC_W-1:0]                    free_desc,

  output logic [BANKS-1:0]                     ready_valid,
  output logic [BANKS-1:0][DESC_W-BANK_W-1:0]  ready_slot
);

  localparam int SLOT_W = DESC_W - BANK_W;
  localparam int SLOTS = DESCS / BANKS;

  // Lowest clear flag, as a tree of four-way picks
  function automatic logic [SLOT_W:0] lowest_free(logic [SLOTS-1:0] used);
    logic [SLOTS-1:0]             any;
    logic [SLOTS-1:0][SLOT_W-1:0] index;
    int                           width;

    for (int i = 0; i < SLOTS; i++) begin
      any[i] = !used[i];
      index[i] = '0;
    end

    width = SLOTS;
    for (int level = 0; level < SLOT_W / 2; level++) begin
      width = width / 4;
      for (int n = 0; n < width; n++) begin
        logic             found;
        logic [SLOT_W-1:0] pick;

        found = 1'b0;
        pick = '0;
        for (int k = 3; k >= 0; k--) begin
          if (any[4 * n + k]) begin
            found = 1'b1;
            pick = index[4 * n + k] | (SLOT_W'(k) << (2 * level));
          end
        end
        any[n] = found;
        index[n] = pick;
      end
    end
    return {any[0], index[0]};
  endfunction

  logic [BANKS-1:0][SLOTS-1:0] used;

  // Flags
  // A descriptor is taken by the merge pipeline and freed by the chain reader,
  // never both in one cycle, because only a free descriptor is offered.
  for (genvar q = 0; q < BANKS; q++) begin : gen_quarter
    logic take_here;
    logic free_here;

    assign take_here = take_valid && take_desc[DESC_W-1 -: BANK_W] == BANK_W'(q);
    assign free_here = free_valid && free_desc[DESC_W-1 -: BANK_W] == BANK_W'(q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[q] <= '0;
      end else begin
        if (take_here)
          used[q][take_desc[SLOT_W-1:0]] <= 1'b1;
        if (free_here)
          used[q][free_desc[SLOT_W-1:0]] <= 1'b0;
      end
    end

    // Ready descriptor
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_valid[q] <= 1'b0;
        ready_slot[q] <= '0;
      end else begin
        {ready_valid[q], ready_slot[q]} <= lowest_free(used[q]);
      end
    end
  end

endmodule
