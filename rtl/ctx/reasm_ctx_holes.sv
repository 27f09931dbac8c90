// Fragment rules on one context record. The fragment must lie in exactly one
// hole, which is then split into the parts before and after it, and the hole
// list is shifted to keep the holes in offset order. The new descriptor comes
// from the ready descriptor of a quarter other than the predecessor's.
module reasm_ctx_holes
  import reasm_pkg::*;
(
  input  context_t                         record,
  input  logic [UNIT_W-1:0]                first,
  input  logic [UNIT_W-1:0]                last,
  input  logic [UNIT_W-1:0]                first_before,
  input  logic [UNIT_W-1:0]                last_after,
  input  logic                             mf,
  input  logic [LEN_W-1:0]                 total,
  input  logic [AGE_W-1:0]                 stamp,
  input  logic [BANKS-1:0]                 ready_valid,
  input  logic [BANKS-1:0][DESC_W-BANK_W-1:0] ready_slot,

  output logic                             overlap,
  output logic                             too_many,
  output logic                             no_descriptor,
  output logic                             pred_none,
  output logic [DESC_W-1:0]                pred,
  output logic [DESC_W-1:0]                new_desc,
  output logic                             complete,
  output context_t                         merged
);

  localparam int NO_PRED = BANKS;

  logic [HOLES-1:0][UNIT_W-1:0] first_in;
  logic [HOLES-1:0][UNIT_W-1:0] last_in;
  logic [HOLES-1:0][DESC_W-1:0] pred_in;
  logic [HOLES-1:0][UNIT_W-1:0] first_out;
  logic [HOLES-1:0][UNIT_W-1:0] last_out;
  logic [HOLES-1:0][DESC_W-1:0] pred_out;

  logic [HOLES-1:0]             holding;
  logic [HOLES-1:0]             starts_at;
  logic [HOLES-1:0]             ends_at;
  logic [HOLES-1:0]             final_hole;
  logic                         found;
  logic                         part_before;
  logic                         part_after;
  logic                         split;
  logic                         closed;
  logic                         in_final;
  logic [UNIT_W-1:0]            hole_last;
  logic [2:0]                   count;

  logic [BANKS:0]               choice_valid;
  logic [BANKS:0][BANK_W-1:0]   choice_quarter;
  logic [BANK_W:0]              selector;
  logic [BANK_W-1:0]            quarter;

  assign first_in = record.hole_first;
  assign last_in = record.hole_last;
  assign pred_in = record.hole_pred;

  // Hole that holds the fragment
  // Holes never overlap, so at most one bit of holding is set and the hole's
  // fields are taken with a one-hot AND-OR.
  for (genvar i = 0; i < HOLES; i++) begin : gen_hole
    assign holding[i] = 3'(i) < record.holes && first_in[i] <= first && last <= last_in[i];
    assign starts_at[i] = first_in[i] == first;
    assign ends_at[i] = last_in[i] == last;
    assign final_hole[i] = last_in[i] == LAST_UNIT;
  end

  always_comb begin
    pred = '0;
    hole_last = '0;
    for (int i = 0; i < HOLES; i++) begin
      pred = pred | (holding[i] ? pred_in[i] : '0);
      hole_last = hole_last | (holding[i] ? last_in[i] : '0);
    end
  end

  // Holes are in offset order, so only hole 0 can start at unit 0, and a
  // fragment in that hole has no predecessor.
  assign pred_none = holding[0] && first_in[0] == '0;

  assign found = |holding;
  assign in_final = |(holding & final_hole);
  assign part_before = !(|(holding & starts_at));
  assign part_after = mf && !(|(holding & ends_at));
  assign split = part_before && part_after;
  assign closed = !part_before && !part_after;

  // Outcome
  // Once last-seen is set no hole ends at unit 2,047, so the final-hole test
  // also refuses a second fragment with MF clear.
  assign overlap = !found || (!mf && !in_final);
  assign too_many = !overlap && record.holes == 3'(HOLES) && split;
  assign no_descriptor = !overlap && !too_many && !choice_valid[selector];

  // New descriptor
  // One choice for each predecessor quarter and one for no predecessor, all
  // from registered ready flags, so only the final select waits for pred.
  always_comb begin
    for (int p = 0; p <= BANKS; p++) begin
      choice_valid[p] = 1'b0;
      choice_quarter[p] = '0;
      for (int k = BANKS - 1; k >= 0; k--) begin
        if (p == NO_PRED || k < BANKS - 1) begin
          if (ready_valid[p == NO_PRED ? k : (p + 1 + k) % BANKS]) begin
            choice_valid[p] = 1'b1;
            choice_quarter[p] = BANK_W'(p == NO_PRED ? k : (p + 1 + k) % BANKS);
          end
        end
      end
    end
  end

  assign selector = pred_none ? (BANK_W + 1)'(NO_PRED) : {1'b0, pred[DESC_W-1 -: BANK_W]};
  assign quarter = choice_quarter[selector];
  assign new_desc = {quarter, ready_slot[quarter]};

  // Hole list after the split
  // Slot j keeps its hole below the split hole. At the split it takes the
  // part before or after the fragment, and above it a hole shifted by the net
  // change: up one when the hole splits in two, down one when it closes.
  for (genvar j = 0; j < HOLES; j++) begin : gen_slot
    logic              at_split;
    logic              above_split;
    logic              next_above;
    logic [UNIT_W-1:0] next_first;
    logic [UNIT_W-1:0] next_last;
    logic [DESC_W-1:0] next_pred;
    logic [UNIT_W-1:0] lower_first;
    logic [UNIT_W-1:0] lower_last;
    logic [DESC_W-1:0] lower_pred;

    assign at_split = holding[j];

    if (j == 0) begin : gen_bottom
      assign above_split = 1'b0;
      assign next_above = 1'b0;
      assign lower_first = '0;
      assign lower_last = '0;
      assign lower_pred = '0;
    end else begin : gen_upper
      assign above_split = |holding[j-1:0];
      assign next_above = holding[j-1];
      assign lower_first = first_in[j-1];
      assign lower_last = last_in[j-1];
      assign lower_pred = pred_in[j-1];
    end

    if (j == HOLES - 1) begin : gen_top
      assign next_first = first_in[j];
      assign next_last = last_in[j];
      assign next_pred = pred_in[j];
    end else begin : gen_lower
      assign next_first = first_in[j+1];
      assign next_last = last_in[j+1];
      assign next_pred = pred_in[j+1];
    end

    always_comb begin
      first_out[j] = first_in[j];
      last_out[j] = last_in[j];
      pred_out[j] = pred_in[j];
      if (at_split && part_before) begin
        last_out[j] = first_before;
      end else if (at_split && part_after) begin
        first_out[j] = last_after;
        pred_out[j] = new_desc;
      end else if ((at_split || above_split) && closed) begin
        first_out[j] = next_first;
        last_out[j] = next_last;
        pred_out[j] = next_pred;
      end else if (next_above && split) begin
        first_out[j] = last_after;
        last_out[j] = hole_last;
        pred_out[j] = new_desc;
      end else if (above_split && split) begin
        first_out[j] = lower_first;
        last_out[j] = lower_last;
        pred_out[j] = lower_pred;
      end
    end
  end

  always_comb begin
    merged = record;
    merged.hole_first = first_out;
    merged.hole_last = last_out;
    merged.hole_pred = pred_out;
    merged.holes = count;
    merged.head = pred_none ? new_desc : record.head;
    merged.stamp = stamp;
    merged.queued = count == '0;
    if (!mf) begin
      merged.last_seen = 1'b1;
      merged.total = total;
    end
  end

  assign count = record.holes - 3'd1 + 3'(part_before) + 3'(part_after);
  assign complete = count == '0;

endmodule
