// Write staging of one cell buffer bank. Each arriving beat takes a free slot,
// and each lane, like the link SRAM, writes its oldest waiting entry in any
// cycle in which it is not read. A slot is freed, and its credit returned, once
// its beat and, for lane 0, its link entry are written. Every staged part
// carries the sequence number of its cell, so cells are acknowledged in arrival
// order as soon as no slot holds a part of the oldest one.
module reasm_buf_stage
  import reasm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   beat_valid,
  input  logic [CELL_W-1:0]      beat_cell,
  input  logic                   beat_lane,
  input  logic                   beat_end,
  input  logic [BEAT_W-1:0]      beat_data,
  input  logic [LINK_W-1:0]      beat_link,

  input  logic [1:0]             lane_read,
  input  logic                   link_read,

  output logic [1:0]             lane_write,
  output logic [1:0][CELL_W-1:0] lane_cell,
  output logic [1:0][BEAT_W-1:0] lane_data,
  output logic                   link_write,
  output logic [CELL_W-1:0]      link_cell,
  output logic [LINK_W-1:0]      link_data,

  output logic                   credit,
  output logic                   cell_ack
);

  localparam int SLOTS = STAGE_BEATS;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // One bit wider than a cell index, because all 256 cells can wait for acknowledgment
  localparam int SEQUENCE_W = CELL_W + 1;

  // Owed credits plus up to three slots freed in one cycle
  localparam int OWED_W = 4;

  // Position of the pair (first, second), first < second, in arrived_before
  function automatic int pair(int first, int second);
    return first * SLOTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic logic [SLOTS-1:0] oldest(
    logic [SLOTS-1:0]            candidates,
    logic [SLOTS-1:0][SLOTS-1:0] order
  );
    logic [SLOTS-1:0] result;

    for (int i = 0; i < SLOTS; i++)
      result[i] = candidates[i] && !(|(candidates & order[i]));
    return result;
  endfunction

  logic [SLOTS-1:0]                 data_pending;
  logic [SLOTS-1:0]                 link_pending;
  logic [SLOTS-1:0]                 busy;
  logic [SLOTS-1:0]                 allocate;
  logic [PAIRS-1:0]                 arrived_before;
  logic [PAIRS-1:0]                 arrived_before_next;
  logic [SLOTS-1:0][SLOTS-1:0]      older;

  logic [SLOTS-1:0][CELL_W-1:0]     slot_cell;
  logic [SLOTS-1:0]                 slot_lane;
  logic [SLOTS-1:0][SEQUENCE_W-1:0] slot_sequence;
  logic [SLOTS-1:0][BEAT_W-1:0]     slot_data;
  logic [SLOTS-1:0][LINK_W-1:0]     slot_link;

  logic [1:0][SLOTS-1:0]            lane_head;
  logic [1:0]                       lane_head_valid;
  logic [SLOTS-1:0]                 link_head;
  logic                             link_head_valid;

  logic [SLOTS-1:0]                 written;
  logic [SLOTS-1:0]                 linked;
  logic [SLOTS-1:0]                 data_pending_next;
  logic [SLOTS-1:0]                 link_pending_next;
  logic [1:0][SLOTS-1:0]            lane_candidates;
  logic [1:0][SLOTS-1:0]            lane_head_next;
  logic [SLOTS-1:0]                 link_candidates;
  logic [SLOTS-1:0]                 link_head_next;

  logic                             freed_lane0;
  logic                             freed_lane1;
  logic                             freed_link;
  logic [OWED_W-1:0]                owed;
  logic [OWED_W-1:0]                owed_total;

  logic [SEQUENCE_W-1:0]            closed_sequence;
  logic [SEQUENCE_W-1:0]            ack_sequence;
  logic [SLOTS-1:0]                 matched;
  logic                             acknowledge;

  // Slot allocation, lowest free slot first
  assign busy = data_pending | link_pending;
  assign allocate = {SLOTS{beat_valid}} & ~busy & (busy + 1'b1);

  // Slot contents
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic                  slot_clk;
    logic [CELL_W-1:0]     stored_cell;
    logic                  stored_lane;
    logic [SEQUENCE_W-1:0] stored_sequence;
    logic [BEAT_W-1:0]     stored_data;
    logic [LINK_W-1:0]     stored_link;

    reasm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(allocate[i]),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_cell <= beat_cell;
      stored_lane <= beat_lane;
      stored_sequence <= closed_sequence;
      stored_data <= beat_data;
      stored_link <= beat_link;
    end

    assign slot_cell[i] = stored_cell;
    assign slot_lane[i] = stored_lane;
    assign slot_sequence[i] = stored_sequence;
    assign slot_data[i] = stored_data;
    assign slot_link[i] = stored_link;
  end

  // Arrival order
  // Only the pairs i < j are stored, because one slot of a busy pair always
  // arrived first.
  for (genvar i = 0; i < SLOTS; i++) begin : gen_order_row
    for (genvar j = 0; j < SLOTS; j++) begin : gen_order_column
      if (j < i) begin : gen_below
        assign older[i][j] = arrived_before[pair(j, i)];
      end else if (j > i) begin : gen_above
        assign older[i][j] = !arrived_before[pair(i, j)];
        assign arrived_before_next[pair(i, j)] = !allocate[i] && (allocate[j] || arrived_before[pair(i, j)]);
      end else begin : gen_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Writes from the heads
  assign lane_write[0] = lane_head_valid[0] && !lane_read[0];
  assign lane_write[1] = lane_head_valid[1] && !lane_read[1];
  assign link_write = link_head_valid && !link_read;

  for (genvar l = 0; l < 2; l++) begin : gen_lane_select
    logic [CELL_W-1:0] cell_select;
    logic [BEAT_W-1:0] data_select;

    always_comb begin
      cell_select = '0;
      data_select = '0;
      for (int i = 0; i < SLOTS; i++) begin
        cell_select = cell_select | ({CELL_W{lane_head[l][i]}} & slot_cell[i]);
        data_select = data_select | ({BEAT_W{lane_head[l][i]}} & slot_data[i]);
      end
    end

    assign lane_cell[l] = cell_select;
    assign lane_data[l] = data_select;
  end

  always_comb begin
    link_cell = '0;
    link_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      link_cell = link_cell | ({CELL_W{link_head[i]}} & slot_cell[i]);
      link_data = link_data | ({LINK_W{link_head[i]}} & slot_link[i]);
    end
  end

  // Pending parts
  assign written = (lane_head[0] & {SLOTS{lane_write[0]}}) | (lane_head[1] & {SLOTS{lane_write[1]}});
  assign linked = link_head & {SLOTS{link_write}};
  assign data_pending_next = (data_pending & ~written) | allocate;
  assign link_pending_next = (link_pending & ~linked) | (allocate & {SLOTS{!beat_lane}});

  // Next heads
  // A new beat is younger than every staged one, so it heads a lane or the
  // link queue only when nothing of that kind is waiting.
  assign lane_candidates[0] = data_pending & ~written & ~slot_lane;
  assign lane_candidates[1] = data_pending & ~written & slot_lane;
  assign link_candidates = link_pending & ~linked;

  for (genvar l = 0; l < 2; l++) begin : gen_lane_head
    assign lane_head_next[l] = (|lane_candidates[l]) ? oldest(lane_candidates[l], older)
                                                     : allocate & {SLOTS{beat_lane == l[0]}};
  end

  assign link_head_next = (|link_candidates) ? oldest(link_candidates, older)
                                             : allocate & {SLOTS{!beat_lane}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pending <= '0;
      link_pending <= '0;
      lane_head <= '0;
      lane_head_valid <= '0;
      link_head <= '0;
      link_head_valid <= 1'b0;
    end else begin
      data_pending <= data_pending_next;
      link_pending <= link_pending_next;
      lane_head <= lane_head_next;
      lane_head_valid[0] <= (|lane_candidates[0]) || (beat_valid && !beat_lane);
      lane_head_valid[1] <= (|lane_candidates[1]) || (beat_valid && beat_lane);
      link_head <= link_head_next;
      link_head_valid <= (|link_candidates) || (beat_valid && !beat_lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_before <= '0;
    end else begin
      arrived_before <= arrived_before_next;
    end
  end

  // Credit return
  // A lane 0 slot whose data and link entry go out in one cycle is counted by
  // its data write only.
  assign freed_lane0 = lane_write[0] && !(|(lane_head[0] & link_pending_next));
  assign freed_lane1 = lane_write[1];
  assign freed_link = link_write && !(|(link_head & data_pending));
  assign owed_total = owed + OWED_W'(freed_lane0) + OWED_W'(freed_lane1) + OWED_W'(freed_link);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      owed <= owed_total - OWED_W'(owed != '0);
      credit <= owed != '0;
    end
  end

  // Acknowledgment in arrival order
  for (genvar i = 0; i < SLOTS; i++) begin : gen_match
    assign matched[i] = busy[i] && slot_sequence[i] == ack_sequence;
  end

  assign acknowledge = ack_sequence != closed_sequence && !(|matched);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_sequence <= '0;
      ack_sequence <= '0;
      cell_ack <= 1'b0;
    end else begin
      closed_sequence <= closed_sequence + SEQUENCE_W'(beat_valid && beat_end);
      ack_sequence <= ack_sequence + SEQUENCE_W'(acknowledge);
      cell_ack <= acknowledge;
    end
  end

endmodule
