// Datagrams, fragments and frames for the top-level testbench
package reasm_tb_stim;

  import reasm_pkg::*;
  import reasm_ref_pkg::*;

  typedef enum int {FILL_RANDOM, FILL_ONES, FILL_SPARSE, FILL_COUNT} fill_t;

  // Own generator, so that a seed gives the same stimulus in every simulator
  class reasm_stim_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [7:0] byte_value();
      return next() >> 24;
    endfunction
  endclass

  // One fragment as it is to be sent
  class reasm_stim_piece;
    int offset;
    int length;
    bit mf;
    logic [7:0] tos;
    logic [7:0] ttl;
    int ihl;
    int padding;
    logic [3:0] version;
    bit bad_checksum;
    int total_adjust;
    int cut;
    bit no_eop;
    bit has_override;
    bytes_t override_data;

    function new(int offset_units, int length_bytes, bit more);
      offset = offset_units;
      length = length_bytes;
      mf = more;
      ihl = 5;
      version = 4'd4;
      cut = -1;
    endfunction
  endclass

  class reasm_stim_datagram;
    logic [31:0] source;
    logic [31:0] destination;
    logic [15:0] id;
    logic [7:0] protocol;
    logic [7:0] tos;
    logic [7:0] ttl;
    bytes_t payload;
    reasm_stim_piece pieces[$];
    reasm_stim_random random;

    function new(reasm_stim_random generator);
      random = generator;
      tos = generator.byte_value();
      ttl = 8'(generator.range(2, 255));
    endfunction

    function logic [KEY_W-1:0] key();
      return {source, destination, id, protocol};
    endfunction

    function logic [SESS_REQ_W-1:0] request();
      return {source, destination, protocol, get16(payload, 0), get16(payload, 2)};
    endfunction

    // L4 header and data with a correct checksum over the IPv4 pseudo-header
    function void fill(int length, fill_t pattern, bit zero_udp_checksum);
      logic [31:0] sum;
      logic [15:0] checksum;
      int at;
      payload.delete();
      for (int i = 0; i < length; i++) begin
        case (pattern)
          FILL_ONES: payload.push_back(8'hFF);
          FILL_SPARSE: payload.push_back((i % 5 == 0) ? 8'(1 << (i % 8)) : 8'h00);
          FILL_COUNT: payload.push_back(8'(i));
          default: payload.push_back(random.byte_value());
        endcase
      end
      at = checksum_offset(protocol);
      if (at < 0 || length < at + 2)
        return;
      if (pattern != FILL_ONES) begin
        payload[0] = random.byte_value();
        payload[1] = random.byte_value();
        payload[2] = random.byte_value();
        payload[3] = random.byte_value();
      end
      if (protocol == PROTO_TCP && length >= 20 && pattern != FILL_ONES) begin
        payload[12] = 8'h50;
        payload[13] = 8'h18;
      end
      if (protocol == PROTO_UDP) begin
        payload[4] = 8'(length >> 8);
        payload[5] = 8'(length);
      end
      payload[at] = 8'h00;
      payload[at + 1] = 8'h00;
      sum = {16'h0, 8'h00, protocol};
      sum = add_word32(sum, source);
      sum = add_word32(sum, destination);
      sum = add16(sum, 16'(length));
      sum = add_bytes(sum, payload, 0, length);
      checksum = ~fold(sum);
      if (protocol == PROTO_UDP && checksum == 16'h0000)
        checksum = 16'hFFFF;
      if (zero_udp_checksum)
        checksum = 16'h0000;
      payload[at] = checksum[15:8];
      payload[at + 1] = checksum[7:0];
    endfunction

    function reasm_stim_piece piece(int offset_bytes, int length, bit mf);
      reasm_stim_piece made;
      made = new(offset_bytes / 8, length, mf);
      made.tos = tos;
      made.ttl = ttl;
      return made;
    endfunction

    // Fragments of at most size bytes in offset order, size a multiple of 8
    function void split(int size);
      int at;
      pieces.delete();
      at = 0;
      while (at < payload.size()) begin
        int length;
        length = (payload.size() - at > size) ? size : payload.size() - at;
        pieces.push_back(piece(at, length, at + length < payload.size()));
        at += length;
      end
    endfunction

    // Fragments of the given lengths in offset order, the rest in the last one
    function void split_lengths(int lengths[$]);
      int at;
      pieces.delete();
      at = 0;
      foreach (lengths[i]) begin
        if (at + lengths[i] >= payload.size())
          break;
        pieces.push_back(piece(at, lengths[i], 1'b1));
        at += lengths[i];
      end
      pieces.push_back(piece(at, payload.size() - at, 1'b0));
    endfunction

    function bytes_t frame(reasm_stim_piece made);
      bytes_t bytes;
      int header;
      int total;
      logic [15:0] flags;
      logic [31:0] sum;
      logic [15:0] checksum;
      header = 4 * made.ihl;
      total = header + made.length + made.total_adjust;
      flags = {2'b00, made.mf, 13'(made.offset)};
      bytes.push_back({made.version, 4'(made.ihl)});
      bytes.push_back(made.tos);
      bytes.push_back(8'(total >> 8));
      bytes.push_back(8'(total));
      bytes.push_back(id[15:8]);
      bytes.push_back(id[7:0]);
      bytes.push_back(flags[15:8]);
      bytes.push_back(flags[7:0]);
      bytes.push_back(made.ttl);
      bytes.push_back(protocol);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      for (int i = 3; i >= 0; i--)
        bytes.push_back(source[8*i +: 8]);
      for (int i = 3; i >= 0; i--)
        bytes.push_back(destination[8*i +: 8]);
      for (int i = 20; i < header; i++)
        bytes.push_back(8'h01);
      sum = add_bytes(32'h0, bytes, 0, header);
      checksum = ~fold(sum);
      if (made.bad_checksum)
        checksum ^= 16'h0101;
      bytes[10] = checksum[15:8];
      bytes[11] = checksum[7:0];
      for (int i = 0; i < made.length; i++) begin
        int at;
        at = made.offset * 8 + i;
        if (made.has_override && i < made.override_data.size())
          bytes.push_back(made.override_data[i]);
        else if (at < payload.size())
          bytes.push_back(payload[at]);
        else
          bytes.push_back(random.byte_value());
      end
      for (int i = 0; i < made.padding; i++)
        bytes.push_back(random.byte_value());
      if (made.cut >= 0)
        while (bytes.size() > made.cut)
          void'(bytes.pop_back());
      return bytes;
    endfunction
  endclass

  // One frame in the ingress queue, with what the bench saw of it
  class reasm_stim_frame;
    bytes_t bytes;
    bit no_eop;
    int gap;
    int hold_after;
    int first_set;
    longint offer_edge;
    longint sop_edge;
    longint eop_edge;

    function new(bytes_t data);
      bytes = data;
      hold_after = -1;
      first_set = -1;
      offer_edge = -1;
      sop_edge = -1;
      eop_edge = -1;
    endfunction

    function int beats();
      return (bytes.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction
  endclass

  // One register access; a write and a read together are offered at one edge
  class reasm_stim_axi_op;
    bit write;
    bit read;
    bit address_only;
    logic [AXI_ADDR_W-1:0] address;
    logic [AXI_ADDR_W-1:0] read_address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit write_done;
    bit read_done;
    bit lost;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    longint write_edge;
    longint read_edge;
    longint b_edge;
    longint r_edge;

    function new();
      strobe = 4'hF;
      write_edge = -1;
      read_edge = -1;
      b_edge = -1;
      r_edge = -1;
    endfunction

    function bit done();
      return lost || ((!write || write_done) && (!read || read_done));
    endfunction
  endclass

endpackage
