// Chain reader. The chain queue holds one entry for every job sent, either the
// head of a datagram's chain or the single descriptor of a fragment drop. A
// chain is followed one descriptor in each even cycle that the job engine's
// head read leaves free, and every descriptor is sent to the walker, under a
// descriptor credit, in the cycle its data returns and freed in the bitmap.
module reasm_ctx_chain
  import reasm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    even,

  input  logic                    push,
  input  logic                    push_single,
  input  logic [DESC_W-1:0]       push_head,
  input  logic [UNIT_W-1:0]       push_offset,
  input  logic [LEN_W-1:0]        push_length,
  input  logic [GCELL_W-1:0]      push_first_cell,
  output logic                    room,

  input  logic                    head_read_valid,
  input  logic [BANK_W-1:0]       head_read_quarter,
  output logic                    read_valid,
  output logic [DESC_W-1:0]       read_desc,
  input  descriptor_t [BANKS-1:0] desc_rdata,
  output logic                    free_valid,
  output logic [DESC_W-1:0]       free_desc,

  input  logic                    desc_credit,
  output logic                    desc_valid,
  output logic                    desc_last,
  output logic [UNIT_W-1:0]       desc_offset,
  output logic [LEN_W-1:0]        desc_length,
  output logic [GCELL_W-1:0]      desc_first_cell
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(DESC_DEPTH + 1);
  localparam int ENTRY_W = 1 + DESC_W + UNIT_W + LEN_W + GCELL_W;

  logic [ENTRY_W-1:0]   entries [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic [CREDIT_W-1:0]  credits;

  logic                 entry_valid;
  logic                 entry_single;
  logic [DESC_W-1:0]    entry_head;
  logic [UNIT_W-1:0]    entry_offset;
  logic [LEN_W-1:0]     entry_length;
  logic [GCELL_W-1:0]   entry_first_cell;

  logic                 started;
  logic                 waiting;
  logic [DESC_W-1:0]    pointer;
  logic [DESC_W-1:0]    next_read;
  // TOS and TTL reach the walker with the job, so the chain reader skips them
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t          data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 data_last;
  logic                 send_single;
  logic                 pop;

  // Chain queue
  assign entry_valid = count != '0;
  assign {entry_single, entry_head, entry_offset, entry_length, entry_first_cell} = entries[read_pointer];
  assign room = count != COUNT_W'(DEPTH);

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= {push_single, push_head, push_offset, push_length, push_first_cell};
  end

  // Reads
  // The job engine's head read has the SRAM first, so the reader waits when
  // both want one quarter.
  assign next_read = started ? pointer : entry_head;
  assign read_valid = even && entry_valid && !entry_single && !waiting && credits != '0
                      && !(head_read_valid && head_read_quarter == next_read[DESC_W-1 -: BANK_W]);
  assign read_desc = next_read;

  assign data = desc_rdata[pointer[DESC_W-1 -: BANK_W]];
  assign data_last = !data.more;
  assign send_single = entry_valid && entry_single && !waiting && credits != '0;
  assign pop = send_single || (waiting && data_last);

  assign free_valid = waiting;
  assign free_desc = pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      credits <= CREDIT_W'(DESC_DEPTH);
      started <= 1'b0;
      waiting <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + POINTER_W'(pop);
      write_pointer <= write_pointer + POINTER_W'(push);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      credits <= credits + CREDIT_W'(desc_credit) - CREDIT_W'(read_valid || send_single);
      waiting <= read_valid;
      if (waiting)
        started <= !data_last;
      desc_valid <= waiting || send_single;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      pointer <= next_read;
    else if (waiting)
      pointer <= data.next;
  end

  // Descriptor port registers
  always_ff @(posedge clk) begin
    desc_last <= waiting ? data_last : 1'b1;
    desc_offset <= waiting ? data.offset : entry_offset;
    desc_length <= waiting ? data.length : entry_length;
    desc_first_cell <= waiting ? data.first_cell : entry_first_cell;
  end

endmodule
