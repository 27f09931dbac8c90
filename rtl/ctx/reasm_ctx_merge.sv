// Merge pipeline. In every issue slot it reads one set in all four ways, for
// the fragment at the queue head or else for the aging scanner. The cycle the
// ways return, it compares the keys (or stamps) and picks a way, taking a way
// that the write stage is writing from the write stage instead of the SRAM.
// The next cycle applies the fragment rules, the cycle after writes the record,
// and two more cycles link the new descriptor behind its predecessor.
module reasm_ctx_merge
  import reasm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                slot,
  input  logic [AGE_W-1:0]                    age_now,
  input  logic [AGE_W-1:0]                    age_limit,

  input  logic                                head_valid,
  input  logic [SET_W-1:0]                    head_set,
  input  logic [KEY_W-1:0]                    head_key,
  input  logic [UNIT_W-1:0]                   head_offset,
  input  logic [LEN_W-1:0]                    head_length,
  input  logic                                head_mf,
  input  logic [GCELL_W-1:0]                  head_first_cell,
  input  logic [7:0]                          head_tos,
  input  logic [7:0]                          head_ttl,
  input  logic                                head_bad,
  output logic                                pop,
  input  logic                                drop_room,

  output logic                                read_enable,
  output logic [SET_W-1:0]                    read_set,
  input  context_t [WAYS-1:0]                 ctx_rdata,
  output logic                                write_valid,
  output logic [SET_W-1:0]                    write_set,
  output logic [WAY_W-1:0]                    write_way,
  output context_t                            write_record,

  input  logic [BANKS-1:0]                    ready_valid,
  input  logic [BANKS-1:0][DESC_W-BANK_W-1:0] ready_slot,
  output logic                                take_valid,
  output logic [DESC_W-1:0]                   take_desc,

  output logic                                pred_read_valid,
  output logic [DESC_W-1:0]                   pred_read_desc,
  input  descriptor_t [BANKS-1:0]             desc_rdata,
  output logic                                new_write_valid,
  output logic [DESC_W-1:0]                   new_write_desc,
  output descriptor_t                         new_write_data,
  output logic                                pred_write_valid,
  output logic [DESC_W-1:0]                   pred_write_desc,
  output descriptor_t                         pred_write_data,

  output logic                                done_push,
  output logic [SET_W-1:0]                    done_set,
  output logic [WAY_W-1:0]                    done_way,
  output logic                                drop_push,
  output logic [UNIT_W-1:0]                   drop_offset,
  output logic [LEN_W-1:0]                    drop_length,
  output logic [GCELL_W-1:0]                  drop_first_cell,
  output logic                                report_valid,
  output logic [2:0]                          report_code,
  output logic                                new_context
);

  function automatic logic [WAYS-1:0] lowest(logic [WAYS-1:0] candidates);
    logic [WAYS-1:0] result;

    result = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (candidates[w])
        result = WAYS'(1) << w;
    end
    return result;
  endfunction

  function automatic logic [WAY_W-1:0] encode(logic [WAYS-1:0] onehot);
    logic [WAY_W-1:0] result;

    result = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w])
        result = result | WAY_W'(w);
    end
    return result;
  endfunction

  // Issue
  logic                 issue_fragment;
  logic                 fragment_last_slot;
  logic [SET_W-1:0]     scan_set;

  // Lookup stage
  logic                 lookup_valid;
  logic                 lookup_fragment;
  logic [SET_W-1:0]     lookup_set;
  logic [KEY_W-1:0]     lookup_key;
  logic [UNIT_W-1:0]    lookup_offset;
  logic [LEN_W-1:0]     lookup_length;
  logic                 lookup_mf;
  logic [GCELL_W-1:0]   lookup_first_cell;
  logic [7:0]           lookup_tos;
  logic [7:0]           lookup_ttl;
  logic                 lookup_bad;
  logic                 lookup_forward;
  logic                 lookup_forward_key;

  context_t [WAYS-1:0]  view;
  logic [WAYS-1:0]      forward;
  logic [WAYS-1:0]      key_match;
  logic [WAYS-1:0]      open;
  logic [WAYS-1:0]      hit;
  logic [WAYS-1:0]      empty;
  logic [WAYS-1:0]      aged;
  logic [WAYS-1:0]      record_pick;
  logic [WAYS-1:0]      way_pick;
  logic                 any_hit;
  logic                 create;
  context_t             chosen;
  context_t             fresh;
  logic [UNIT_W-1:0]    lookup_last;

  // Merge stage
  logic                 merge_valid;
  logic                 merge_fragment;
  logic [SET_W-1:0]     merge_set;
  logic [WAY_W-1:0]     merge_way;
  logic                 merge_use;
  logic                 merge_create;
  context_t             merge_record;
  logic [UNIT_W-1:0]    merge_first;
  logic [UNIT_W-1:0]    merge_last;
  logic [UNIT_W-1:0]    merge_first_before;
  logic [UNIT_W-1:0]    merge_last_after;
  logic [LEN_W-1:0]     merge_total;
  logic [LEN_W-1:0]     merge_length;
  logic                 merge_mf;
  logic [GCELL_W-1:0]   merge_first_cell;
  logic [7:0]           merge_tos;
  logic [7:0]           merge_ttl;
  logic                 merge_bad;

  logic                 overlap;
  logic                 too_many;
  logic                 no_descriptor;
  logic                 pred_none;
  logic [DESC_W-1:0]    pred;
  logic [DESC_W-1:0]    new_desc;
  logic                 complete;
  context_t             merged;
  context_t             held;
  logic                 scan_drop;
  logic                 fragment_full;
  logic                 fragment_checked;
  logic                 datagram_drop;
  logic                 fragment_merged;
  logic [2:0]           code;

  // Write stage
  logic                 write_link;
  logic                 write_pred_none;
  logic [DESC_W-1:0]    write_pred;
  logic [DESC_W-1:0]    write_new_desc;
  logic [DESC_W-1:0]    write_old_head;
  logic                 write_has_chain;
  logic [UNIT_W-1:0]    write_offset;
  logic [LEN_W-1:0]     write_length;
  logic [GCELL_W-1:0]   write_first_cell;
  logic [7:0]           write_tos;
  logic [7:0]           write_ttl;

  // Link stage
  logic                 link_valid;
  logic [DESC_W-1:0]    link_pred;
  logic [DESC_W-1:0]    link_new_desc;
  logic [DESC_W-1:0]    link_old_head;
  logic                 link_has_chain;
  logic [UNIT_W-1:0]    link_offset;
  logic [LEN_W-1:0]     link_length;
  logic [GCELL_W-1:0]   link_first_cell;
  logic [7:0]           link_tos;
  logic [7:0]           link_ttl;
  logic                 link_pred_none;
  descriptor_t          link_pred_data;
  descriptor_t          link_new_data;

  // Issue
  // A fragment takes a slot only if the slot before was not a fragment's, so
  // fragments are at least four cycles apart, and only while the drop queue
  // has room for it. Every other slot goes to the scanner.
  assign issue_fragment = slot && head_valid && !fragment_last_slot && drop_room;
  assign pop = issue_fragment;
  assign read_enable = slot;
  assign read_set = issue_fragment ? head_set : scan_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_last_slot <= 1'b0;
      scan_set <= '0;
      lookup_valid <= 1'b0;
    end else begin
      if (slot)
        fragment_last_slot <= issue_fragment;
      if (slot && !issue_fragment)
        scan_set <= scan_set + SET_W'(1);
      lookup_valid <= slot;
    end
  end

  // The write stage will hold the operation now in the merge stage, so its
  // set and key are compared here, a cycle ahead of the SRAM data.
  always_ff @(posedge clk) begin
    lookup_fragment <= issue_fragment;
    lookup_set <= read_set;
    lookup_key <= head_key;
    lookup_offset <= head_offset;
    lookup_length <= head_length;
    lookup_mf <= head_mf;
    lookup_first_cell <= head_first_cell;
    lookup_tos <= head_tos;
    lookup_ttl <= head_ttl;
    lookup_bad <= head_bad;
    lookup_forward <= merge_valid && merge_set == read_set;
    lookup_forward_key <= merge_record.key == head_key;
  end

  // Lookup
  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    context_t stored;
    context_t seen;

    assign stored = ctx_rdata[w];
    assign forward[w] = lookup_forward && write_valid && write_way == WAY_W'(w);
    assign seen = forward[w] ? write_record : stored;
    assign view[w] = seen;
    assign key_match[w] = forward[w] ? lookup_forward_key : stored.key == lookup_key;
    assign open[w] = seen.valid && !seen.queued;
    assign hit[w] = open[w] && key_match[w];
    assign empty[w] = !seen.valid;
    assign aged[w] = open[w] && AGE_W'(age_now - seen.stamp) > age_limit;
  end

  assign any_hit = |hit;
  assign record_pick = lowest(lookup_fragment ? hit : aged);
  assign way_pick = lookup_fragment && !any_hit ? lowest(empty) : record_pick;
  assign create = lookup_fragment && !any_hit && |empty;

  always_comb begin
    chosen = '0;
    for (int w = 0; w < WAYS; w++)
      chosen = chosen | (record_pick[w] ? view[w] : '0);
  end

  always_comb begin
    fresh = '0;
    fresh.key = lookup_key;
    fresh.hole_last[0] = LAST_UNIT;
    fresh.holes = 3'd1;
    fresh.valid = 1'b1;
  end

  assign lookup_last = lookup_offset + UNIT_W'((lookup_length - LEN_W'(1)) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    merge_fragment <= lookup_fragment;
    merge_set <= lookup_set;
    merge_way <= encode(way_pick);
    merge_use <= |way_pick;
    merge_create <= create;
    merge_record <= chosen | (create ? fresh : '0);
    merge_first <= lookup_offset;
    merge_last <= lookup_last;
    merge_first_before <= lookup_offset - UNIT_W'(1);
    merge_last_after <= lookup_last + UNIT_W'(1);
    merge_total <= {lookup_offset, 3'b000} + lookup_length;
    merge_length <= lookup_length;
    merge_mf <= lookup_mf;
    merge_first_cell <= lookup_first_cell;
    merge_tos <= lookup_tos;
    merge_ttl <= lookup_ttl;
    merge_bad <= lookup_bad;
  end

  // Merge
  reasm_ctx_holes u_holes (
    .record(merge_record),
    .first(merge_first),
    .last(merge_last),
    .first_before(merge_first_before),
    .last_after(merge_last_after),
    .mf(merge_mf),
    .total(merge_total),
    .stamp(age_now),
    .ready_valid(ready_valid),
    .ready_slot(ready_slot),
    .overlap(overlap),
    .too_many(too_many),
    .no_descriptor(no_descriptor),
    .pred_none(pred_none),
    .pred(pred),
    .new_desc(new_desc),
    .complete(complete),
    .merged(merged)
  );

  // Decisions in the order of the fragment rules. A datagram drop, like an
  // aged context, keeps the record as it is and only sets queued.
  assign scan_drop = merge_valid && !merge_fragment && merge_use;
  assign fragment_full = merge_valid && merge_fragment && !merge_bad && !merge_use;
  assign fragment_checked = merge_valid && merge_fragment && !merge_bad && merge_use;
  assign datagram_drop = fragment_checked && too_many;
  assign fragment_merged = fragment_checked && !overlap && !too_many && !no_descriptor;

  always_comb begin
    held = merge_record;
    held.queued = 1'b1;
  end

  always_comb begin
    if (!merge_fragment)
      code = DROP_AGED;
    else if (!merge_use)
      code = DROP_TABLE_FULL;
    else if (overlap)
      code = DROP_OVERLAP;
    else if (too_many)
      code = DROP_TOO_MANY_HOLES;
    else
      code = DROP_NO_RESOURCE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      done_push <= 1'b0;
      drop_push <= 1'b0;
      report_valid <= 1'b0;
      write_link <= 1'b0;
      new_context <= 1'b0;
    end else begin
      write_valid <= scan_drop || datagram_drop || fragment_merged;
      done_push <= scan_drop || datagram_drop || (fragment_merged && complete);
      drop_push <= merge_valid && merge_fragment && !fragment_merged;
      report_valid <= scan_drop || fragment_full || (fragment_checked && !fragment_merged);
      write_link <= fragment_merged;
      new_context <= fragment_merged && merge_create;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= merge_set;
    write_way <= merge_way;
    write_record <= fragment_merged ? merged : held;
    report_code <= code;
    write_pred_none <= pred_none;
    write_pred <= pred;
    write_new_desc <= new_desc;
    write_old_head <= merge_record.head;
    write_has_chain <= !merge_create;
    write_offset <= merge_first;
    write_length <= merge_length;
    write_first_cell <= merge_first_cell;
    write_tos <= merge_tos;
    write_ttl <= merge_ttl;
  end

  // Write
  assign done_set = write_set;
  assign done_way = write_way;
  assign drop_offset = write_offset;
  assign drop_length = write_length;
  assign drop_first_cell = write_first_cell;
  assign take_valid = write_link;
  assign take_desc = write_new_desc;
  assign pred_read_valid = write_link && !write_pred_none;
  assign pred_read_desc = write_pred;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_valid <= 1'b0;
    else
      link_valid <= write_link;
  end

  always_ff @(posedge clk) begin
    link_pred_none <= write_pred_none;
    link_pred <= write_pred;
    link_new_desc <= write_new_desc;
    link_old_head <= write_old_head;
    link_has_chain <= write_has_chain;
    link_offset <= write_offset;
    link_length <= write_length;
    link_first_cell <= write_first_cell;
    link_tos <= write_tos;
    link_ttl <= write_ttl;
  end

  // Link
  // Without a predecessor the new descriptor becomes the head and points to
  // the old head, unless the context is new and has no chain yet. Otherwise
  // it takes the predecessor's next and more, so a fragment appended at the
  // tail ends the chain.
  always_comb begin
    link_pred_data = desc_rdata[link_pred[DESC_W-1 -: BANK_W]];
    link_new_data = '0;
    link_new_data.next = link_pred_none ? link_old_head : link_pred_data.next;
    link_new_data.more = link_pred_none ? link_has_chain : link_pred_data.more;
    link_new_data.offset = link_offset;
    link_new_data.length = link_length;
    link_new_data.first_cell = link_first_cell;
    link_new_data.tos = link_tos;
    link_new_data.ttl = link_ttl;
    link_pred_data.next = link_new_desc;
    link_pred_data.more = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_write_valid <= 1'b0;
      pred_write_valid <= 1'b0;
    end else begin
      new_write_valid <= link_valid;
      pred_write_valid <= link_valid && !link_pred_none;
    end
  end

  // Link write
  always_ff @(posedge clk) begin
    new_write_desc <= link_new_desc;
    new_write_data <= link_new_data;
    pred_write_desc <= link_pred;
    pred_write_data <= link_pred_data;
  end

endmodule
