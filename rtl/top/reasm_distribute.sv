// Bank distribution. Fragments are admitted in order from the fragment table:
// each one reserves its cells in every bank at once or is dropped whole as
// no_resource. The payload beats are then striped, cell i to bank (b0 + i) mod
// 4, through a write register shared by the two banks on each side of the
// context engine, taking cells from the grant queues and building each cell's
// link entry. Once every cell of a fragment is acknowledged, the fragment goes
// to the context engine under credit.
module reasm_distribute
  import reasm_pkg::*;
#(
  parameter int FRAGMENT_SLOTS = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  input  logic                              entry_valid,
  input  logic                              entry_drop,
  input  logic [KEY_W-1:0]                  entry_key,
  input  logic [UNIT_W-1:0]                 entry_offset,
  input  logic [UNIT_W-1:0]                 entry_length,
  input  logic                              entry_mf,
  input  logic [7:0]                        entry_tos,
  input  logic [7:0]                        entry_ttl,
  input  logic [4:0]                        entry_cells,
  input  logic                              set_valid,
  input  logic [SET_W-1:0]                  set_index,
  output logic                              slot_release,

  input  logic                              beat_valid,
  input  logic [BEAT_W-1:0]                 beat_data,
  input  logic                              beat_first,
  input  logic                              beat_last,
  input  logic                              beat_bad,
  input  logic                              beat_token,
  input  logic [5:0]                        beat_bytes,
  output logic                              beat_pop,

  input  logic [BANKS-1:0]                  grant_valid,
  input  logic [BANKS-1:0][CELL_W-1:0]      grant_cell,
  output logic [BANKS-1:0]                  grant_credit,
  output logic [BANKS-1:0]                  wr_valid,
  output logic [BANKS-1:0][CELL_W-1:0]      wr_cell,
  output logic [BANKS-1:0]                  wr_lane,
  output logic [BANKS-1:0]                  wr_end,
  output logic [BANKS-1:0][BEAT_W-1:0]      wr_data,
  output logic [BANKS-1:0][LINK_W-1:0]      wr_link,
  input  logic [BANKS-1:0]                  wr_credit,
  input  logic [BANKS-1:0]                  cell_ack,
  input  logic [BANKS-1:0]                  free_valid,

  output logic                              frag_valid,
  output logic [SET_W-1:0]                  frag_set,
  output logic [KEY_W-1:0]                  frag_key,
  output logic [UNIT_W-1:0]                 frag_offset,
  output logic [LEN_W-1:0]                  frag_length,
  output logic                              frag_mf,
  output logic [GCELL_W-1:0]                frag_first_cell,
  output logic [7:0]                        frag_tos,
  output logic [7:0]                        frag_ttl,
  output logic                              frag_bad,
  input  logic                              frag_credit,

  output logic [BANKS-1:0][FREE_COUNT_W-1:0] free_cells,
  output logic                              drop_short,
  output logic                              drop_no_resource
);

  localparam int SLOT_W = $clog2(FRAGMENT_SLOTS);
  localparam int USED_W = $clog2(FRAGMENT_SLOTS + 1);
  localparam int GRANT_W = $clog2(GRANT_DEPTH);
  localparam int GRANT_COUNT_W = $clog2(GRANT_DEPTH + 1);
  localparam int STAGE_W = $clog2(STAGE_BEATS + 1);
  localparam int FRAG_CREDIT_W = $clog2(FRAG_DEPTH + 1);

  // Unacknowledged cells of one bank belong to fragments in the table
  localparam int ACK_W = $clog2(FRAGMENT_SLOTS * MAX_CELLS_PER_BANK + 1);

  typedef logic [BANKS-1:0][2:0] bank_counts_t;
  typedef logic [BANKS-1:0][1:0] bank_grants_t;

  typedef struct packed {
    logic              drop;
    logic [KEY_W-1:0]  key;
    logic [UNIT_W-1:0] offset;
    logic [UNIT_W-1:0] length;
    logic              mf;
    logic [7:0]        tos;
    logic [7:0]        ttl;
    logic [4:0]        cells;
  } entry_t;

  // Fragment table
  entry_t [FRAGMENT_SLOTS-1:0]             slot_entry;
  logic [FRAGMENT_SLOTS-1:0][SET_W-1:0]    slot_set;
  logic [SLOT_W-1:0]                       last_slot;
  logic [FRAGMENT_SLOTS-1:0]               slot_done;
  logic [FRAGMENT_SLOTS-1:0]               slot_stored;
  logic [FRAGMENT_SLOTS-1:0]               slot_bad;
  logic [FRAGMENT_SLOTS-1:0][LEN_W-1:0]    slot_length;
  logic [FRAGMENT_SLOTS-1:0][GCELL_W-1:0]  slot_first_cell;
  bank_counts_t [FRAGMENT_SLOTS-1:0]       slot_cells;
  logic [SLOT_W-1:0]                       write_slot;
  logic [SLOT_W-1:0]                       admit_slot;
  logic [FRAGMENT_SLOTS-1:0]               retire_select;
  logic [KEY_W+SET_W+UNIT_W+1+16+LEN_W+GCELL_W:0] retire_fields;
  logic [USED_W-1:0]                       slots_used;
  logic [USED_W-1:0]                       slots_waiting;

  // Admission
  logic                                    admit;
  logic                                    admit_drop;
  logic [4:0]                              admit_cells;
  bank_counts_t                            admit_need;
  logic                                    admit_fits;
  logic [BANK_W-1:0]                       next_bank;
  logic                                    adm_new;
  logic                                    adm_valid;
  logic [SLOT_W-1:0]                       adm_slot;
  logic                                    adm_skip;
  logic [BANK_W-1:0]                       adm_bank;
  logic [4:0]                              adm_cells;
  bank_counts_t                            adm_need;
  bank_grants_t                            adm_grants;

  // Fragment being written
  logic [SLOT_W-1:0]                       cur_slot;
  logic                                    cur_skip;
  logic [BANK_W-1:0]                       cur_bank;
  logic [4:0]                              cur_cells;
  bank_counts_t                            cur_need;
  logic [5:0]                              cur_beat;
  logic [BANK_W-1:0]                       cur_head_bank;
  bank_grants_t                            cur_grants;
  logic [CELL_W-1:0]                       cur_cell;
  logic                                    first_written;

  // Dispatch of the head beat
  logic [SLOT_W-1:0]                       head_slot;
  logic                                    head_skip;
  logic [BANK_W-1:0]                       head_bank0;
  logic [4:0]                              head_cells;
  bank_counts_t                            head_need;
  logic [5:0]                              head_beat;
  logic [4:0]                              head_cell_index;
  logic                                    head_lane;
  logic [BANK_W-1:0]                       head_bank;
  logic                                    head_discard;
  logic                                    has_next;
  bank_grants_t                            head_grants;
  logic [BANK_W-1:0]                       next_head_bank;
  bank_grants_t                            next_grants;
  logic                                    grants_ok;
  logic                                    credit_ok;
  logic                                    go;
  logic                                    write;
  logic [BANKS-1:0]                        bank_load;
  logic [BANKS-1:0]                        grant_take;
  logic [CELL_W-1:0]                       head_next;
  logic [23:0]                             head_others;

  // Grant queues
  logic [BANKS-1:0][GRANT_DEPTH-1:0][CELL_W-1:0] grant_queue;
  logic [BANKS-1:0][GRANT_W-1:0]           grant_write;
  logic [BANKS-1:0][GRANT_W-1:0]           grant_read;
  logic [BANKS-1:0][GRANT_COUNT_W-1:0]     grant_count;
  logic [BANKS-1:0][CELL_W-1:0]            grant_head;
  logic [BANKS-1:0][CELL_W-1:0]            grant_second;

  // Credits, acknowledgments and free cells
  logic [BANKS-1:0][STAGE_W-1:0]           stage_credits;
  logic [BANKS-1:0][ACK_W-1:0]             acks;
  logic [FRAG_CREDIT_W-1:0]                frag_credits;
  bank_counts_t                            reserve;
  bank_counts_t                            unreserve;

  // End of a fragment, handled a cycle after its last beat
  logic                                    end_valid;
  logic [SLOT_W-1:0]                       end_slot;
  logic                                    end_skip;
  logic                                    end_bad;
  logic [BANK_W-1:0]                       end_bank;
  logic [4:0]                              end_cells;
  bank_counts_t                            end_need;
  logic [LEN_W-1:0]                        end_written;
  bank_counts_t                            end_counts;

  // Retirement
  logic                                    retire_ready;
  logic                                    retire_stored;
  logic                                    retire_acked;
  logic                                    retire;
  logic                                    send;
  bank_counts_t                            retire_counts;

  // Cells of a fragment that fall in one bank
  function automatic bank_counts_t cells_per_bank(logic [4:0] cells, logic [BANK_W-1:0] bank0);
    bank_counts_t counts;

    for (int b = 0; b < BANKS; b++) begin
      logic [BANK_W-1:0] position;

      position = BANK_W'(b) - bank0;
      counts[b] = 3'((6'(cells) + 6'd3 - 6'(position)) >> 2);
    end
    return counts;
  endfunction

  // Grant entries that a lane 0 beat uses: its own cell, the next cell of the
  // fragment in the same bank, and for cell 0 the first cell in each other
  // bank. These are those of cell 0.
  function automatic bank_grants_t first_grants(logic [4:0] cells, logic [BANK_W-1:0] bank0);
    bank_grants_t grants;

    for (int b = 0; b < BANKS; b++) begin
      logic [BANK_W-1:0] position;

      position = BANK_W'(b) - bank0;
      if (position == '0)
        grants[b] = 2'd1 + 2'(cells > 5'd4);
      else
        grants[b] = 2'(5'(position) < cells);
    end
    return grants;
  endfunction

  function automatic logic [SLOT_W-1:0] advance(logic [SLOT_W-1:0] slot);
    return slot == SLOT_W'(FRAGMENT_SLOTS - 1) ? '0 : slot + 1'b1;
  endfunction

  // Fragment table entries
  for (genvar i = 0; i < FRAGMENT_SLOTS; i++) begin : gen_slot
    logic   slot_clk;
    entry_t entry;

    reasm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_valid && write_slot == SLOT_W'(i)),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= '{
        drop: entry_drop,
        key: entry_key,
        offset: entry_offset,
        length: entry_length,
        mf: entry_mf,
        tos: entry_tos,
        ttl: entry_ttl,
        cells: entry_cells
      };
    end

    assign slot_entry[i] = entry;
  end

  // Table pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      admit_slot <= '0;
      retire_select <= FRAGMENT_SLOTS'(1);
      slots_used <= '0;
      slots_waiting <= '0;
      slot_release <= 1'b0;
    end else begin
      if (entry_valid)
        write_slot <= advance(write_slot);
      if (entry_valid)
        last_slot <= write_slot;
      if (admit)
        admit_slot <= advance(admit_slot);
      if (retire)
        retire_select <= {retire_select[FRAGMENT_SLOTS-2:0], retire_select[FRAGMENT_SLOTS-1]};
      slots_used <= slots_used + USED_W'(entry_valid) - USED_W'(retire);
      slots_waiting <= slots_waiting + USED_W'(entry_valid) - USED_W'(admit);
      slot_release <= retire;
    end
  end

  // Set index, a cycle after its entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < FRAGMENT_SLOTS; i++) begin
      if (set_valid && last_slot == SLOT_W'(i))
        slot_set[i] <= set_index;
    end
  end

  // Admission, one fragment ahead of the beats
  assign admit = slots_waiting != '0 && !adm_valid;
  assign admit_drop = slot_entry[admit_slot].drop;
  assign admit_cells = slot_entry[admit_slot].cells;
  assign admit_need = cells_per_bank(admit_cells, next_bank);

  always_comb begin
    admit_fits = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (free_cells[b] < FREE_COUNT_W'(admit_need[b]))
        admit_fits = 1'b0;
    end
  end

  // The reservation is taken from the free counts one edge after the
  // admission, which is early enough because the next admission comes at
  // least two edges later.
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      reserve[b] = (adm_new && !adm_skip) ? adm_need[b] : 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_new <= 1'b0;
      adm_valid <= 1'b0;
      next_bank <= '0;
      drop_no_resource <= 1'b0;
    end else begin
      adm_new <= admit;
      if (admit)
        adm_valid <= 1'b1;
      else if (go && beat_first)
        adm_valid <= 1'b0;
      if (admit && !admit_drop && admit_fits)
        next_bank <= next_bank + 1'b1;
      drop_no_resource <= admit && !admit_drop && !admit_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      adm_slot <= admit_slot;
      adm_skip <= admit_drop || !admit_fits;
      adm_bank <= next_bank;
      adm_cells <= admit_cells;
      adm_need <= admit_need;
      adm_grants <= first_grants(admit_cells, next_bank);
    end
  end

  // Head beat, with the admitted fragment on its first beat
  assign head_slot = beat_first ? adm_slot : cur_slot;
  assign head_skip = beat_first ? adm_skip : cur_skip;
  assign head_bank0 = beat_first ? adm_bank : cur_bank;
  assign head_cells = beat_first ? adm_cells : cur_cells;
  assign head_need = beat_first ? adm_need : cur_need;
  assign head_beat = beat_first ? 6'd0 : cur_beat;
  assign head_cell_index = head_beat[5:1];
  assign head_lane = head_beat[0];
  assign head_bank = beat_first ? adm_bank : cur_head_bank;
  assign head_grants = beat_first ? adm_grants : cur_grants;
  assign head_discard = head_skip || beat_token;
  assign has_next = 6'(head_cell_index) + 6'd4 < 6'(head_cells);

  // The bank and the grant entries of each beat are worked out a cycle ahead,
  // at the admission for a first beat and with the beat before it otherwise,
  // so that the decision starts from registers.
  always_comb begin
    grants_ok = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (grant_count[b] < GRANT_COUNT_W'(head_grants[b]))
        grants_ok = 1'b0;
    end
  end

  assign credit_ok = stage_credits[head_bank] != '0;
  assign go = beat_valid && (!beat_first || adm_valid)
           && (head_discard || (credit_ok && (head_lane || grants_ok)));
  assign write = go && !head_discard;
  assign beat_pop = go;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_load[b] = beat_valid && !head_discard && head_bank == BANK_W'(b);
      grant_take[b] = write && !head_lane && head_bank == BANK_W'(b);
    end
  end

  // Link entry
  assign head_next = has_next ? grant_second[head_bank] : '0;

  always_comb begin
    head_others = '0;
    for (int j = 1; j < BANKS; j++) begin
      if (5'(j) < head_cells)
        head_others[24 - 8 * j +: 8] = grant_head[head_bank0 + BANK_W'(j)];
    end
  end

  // Write ports. Only one bank takes a beat in a cycle, so the two banks on
  // each side of the context engine share one data register, placed in the
  // spine between them, and only the valid bit is per bank.
  for (genvar s = 0; s < BANKS / 2; s++) begin : gen_side
    logic              side_clk;
    logic [CELL_W-1:0] side_cell;
    logic              side_lane;
    logic              side_end;
    logic [BEAT_W-1:0] side_data;
    logic [LINK_W-1:0] side_link;

    reasm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(bank_load[2 * s] || bank_load[2 * s + 1]),
      .test_enable(test_enable),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      side_cell <= head_lane ? cur_cell : grant_head[head_bank];
      side_lane <= head_lane;
      side_end <= head_lane || beat_last;
      side_data <= beat_data;
      side_link <= head_lane ? '0 : {head_next, head_cell_index == '0 ? head_others : 24'd0};
    end

    for (genvar b = 2 * s; b < 2 * s + 2; b++) begin : gen_bank
      assign wr_cell[b] = side_cell;
      assign wr_lane[b] = side_lane;
      assign wr_end[b] = side_end;
      assign wr_data[b] = side_data;
      assign wr_link[b] = side_link;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid[b] <= 1'b0;
        grant_credit[b] <= 1'b0;
      end else begin
        wr_valid[b] <= write && head_bank == BANK_W'(b);
        grant_credit[b] <= grant_take[b];
      end
    end
  end

  // Bank and grant entries of the beat after the head. Lane 1 of a cell
  // takes no grant, and a later cell uses its own and the next in its bank.
  always_comb begin
    next_head_bank = head_lane ? head_bank + 1'b1 : head_bank;
    next_grants = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (head_lane && BANK_W'(b) == next_head_bank)
        next_grants[b] = 2'd1 + 2'(6'(head_cell_index) + 6'd5 < 6'(head_cells));
    end
  end

  // Fragment being written
  always_ff @(posedge clk) begin
    if (go) begin
      cur_slot <= head_slot;
      cur_skip <= head_skip;
      cur_bank <= head_bank0;
      cur_cells <= head_cells;
      cur_need <= head_need;
      cur_beat <= head_beat + 6'd1;
      cur_head_bank <= next_head_bank;
      cur_grants <= next_grants;
    end
    if (write && !head_lane)
      cur_cell <= grant_head[head_bank];
  end

  // First cell of each fragment, from the current-fragment registers an edge
  // after its first write, which keeps the table's 60 enables off the write
  // decision. The slot is read only once its cells are acknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n)
      first_written <= 1'b0;
    else
      first_written <= write && head_beat == '0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FRAGMENT_SLOTS; i++) begin
      if (first_written && cur_slot == SLOT_W'(i))
        slot_first_cell[i] <= {cur_bank, cur_cell};
    end
  end

  // End of a fragment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      drop_short <= 1'b0;
    end else begin
      end_valid <= go && beat_last;
      drop_short <= go && beat_last && beat_bad && !head_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (go && beat_last) begin
      end_slot <= head_slot;
      end_skip <= head_skip;
      end_bad <= beat_bad;
      end_bank <= head_bank0;
      end_cells <= beat_token ? 5'd0 : head_cell_index + 5'd1;
      end_need <= head_need;
      end_written <= {3'd0, head_beat, 5'd0} + LEN_W'(beat_bytes);
    end
  end

  assign end_counts = cells_per_bank(end_cells, end_bank);

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      unreserve[b] = (end_valid && !end_skip && end_bad) ? end_need[b] - end_counts[b] : 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= '0;
    end else begin
      for (int i = 0; i < FRAGMENT_SLOTS; i++) begin
        if (end_valid && end_slot == SLOT_W'(i))
          slot_done[i] <= 1'b1;
        else if (entry_valid && write_slot == SLOT_W'(i))
          slot_done[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FRAGMENT_SLOTS; i++) begin
      if (end_valid && end_slot == SLOT_W'(i)) begin
        slot_stored[i] <= !end_skip && end_cells != '0;
        slot_bad[i] <= end_bad;
        slot_length[i] <= end_bad ? end_written : LEN_W'(slot_entry[i].length);
        slot_cells[i] <= end_counts;
      end
    end
  end

  // Grant queues
  for (genvar b = 0; b < BANKS; b++) begin : gen_grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_write[b] <= '0;
        grant_read[b] <= '0;
        grant_count[b] <= '0;
      end else begin
        if (grant_valid[b])
          grant_write[b] <= grant_write[b] + 1'b1;
        if (grant_take[b])
          grant_read[b] <= grant_read[b] + 1'b1;
        grant_count[b] <= grant_count[b] + GRANT_COUNT_W'(grant_valid[b]) - GRANT_COUNT_W'(grant_take[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (grant_valid[b])
        grant_queue[b][grant_write[b]] <= grant_cell[b];
    end

    assign grant_head[b] = grant_queue[b][grant_read[b]];
    assign grant_second[b] = grant_queue[b][grant_read[b] + 1'b1];
  end

  // Staging credits, acknowledgments and free cells
  for (genvar b = 0; b < BANKS; b++) begin : gen_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_credits[b] <= STAGE_W'(STAGE_BEATS);
        acks[b] <= '0;
        free_cells[b] <= FREE_COUNT_W'(CELLS);
      end else begin
        stage_credits[b] <= stage_credits[b]
                          - STAGE_W'(write && head_bank == BANK_W'(b))
                          + STAGE_W'(wr_credit[b]);
        acks[b] <= acks[b] + ACK_W'(cell_ack[b]) - (send ? ACK_W'(retire_counts[b]) : '0);
        free_cells[b] <= free_cells[b] - FREE_COUNT_W'(reserve[b])
                       + FREE_COUNT_W'(unreserve[b]) + FREE_COUNT_W'(free_valid[b]);
      end
    end
  end

  // Retirement in table order
  always_comb begin
    retire_counts = '0;
    for (int i = 0; i < FRAGMENT_SLOTS; i++)
      retire_counts |= slot_cells[i] & {$bits(bank_counts_t){retire_select[i]}};
  end

  assign retire_stored = |(slot_stored & retire_select);
  assign retire_ready = slots_used != '0 && |(slot_done & retire_select);

  always_comb begin
    retire_acked = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (acks[b] < ACK_W'(retire_counts[b]))
        retire_acked = 1'b0;
    end
  end

  assign send = retire_ready && retire_stored && retire_acked && frag_credits != '0;
  assign retire = send || (retire_ready && !retire_stored);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_credits <= FRAG_CREDIT_W'(FRAG_DEPTH);
      frag_valid <= 1'b0;
    end else begin
      frag_credits <= frag_credits - FRAG_CREDIT_W'(send) + FRAG_CREDIT_W'(frag_credit);
      frag_valid <= send;
    end
  end

  // Fragment port to the context engine, at its edge, read from the table
  // through a one-hot AND-OR
  always_comb begin
    retire_fields = '0;
    for (int i = 0; i < FRAGMENT_SLOTS; i++)
      retire_fields |= {slot_entry[i].key, slot_set[i], slot_entry[i].offset, slot_entry[i].mf,
                        slot_entry[i].tos, slot_entry[i].ttl, slot_length[i], slot_first_cell[i],
                        slot_bad[i]} & {$bits(retire_fields){retire_select[i]}};
  end

  always_ff @(posedge clk) begin
    {frag_key, frag_set, frag_offset, frag_mf, frag_tos, frag_ttl, frag_length, frag_first_cell,
     frag_bad} <= retire_fields;
  end

endmodule
