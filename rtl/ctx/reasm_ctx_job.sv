// Job engine. It takes the completion queue and the drop queue in turn when
// both wait, under a job credit and with room in the chain queue. A fragment
// drop leaves at once. For a queued context it reads and frees the way in one
// write with the flags clear, then reads the head descriptor, and sends the
// job with the addresses, protocol, length and kind loaded into the job port
// registers on the way. The identification stays in the engine, because it
// only selects the context.
module reasm_ctx_job
  import reasm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    even,

  input  logic                    done_valid,
  input  logic [SET_W-1:0]        done_set,
  input  logic [WAY_W-1:0]        done_way,
  output logic                    done_pop,

  input  logic                    drop_valid,
  input  logic [UNIT_W-1:0]       drop_offset,
  input  logic [LEN_W-1:0]        drop_length,
  input  logic [GCELL_W-1:0]      drop_first_cell,
  output logic                    drop_pop,

  input  logic                    pipe_write_valid,
  input  logic [WAY_W-1:0]        pipe_write_way,
  output logic                    free_valid,
  output logic [SET_W-1:0]        free_set,
  output logic [WAY_W-1:0]        free_way,
  input  context_t [WAYS-1:0]     ctx_rdata,

  output logic                    head_read_valid,
  output logic [DESC_W-1:0]       head_read_desc,
  input  descriptor_t [BANKS-1:0] desc_rdata,

  input  logic                    chain_room,
  output logic                    chain_push,
  output logic                    chain_single,
  output logic [DESC_W-1:0]       chain_head,
  output logic [UNIT_W-1:0]       chain_offset,
  output logic [LEN_W-1:0]        chain_length,
  output logic [GCELL_W-1:0]      chain_first_cell,

  input  logic                    job_credit,
  output logic                    job_valid,
  output logic [1:0]              job_kind,
  output logic [31:0]             job_source,
  output logic [31:0]             job_destination,
  output logic [7:0]              job_protocol,
  output logic [LEN_W-1:0]        job_length,
  output logic [GCELL_W-1:0]      job_head_cell,
  output logic [7:0]              job_tos,
  output logic [7:0]              job_ttl
);

  localparam int CREDIT_W = $clog2(JOB_DEPTH + 1);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    RECORD,
    HEAD,
    EMIT
  } state_t;

  state_t              state;
  logic [CREDIT_W-1:0] credits;
  logic                last_was_drop;
  logic [DESC_W-1:0]   head;
  logic                start;
  logic                take_drop;
  logic                take_done;
  logic                emit;
  // Only the addresses, protocol, length, head and hole count of a record
  // make the job, and only the first cell, TOS and TTL of its head descriptor
  /* verilator lint_off UNUSEDSIGNAL */
  context_t            record;
  descriptor_t         head_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Choice
  assign start = state == IDLE && credits != '0 && chain_room;
  assign take_drop = start && drop_valid && !(done_valid && last_was_drop);
  assign take_done = start && done_valid && !(drop_valid && !last_was_drop);
  assign drop_pop = take_drop;
  assign done_pop = take_done;

  // Context read and free
  // The pipeline owns a way in the odd cycle that it writes it.
  assign free_valid = state == ACCESS && !even && !(pipe_write_valid && pipe_write_way == free_way);
  assign record = ctx_rdata[free_way];

  // Head descriptor
  assign head_read_valid = state == HEAD && even;
  assign head_read_desc = head;
  assign head_data = desc_rdata[head[DESC_W-1 -: BANK_W]];
  assign emit = state == EMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      credits <= CREDIT_W'(JOB_DEPTH);
      last_was_drop <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      credits <= credits + CREDIT_W'(job_credit) - CREDIT_W'(take_drop || emit);
      job_valid <= take_drop || emit;
      if (take_drop || take_done)
        last_was_drop <= take_drop;
      case (state)
        IDLE:
          if (take_done)
            state <= ACCESS;
        ACCESS:
          if (free_valid)
            state <= RECORD;
        RECORD:
          state <= HEAD;
        HEAD:
          if (head_read_valid)
            state <= EMIT;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_done) begin
      free_set <= done_set;
      free_way <= done_way;
    end
    if (state == RECORD)
      head <= record.head;
  end

  // Job port registers
  always_ff @(posedge clk) begin
    if (take_drop) begin
      job_kind <= JOB_DROP_FRAGMENT;
      job_source <= '0;
      job_destination <= '0;
      job_protocol <= '0;
      job_length <= drop_length;
      job_head_cell <= drop_first_cell;
      job_tos <= '0;
      job_ttl <= '0;
    end
    if (state == RECORD) begin
      job_kind <= record.holes == '0 ? JOB_COMPLETE : JOB_DROP_DATAGRAM;
      job_source <= record.key[87:56];
      job_destination <= record.key[55:24];
      job_protocol <= record.key[7:0];
      job_length <= record.total;
    end
    if (emit) begin
      job_head_cell <= head_data.first_cell;
      job_tos <= head_data.tos;
      job_ttl <= head_data.ttl;
    end
  end

  // Chain queue entry
  assign chain_push = take_drop || emit;
  assign chain_single = take_drop;
  assign chain_head = head;
  assign chain_offset = drop_offset;
  assign chain_length = drop_length;
  assign chain_first_cell = drop_first_cell;

endmodule
