// Shared sizes, record layouts and drop codes
// Some sizes are read only by the testbenches, so unused-parameter lint is off here.
// verilator lint_off UNUSEDPARAM
package reasm_pkg;

  // Sizing parameter: write staging depth of one bank, in 256-bit beats
  localparam int STAGE_BEATS = 7;

  // Stream
  localparam int BEAT_W = 256;
  localparam int BEAT_BYTES = 32;
  localparam int EMPTY_W = 5;

  // Cells and banks
  localparam int BANKS = 4;
  localparam int BANK_W = 2;
  localparam int CELLS = 256;
  localparam int CELL_W = 8;
  localparam int GCELL_W = BANK_W + CELL_W;
  localparam int LINK_W = 32;
  localparam int FREE_COUNT_W = 9;
  localparam int MAX_FRAG_BYTES = 1480;
  localparam int MAX_CELLS_PER_BANK = 6;

  // Contexts and descriptors
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int WAY_W = 2;
  localparam int KEY_W = 88;
  localparam int HOLES = 4;
  localparam int UNIT_W = 11;
  localparam int LEN_W = 14;
  localparam int DESCS = 1024;
  localparam int DESC_W = 10;
  localparam int RECORD_W = 256;
  localparam int DESC_REC_W = 64;
  localparam int AGE_W = 8;
  localparam int CONTEXT_COUNT_W = 9;
  localparam logic [UNIT_W-1:0] LAST_UNIT = 11'd2047;

  // Credit depths between the top and the partitions
  localparam int GRANT_DEPTH = 8;
  localparam int FRAG_DEPTH = 4;
  localparam int JOB_DEPTH = 4;
  localparam int DESC_DEPTH = 4;

  // Walker and translator. The top queues more jobs than the context engine
  // holds credits for.
  localparam int WALK_JOBS = 8;
  localparam int HEADER_QUEUE = 4;
  localparam int EGRESS_BEATS = 8;
  localparam int SESSION_SLOTS = 4;
  localparam int SESS_REQ_W = 104;
  localparam int SESS_RSP_W = 160;

  // Job kinds
  localparam logic [1:0] JOB_COMPLETE = 2'd0;
  localparam logic [1:0] JOB_DROP_DATAGRAM = 2'd1;
  localparam logic [1:0] JOB_DROP_FRAGMENT = 2'd2;

  // Drop codes
  localparam logic [2:0] DROP_MALFORMED = 3'd0;
  localparam logic [2:0] DROP_OVERLAP = 3'd1;
  localparam logic [2:0] DROP_TABLE_FULL = 3'd2;
  localparam logic [2:0] DROP_NO_RESOURCE = 3'd3;
  localparam logic [2:0] DROP_TOO_MANY_HOLES = 3'd4;
  localparam logic [2:0] DROP_AGED = 3'd5;
  localparam logic [2:0] DROP_NO_SESSION = 3'd6;
  localparam logic [2:0] DROP_SPARE = 3'd7;

  // Context record, bit 255 down
  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [HOLES-1:0][UNIT_W-1:0] hole_first;
    logic [HOLES-1:0][UNIT_W-1:0] hole_last;
    logic [HOLES-1:0][DESC_W-1:0] hole_pred;
    logic [DESC_W-1:0] head;
    logic [LEN_W-1:0] total;
    logic [AGE_W-1:0] stamp;
    logic [2:0] holes;
    logic valid;
    logic last_seen;
    logic queued;
    logic [1:0] spare;
  } context_t;

  // Descriptor, bit 63 down. The descriptor with more clear ends its chain,
  // and its next is never read.
  typedef struct packed {
    logic [DESC_W-1:0] next;
    logic [UNIT_W-1:0] offset;
    logic [LEN_W-1:0] length;
    logic [GCELL_W-1:0] first_cell;
    logic [7:0] tos;
    logic [7:0] ttl;
    logic more;
    logic [1:0] spare;
  } descriptor_t;

  // Register map
  localparam int AXI_ADDR_W = 12;
  localparam logic [31:0] ID_VALUE = 32'h5245_4153;
  localparam logic [95:0] PREFIX_RESET = 96'h0064_FF9B_0000_0000_0000_0000;
  localparam logic [31:0] AGE_TICK_RESET = 32'h0800_0000;
  localparam logic [7:0] AGE_LIMIT_RESET = 8'd200;

  // Cycle of the first ingress acceptance after rst_n release
  localparam int READY_CYCLE = 96;

endpackage
// verilator lint_on UNUSEDPARAM
