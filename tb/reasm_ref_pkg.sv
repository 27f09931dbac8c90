// Reference model of the reassembly engine, fed with frames in ingress order
package reasm_ref_pkg;

  typedef byte unsigned bytes_t[$];

  // Sizes and values of the specification, typed in here so that the bench also runs against a netlist
  localparam int BEAT_BYTES = 32;
  localparam int BANKS = 4;
  localparam int CELLS = 256;
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int KEY_W = 88;
  localparam int HOLES = 4;
  localparam int DESCS = 1024;
  localparam int LAST_UNIT = 2047;
  localparam int MAX_FRAG_BYTES = 1480;
  localparam int SESSION_SLOTS = 4;
  localparam int SESS_REQ_W = 104;
  localparam int SESS_RSP_W = 160;
  localparam int AXI_ADDR_W = 12;
  localparam int READY_CYCLE = 96;
  localparam logic [31:0] ID_VALUE = 32'h5245_4153;
  localparam logic [95:0] PREFIX_RESET = 96'h0064_FF9B_0000_0000_0000_0000;
  localparam logic [31:0] AGE_TICK_RESET = 32'h0800_0000;
  localparam logic [7:0] AGE_LIMIT_RESET = 8'd200;

  // Drop codes
  localparam logic [2:0] DROP_MALFORMED = 3'd0;
  localparam logic [2:0] DROP_OVERLAP = 3'd1;
  localparam logic [2:0] DROP_TABLE_FULL = 3'd2;
  localparam logic [2:0] DROP_NO_RESOURCE = 3'd3;
  localparam logic [2:0] DROP_TOO_MANY_HOLES = 3'd4;
  localparam logic [2:0] DROP_AGED = 3'd5;
  localparam logic [2:0] DROP_NO_SESSION = 3'd6;

  localparam int MAX_DATAGRAM = 16383;
  localparam int CELL_BYTES = 64;
  localparam logic [7:0] PROTO_TCP = 8'd6;
  localparam logic [7:0] PROTO_UDP = 8'd17;

  // Set hash

  function automatic logic [SET_W-1:0] set_hash(logic [KEY_W-1:0] key, logic [31:0] seed);
    logic [31:0] mixed;
    logic [31:0] product;
    mixed = key[87:56] ^ key[55:24] ^ {key[23:0], 8'h00} ^ seed;
    product = mixed * 32'h9E37_79B1;
    return product[31:26];
  endfunction

  // One's complement arithmetic

  function automatic logic [15:0] fold(logic [31:0] sum);
    logic [31:0] value;
    value = sum;
    while (value[31:16] != 0)
      value = {16'h0, value[15:0]} + {16'h0, value[31:16]};
    return value[15:0];
  endfunction

  function automatic logic [31:0] add16(logic [31:0] sum, logic [15:0] word);
    return {16'h0, fold(sum)} + {16'h0, word};
  endfunction

  function automatic logic [31:0] add_bytes(logic [31:0] sum, bytes_t data, int first, int count);
    logic [31:0] acc;
    acc = sum;
    for (int i = 0; i < count; i += 2) begin
      logic [15:0] word;
      word[15:8] = data[first + i];
      word[7:0] = (i + 1 < count) ? data[first + i + 1] : 8'h00;
      acc = add16(acc, word);
    end
    return acc;
  endfunction

  function automatic logic [31:0] add_word32(logic [31:0] sum, logic [31:0] word);
    return add16(add16(sum, word[31:16]), word[15:0]);
  endfunction

  function automatic logic [31:0] add_word128(logic [31:0] sum, logic [127:0] word);
    logic [31:0] acc;
    acc = sum;
    for (int i = 7; i >= 0; i--)
      acc = add16(acc, word[16*i +: 16]);
    return acc;
  endfunction

  // Two checksums stand for one value when they differ only in the sign of zero
  function automatic bit same_checksum(logic [15:0] a, logic [15:0] b);
    return (a == b) || ((a == 16'h0000 || a == 16'hFFFF) && (b == 16'h0000 || b == 16'hFFFF));
  endfunction

  function automatic logic [15:0] get16(bytes_t data, int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [31:0] get32(bytes_t data, int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  // Offset of the L4 checksum in the datagram, -1 for another protocol
  function automatic int checksum_offset(logic [7:0] protocol);
    if (protocol == PROTO_TCP)
      return 16;
    if (protocol == PROTO_UDP)
      return 6;
    return -1;
  endfunction

  // NAT session block as the bench plays it. The answer follows from the request alone.
  class reasm_session_table;

    bit misses[string];

    static function string request_name(logic [SESS_REQ_W-1:0] request);
      return $sformatf("%026h", request);
    endfunction

    function void add_miss(logic [SESS_REQ_W-1:0] request);
      misses[request_name(request)] = 1'b1;
    endfunction

    function bit hit(logic [SESS_REQ_W-1:0] request);
      return !misses.exists(request_name(request));
    endfunction

    function logic [127:0] destination(logic [SESS_REQ_W-1:0] request);
      logic [31:0] mixed;
      mixed = request[71:40] * 32'h0101_0101 ^ {request[31:16], request[15:0]};
      return {32'h2001_0DB8, request[103:72] ^ 32'hA5A5_0F0F, mixed, request[71:40]};
    endfunction

    function logic [15:0] port(logic [SESS_REQ_W-1:0] request);
      return {request[7:0], request[15:8]} ^ 16'h3C5A ^ {8'h00, request[39:32]};
    endfunction

    // Bits [15:1] are left 0 here and the bench fills them with noise
    function logic [SESS_RSP_W-1:0] answer(logic [SESS_REQ_W-1:0] request);
      return {destination(request), port(request), 15'h0, hit(request)};
    endfunction

  endclass

  class reasm_ref_fragment;
    int offset;
    int length;
    bit mf;
    logic [7:0] tos;
    logic [7:0] ttl;
    bytes_t data;
    int cells[BANKS];
    int cell_count;
    bit has_descriptor;
    longint cycle;
  endclass

  class reasm_ref_context;
    logic [KEY_W-1:0] key;
    int set;
    int hole_first[$];
    int hole_last[$];
    bit last_seen;
    int total;
    reasm_ref_fragment fragments[$];
    longint stamp_cycle;
    bit queued;
    bit uncertain;
  endclass

  // Cells, descriptors and the context that the walker gives back together
  class reasm_ref_job;
    reasm_ref_fragment fragments[$];
    reasm_ref_context owner;
    bit released;
  endclass

  // A datagram that completed, with what must be seen of it
  class reasm_ref_datagram;
    int number;
    logic [KEY_W-1:0] key;
    int set;
    int fragment_count;
    longint complete_cycle;
    bit emits;
    bytes_t frame;
    int checksum_at;
    bit checksum_checkable;
    bit has_request;
    bit request_optional;
    logic [SESS_REQ_W-1:0] request;
    reasm_ref_job job;

    // Translator inputs, kept so that the frame can be built again under another prefix
    bytes_t payload;
    logic [7:0] tos;
    logic [7:0] ttl;
    int payload_checksum_at;

    // The frame under the other prefix, when a prefix write leaves the choice open
    bytes_t other_frame;

    function string name();
      return $sformatf("datagram %0d (src %h dst %h id %h proto %0d, %0d bytes in %0d fragments)",
                       number, key[87:56], key[55:24], key[23:8], key[7:0],
                       emits ? frame.size() - 40 : 0, fragment_count);
    endfunction
  endclass

  typedef enum int {ROOM_YES, ROOM_NO, ROOM_UNKNOWN} room_t;

  class reasm_ref_model;

    // Configuration as the block holds it
    logic [95:0] prefix;
    logic [31:0] seed;
    logic [31:0] age_tick;
    logic [7:0] age_limit;
    longint age_config_cycle;

    // Cycles by which the block's merge of a fragment may trail or lead its acceptance
    int age_margin;

    reasm_session_table sessions;

    reasm_ref_context sets[SETS][$];
    longint drops[8];
    reasm_ref_datagram outputs[$];
    reasm_ref_datagram requests[$];
    reasm_ref_job pending_jobs[$];
    reasm_ref_job timed_jobs[$];
    longint timed_cycles[$];
    string problems[$];
    bit trace;
    string events[$];
    string current;

    // Cells by bank relative to the first fragment's starting bank
    int held_cells[BANKS];
    int pending_cells[BANKS];
    int held_floor;
    int all_ceiling;
    int held_descriptors;
    int pending_descriptors;
    int stored;
    bit rotation_known;
    int completed_count;
    int completed_since_reset;
    longint fragments_seen;

    function new(reasm_session_table table_in);
      sessions = table_in;
      age_margin = 64;
      reset(0);
    endfunction

    // Everything a clk reset clears
    function void reset(longint cycle);
      prefix = PREFIX_RESET;
      seed = 32'h0;
      age_tick = AGE_TICK_RESET;
      age_limit = AGE_LIMIT_RESET;
      age_config_cycle = cycle;
      for (int s = 0; s < SETS; s++)
        sets[s].delete();
      for (int i = 0; i < 8; i++)
        drops[i] = 0;
      outputs.delete();
      requests.delete();
      pending_jobs.delete();
      timed_jobs.delete();
      timed_cycles.delete();
      for (int b = 0; b < BANKS; b++) begin
        held_cells[b] = 0;
        pending_cells[b] = 0;
      end
      held_floor = 0;
      all_ceiling = 0;
      held_descriptors = 0;
      pending_descriptors = 0;
      stored = 0;
      rotation_known = 1'b1;
      completed_since_reset = 0;
    endfunction

    function void note_drop(logic [2:0] code, string reason);
      drops[code]++;
      if (trace)
        events.push_back($sformatf("drop code %0d (%s): %s", code, reason, current));
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    function void set_aging(logic [31:0] tick, logic [7:0] limit, longint cycle);
      age_tick = tick;
      age_limit = limit;
      age_config_cycle = cycle;
    endfunction

    // Resource accounting

    function void hold(reasm_ref_fragment fragment);
      for (int b = 0; b < BANKS; b++)
        held_cells[b] += fragment.cells[b];
      held_floor += fragment.cell_count / BANKS;
      all_ceiling += (fragment.cell_count + BANKS - 1) / BANKS;
      held_descriptors++;
      fragment.has_descriptor = 1'b1;
    endfunction

    // A held fragment moves to the walker
    function void unhold(reasm_ref_fragment fragment);
      for (int b = 0; b < BANKS; b++) begin
        held_cells[b] -= fragment.cells[b];
        pending_cells[b] += fragment.cells[b];
      end
      held_floor -= fragment.cell_count / BANKS;
      held_descriptors--;
      pending_descriptors++;
    endfunction

    function void pend(reasm_ref_fragment fragment);
      for (int b = 0; b < BANKS; b++)
        pending_cells[b] += fragment.cells[b];
      all_ceiling += (fragment.cell_count + BANKS - 1) / BANKS;
    endfunction

    function reasm_ref_job drop_fragment(reasm_ref_fragment fragment);
      reasm_ref_job job;
      job = new();
      pend(fragment);
      job.fragments.push_back(fragment);
      pending_jobs.push_back(job);
      return job;
    endfunction

    function reasm_ref_job queue_context(reasm_ref_context owner);
      reasm_ref_job job;
      job = new();
      owner.queued = 1'b1;
      job.owner = owner;
      foreach (owner.fragments[i]) begin
        unhold(owner.fragments[i]);
        job.fragments.push_back(owner.fragments[i]);
      end
      pending_jobs.push_back(job);
      return job;
    endfunction

    function void release_job(reasm_ref_job job);
      if (job.released)
        return;
      job.released = 1'b1;
      foreach (job.fragments[i]) begin
        reasm_ref_fragment fragment;
        fragment = job.fragments[i];
        for (int b = 0; b < BANKS; b++)
          pending_cells[b] -= fragment.cells[b];
        all_ceiling -= (fragment.cell_count + BANKS - 1) / BANKS;
        if (fragment.has_descriptor)
          pending_descriptors--;
      end
      if (job.owner != null) begin
        int set;
        set = job.owner.set;
        foreach (sets[set][i]) begin
          if (sets[set][i] == job.owner) begin
            sets[set].delete(i);
            break;
          end
        end
      end
      foreach (pending_jobs[i]) begin
        if (pending_jobs[i] == job) begin
          pending_jobs.delete(i);
          break;
        end
      end
    endfunction

    function void release_at(reasm_ref_job job, longint cycle);
      timed_jobs.push_back(job);
      timed_cycles.push_back(cycle);
    endfunction

    // The block is idle and the bench has seen every count come back
    function void release_all();
      while (pending_jobs.size() > 0)
        release_job(pending_jobs[0]);
      timed_jobs.delete();
      timed_cycles.delete();
      if (held_descriptors == 0) begin
        rotation_known = 1'b1;
        stored = 0;
      end
    endfunction

    function int contexts_in_use();
      int count;
      count = 0;
      for (int s = 0; s < SETS; s++)
        count += sets[s].size();
      return count;
    endfunction

    function int open_contexts();
      int count;
      count = 0;
      for (int s = 0; s < SETS; s++)
        foreach (sets[s][i])
          if (!sets[s][i].queued)
            count++;
      return count;
    endfunction

    function int uncertain_contexts();
      int count;
      count = 0;
      for (int s = 0; s < SETS; s++)
        foreach (sets[s][i])
          if (!sets[s][i].queued && sets[s][i].uncertain)
            count++;
      return count;
    endfunction

    // Ways of a set that a new key may not take yet
    function int set_occupancy(int set);
      return sets[set].size();
    endfunction

    function int cells_held_total();
      int total;
      total = 0;
      for (int b = 0; b < BANKS; b++)
        total += held_cells[b];
      return total;
    endfunction

    // Time, timed releases and aging

    function bit aging_active();
      return age_tick != 0 && age_limit != 8'd255;
    endfunction

    function void age_context(reasm_ref_context owner);
      if (trace)
        current = $sformatf("context of key %h", owner.key);
      note_drop(DROP_AGED, "aged");
      void'(queue_context(owner));
    endfunction

    function void advance(longint now);
      for (int i = 0; i < timed_jobs.size(); ) begin
        if (timed_cycles[i] <= now) begin
          release_job(timed_jobs[i]);
          timed_jobs.delete(i);
          timed_cycles.delete(i);
        end else begin
          i++;
        end
      end
      if (!aging_active())
        return;
      for (int s = 0; s < SETS; s++) begin
        foreach (sets[s][i]) begin
          reasm_ref_context owner;
          longint base;
          longint elapsed;
          longint earliest;
          longint latest;
          longint margin;
          longint window;
          owner = sets[s][i];
          if (owner.queued)
            continue;
          base = (owner.stamp_cycle > age_config_cycle) ? owner.stamp_cycle : age_config_cycle;
          elapsed = now - base;
          earliest = longint'(age_limit) * longint'(age_tick);
          latest = (longint'(age_limit) + 1) * longint'(age_tick) + 256;
          margin = longint'(age_margin);
          window = (255 - longint'(age_limit)) * longint'(age_tick);
          if (elapsed > latest + margin) begin
            if (window < 256 + margin)
              problem($sformatf("aging window of %0d cycles is too short to predict", window));
            age_context(owner);
          end else begin
            owner.uncertain = (elapsed + margin > earliest);
          end
        end
      end
    endfunction

    // Cells of a fragment and whether they fit

    function room_t cell_room(const ref int need[BANKS], input int count);
      bit fits;
      bit short_for_sure;
      if (rotation_known) begin
        fits = 1'b1;
        short_for_sure = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (held_cells[b] + pending_cells[b] + need[b] > CELLS)
            fits = 1'b0;
          if (held_cells[b] + need[b] > CELLS)
            short_for_sure = 1'b1;
        end
      end else begin
        fits = all_ceiling + (count + BANKS - 1) / BANKS <= CELLS;
        short_for_sure = held_floor + (count + BANKS - 1) / BANKS > CELLS;
      end
      if (fits)
        return ROOM_YES;
      if (short_for_sure)
        return ROOM_NO;
      return ROOM_UNKNOWN;
    endfunction

    function room_t descriptor_room();
      if (held_descriptors + pending_descriptors + 1 <= DESCS)
        return ROOM_YES;
      if (held_descriptors + 1 > DESCS)
        return ROOM_NO;
      return ROOM_UNKNOWN;
    endfunction

    // Frame checks of the classifier

    function string header_text(bytes_t frame);
      string text;
      text = "";
      for (int i = 0; i < 20 && i < frame.size(); i++)
        text = {text, $sformatf("%02h", frame[i])};
      return text;
    endfunction

    function bit header_ok(bytes_t frame, int header_bytes);
      logic [31:0] sum;
      sum = add_bytes(32'h0, frame, 0, header_bytes);
      return fold(sum) == 16'hFFFF;
    endfunction

    // Unexpired source route, RFC 7915 section 4.1
    function bit source_route(bytes_t frame, int header_bytes);
      int at;
      at = 20;
      while (at < header_bytes) begin
        logic [7:0] kind;
        int length;
        kind = frame[at];
        if (kind == 8'h00)
          return 1'b0;
        if (kind == 8'h01) begin
          at++;
          continue;
        end
        if (at + 1 >= header_bytes)
          return 1'b0;
        length = int'(frame[at + 1]);
        if (length < 2 || at + length > header_bytes)
          return 1'b0;
        if ((kind == 8'h83 || kind == 8'h89) && length >= 3 && int'(frame[at + 2]) <= length)
          return 1'b1;
        at += length;
      end
      return 1'b0;
    endfunction

    // One frame as accepted at the ingress, with ended clear when a new in_sop cut it
    function void fragment(const ref bytes_t frame, input bit ended, input longint cycle);
      int size;
      int header_bytes;
      int total_length;
      int payload;
      int offset;
      bit mf;
      int count;
      int need[BANKS];
      int start;
      room_t room;
      bit short_frame;
      reasm_ref_fragment piece;
      logic [KEY_W-1:0] key;

      advance(cycle);
      fragments_seen++;
      size = frame.size();
      if (trace)
        current = $sformatf("frame of %0d bytes at cycle %0d%s, header %s", size, cycle,
                            ended ? "" : " cut by in_sop", header_text(frame));

      // Header checks at beat 0 or 1
      if (size < 1 || frame[0][7:4] != 4'd4 || frame[0][3:0] < 4'd5) begin
        note_drop(DROP_MALFORMED, "header");
        return;
      end
      header_bytes = 4 * int'(frame[0][3:0]);
      if (size < header_bytes) begin
        note_drop(DROP_MALFORMED, "frame shorter than its header");
        return;
      end
      total_length = int'(get16(frame, 2));
      mf = frame[6][5];
      offset = int'({frame[6][4:0], frame[7]});
      payload = total_length - header_bytes;
      if (!header_ok(frame, header_bytes) || (!mf && offset == 0) || payload < 1 ||
          payload > MAX_FRAG_BYTES || (mf && payload % 8 != 0) ||
          offset * 8 + payload > MAX_DATAGRAM) begin
        note_drop(DROP_MALFORMED, "header fields");
        return;
      end
      if (source_route(frame, header_bytes)) begin
        note_drop(DROP_MALFORMED, "source route option");
        return;
      end

      // A frame cut by in_sop is a legal fragment once it holds its total length
      short_frame = size < total_length;

      // Stored whole or not at all
      count = (payload + CELL_BYTES - 1) / CELL_BYTES;
      start = stored % BANKS;
      for (int b = 0; b < BANKS; b++)
        need[b] = 0;
      for (int i = 0; i < count; i++)
        need[(start + i) % BANKS]++;
      room = cell_room(need, count);
      if (room == ROOM_UNKNOWN)
        problem($sformatf("cells for a %0d-byte fragment may or may not be free", payload));
      if (room != ROOM_YES) begin
        if (short_frame)
          problem("a short frame met a lack of cells");
        note_drop(DROP_NO_RESOURCE, "no cells");
        return;
      end
      stored++;
      piece = new();
      piece.offset = offset;
      piece.length = payload;
      piece.mf = mf;
      piece.tos = frame[1];
      piece.ttl = frame[8];
      piece.cycle = cycle;
      piece.cell_count = count;
      for (int b = 0; b < BANKS; b++)
        piece.cells[b] = need[b];
      if (short_frame) begin
        note_drop(DROP_MALFORMED, "frame ends short");
        void'(drop_fragment(piece));
        return;
      end
      for (int i = 0; i < payload; i++)
        piece.data.push_back(frame[header_bytes + i]);

      key = {get32(frame, 12), get32(frame, 16), get16(frame, 4), frame[9]};
      merge(key, piece, cycle);
    endfunction

    // Context engine

    function void merge(logic [KEY_W-1:0] key, reasm_ref_fragment piece, longint cycle);
      int set;
      reasm_ref_context owner;
      int first;
      int last;
      int hole;
      bit has_before;
      bit has_after;
      int holes_after;
      int open_ways;
      bit fresh;

      set = int'(set_hash(key, seed));
      owner = null;
      foreach (sets[set][i]) begin
        if (!sets[set][i].queued && sets[set][i].key == key)
          owner = sets[set][i];
      end
      if (owner != null && owner.uncertain)
        problem($sformatf("a fragment of key %h met its context inside the aging window", key));

      // A new key takes a free way, and its context is kept only once the fragment has a descriptor
      fresh = owner == null;
      if (owner == null) begin
        if (sets[set].size() >= WAYS) begin
          open_ways = 0;
          foreach (sets[set][i])
            if (!sets[set][i].queued && !sets[set][i].uncertain)
              open_ways++;
          if (open_ways < WAYS)
            problem($sformatf("set %0d is full of contexts that the walker may have freed", set));
          note_drop(DROP_TABLE_FULL, "no free way");
          void'(drop_fragment(piece));
          return;
        end
        owner = new();
        owner.key = key;
        owner.set = set;
        owner.hole_first.push_back(0);
        owner.hole_last.push_back(LAST_UNIT);
        owner.stamp_cycle = cycle;
      end

      // Holes, in the order of the fragment rules
      first = piece.offset;
      last = piece.offset + (piece.length + 7) / 8 - 1;
      hole = -1;
      if (!piece.mf) begin
        int final_hole;
        final_hole = owner.hole_first.size() - 1;
        if (!owner.last_seen && final_hole >= 0 && owner.hole_last[final_hole] == LAST_UNIT &&
            owner.hole_first[final_hole] <= first && last <= owner.hole_last[final_hole])
          hole = final_hole;
      end else begin
        foreach (owner.hole_first[i])
          if (owner.hole_first[i] <= first && last <= owner.hole_last[i])
            hole = i;
      end
      if (hole < 0) begin
        note_drop(DROP_OVERLAP, "not inside a hole");
        void'(drop_fragment(piece));
        return;
      end
      has_before = first > owner.hole_first[hole];
      has_after = last < owner.hole_last[hole];
      // The hole after a last fragment goes before the holes are counted, so it never makes a fifth hole
      if (!piece.mf)
        has_after = 1'b0;
      holes_after = owner.hole_first.size() - 1 + int'(has_before) + int'(has_after);
      if (holes_after > HOLES) begin
        note_drop(DROP_TOO_MANY_HOLES, "fifth hole");
        void'(drop_fragment(piece));
        void'(queue_context(owner));
        return;
      end
      if (descriptor_room() != ROOM_YES) begin
        if (descriptor_room() == ROOM_UNKNOWN)
          problem("a descriptor may or may not be free");
        note_drop(DROP_NO_RESOURCE, "no descriptor");
        void'(drop_fragment(piece));
        return;
      end

      if (fresh)
        sets[set].push_back(owner);

      // Split the hole and link the descriptor in offset order
      begin
        int hole_first;
        int hole_last;
        hole_first = owner.hole_first[hole];
        hole_last = owner.hole_last[hole];
        owner.hole_first.delete(hole);
        owner.hole_last.delete(hole);
        if (has_after) begin
          owner.hole_first.insert(hole, last + 1);
          owner.hole_last.insert(hole, hole_last);
        end
        if (has_before) begin
          owner.hole_first.insert(hole, hole_first);
          owner.hole_last.insert(hole, first - 1);
        end
      end
      if (!piece.mf) begin
        owner.last_seen = 1'b1;
        owner.total = piece.offset * 8 + piece.length;
      end
      begin
        int at;
        at = owner.fragments.size();
        foreach (owner.fragments[i]) begin
          if (owner.fragments[i].offset > piece.offset) begin
            at = i;
            break;
          end
        end
        owner.fragments.insert(at, piece);
      end
      hold(piece);
      owner.stamp_cycle = cycle;
      owner.uncertain = 1'b0;

      if (owner.hole_first.size() == 0)
        complete(owner, cycle);
    endfunction

    // Walker and translator

    function void complete(reasm_ref_context owner, longint cycle);
      reasm_ref_datagram datagram;
      bytes_t payload;
      logic [7:0] protocol;
      logic [7:0] tos;
      logic [7:0] ttl;
      int checksum_at;

      datagram = new();
      completed_count++;
      completed_since_reset++;
      datagram.number = completed_count;
      datagram.key = owner.key;
      datagram.set = owner.set;
      datagram.fragment_count = owner.fragments.size();
      datagram.complete_cycle = cycle;
      datagram.job = queue_context(owner);
      foreach (owner.fragments[i])
        foreach (owner.fragments[i].data[j])
          payload.push_back(owner.fragments[i].data[j]);
      if (payload.size() != owner.total)
        problem($sformatf("datagram of %0d bytes assembled to %0d", owner.total, payload.size()));
      protocol = owner.key[7:0];
      tos = owner.fragments[0].tos;
      ttl = owner.fragments[0].ttl;
      checksum_at = checksum_offset(protocol);

      // Session lookup, never for an expired TTL
      datagram.emits = 1'b0;
      if (checksum_at >= 0 && ttl > 8'd1) begin
        if (payload.size() < checksum_at + 2)
          problem("a TCP or UDP datagram ends before its checksum field");
        datagram.request = {owner.key[87:56], owner.key[55:24], protocol, get16(payload, 0), get16(payload, 2)};
        datagram.has_request = 1'b1;
        if (protocol == PROTO_UDP && get16(payload, checksum_at) == 16'h0000)
          datagram.request_optional = 1'b1;
        else
          datagram.emits = sessions.hit(datagram.request);
        requests.push_back(datagram);
      end
      if (!datagram.emits) begin
        note_drop(DROP_NO_SESSION, "no session");
        return;
      end
      datagram.payload = payload;
      datagram.tos = tos;
      datagram.ttl = ttl;
      datagram.payload_checksum_at = checksum_at;
      translate(datagram, payload, tos, ttl, checksum_at, prefix);
      outputs.push_back(datagram);
    endfunction

    function void retranslate(reasm_ref_datagram datagram, logic [95:0] with_prefix);
      translate(datagram, datagram.payload, datagram.tos, datagram.ttl, datagram.payload_checksum_at, with_prefix);
    endfunction

    function void translate(reasm_ref_datagram datagram, bytes_t payload, logic [7:0] tos,
                            logic [7:0] ttl, int checksum_at, logic [95:0] with_prefix);
      logic [31:0] source;
      logic [31:0] destination;
      logic [127:0] destination6;
      logic [127:0] source6;
      logic [15:0] old_port;
      logic [15:0] new_port;
      logic [15:0] old_checksum;
      logic [15:0] new_checksum;
      logic [31:0] sum;
      logic [31:0] check;
      logic [7:0] protocol;
      int length;

      source = datagram.key[87:56];
      destination = datagram.key[55:24];
      protocol = datagram.key[7:0];
      length = payload.size();
      destination6 = sessions.destination(datagram.request);
      source6 = {with_prefix, source};
      new_port = sessions.port(datagram.request);
      old_port = get16(payload, 2);
      old_checksum = get16(payload, checksum_at);

      // The input checksum is checked here so that the bench knows whether a full recomputation applies
      check = {24'h0, protocol};
      check = add_word32(check, source);
      check = add_word32(check, destination);
      check = add16(check, 16'(length));
      check = add_bytes(check, payload, 0, length);
      datagram.checksum_checkable = fold(check) == 16'hFFFF;

      // Incremental update of RFC 1624, equation 3
      sum = {16'h0, ~old_checksum};
      sum = add_word32(sum, ~source);
      sum = add_word32(sum, ~destination);
      sum = add16(sum, ~old_port);
      sum = add_word128(sum, source6);
      sum = add_word128(sum, destination6);
      sum = add16(sum, new_port);
      new_checksum = ~fold(sum);
      payload[2] = new_port[15:8];
      payload[3] = new_port[7:0];
      payload[checksum_at] = new_checksum[15:8];
      payload[checksum_at + 1] = new_checksum[7:0];

      // IPv6 header
      datagram.frame.delete();
      datagram.frame.push_back({4'h6, tos[7:4]});
      datagram.frame.push_back({tos[3:0], 4'h0});
      datagram.frame.push_back(8'h00);
      datagram.frame.push_back(8'h00);
      datagram.frame.push_back(8'(length >> 8));
      datagram.frame.push_back(8'(length));
      datagram.frame.push_back(protocol);
      datagram.frame.push_back(ttl - 8'd1);
      for (int i = 15; i >= 0; i--)
        datagram.frame.push_back(source6[8*i +: 8]);
      for (int i = 15; i >= 0; i--)
        datagram.frame.push_back(destination6[8*i +: 8]);
      foreach (payload[i])
        datagram.frame.push_back(payload[i]);
      datagram.checksum_at = 40 + checksum_at;
    endfunction

  endclass

  // Full recomputation of an output frame's L4 checksum over the IPv6 pseudo-header
  function automatic bit ipv6_checksum_ok(bytes_t frame);
    logic [31:0] sum;
    int length;
    if (frame.size() < 40)
      return 1'b0;
    length = frame.size() - 40;
    sum = {16'h0, 8'h00, frame[6]};
    sum = add16(sum, 16'(length >> 16));
    sum = add16(sum, 16'(length));
    sum = add_bytes(sum, frame, 8, 32);
    sum = add_bytes(sum, frame, 40, length);
    return fold(sum) == 16'hFFFF;
  endfunction

endpackage
