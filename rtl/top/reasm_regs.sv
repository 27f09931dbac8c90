// Register map behind the AXI4-Lite slave, drop counters and the age counter.
// Every register is in the clk domain and reset by rst_n only. The slave's
// axi_clk flip-flops read them directly, so while the divider runs every
// readable value changes only on the clk edge inside an axi_clk cycle (phase
// high), never on an axi_clk edge. Drop events seen on an axi_clk edge are held
// and counted one edge later.
module reasm_regs
  import reasm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_sync_n,
  input  logic                              phase,
  input  logic                              divider_run,
  input  logic                              axi_clk,
  input  logic                              axi_run_n,
  input  logic                              slave_run,

  input  logic [AXI_ADDR_W-1:0]             s_axi_awaddr,
  input  logic                              s_axi_awvalid,
  output logic                              s_axi_awready,
  // Every write is of the whole word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                        s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                       s_axi_wdata,
  input  logic                              s_axi_wvalid,
  output logic                              s_axi_wready,
  output logic [1:0]                        s_axi_bresp,
  output logic                              s_axi_bvalid,
  input  logic                              s_axi_bready,
  input  logic [AXI_ADDR_W-1:0]             s_axi_araddr,
  input  logic                              s_axi_arvalid,
  output logic                              s_axi_arready,
  output logic [31:0]                       s_axi_rdata,
  output logic [1:0]                        s_axi_rresp,
  output logic                              s_axi_rvalid,
  input  logic                              s_axi_rready,

  input  logic                              init_done,
  input  logic [CONTEXT_COUNT_W-1:0]        contexts_used,
  input  logic [BANKS-1:0][FREE_COUNT_W-1:0] free_cells,

  input  logic                              drop_malformed,
  input  logic                              drop_short,
  input  logic                              drop_no_resource,
  input  logic                              ctx_drop_valid,
  input  logic [2:0]                        ctx_drop_code,
  input  logic                              drop_no_session,

  output logic                              cfg_enable,
  output logic [95:0]                       cfg_prefix,
  output logic [31:0]                       cfg_seed,
  output logic [AGE_W-1:0]                  cfg_age_limit,
  output logic [AGE_W-1:0]                  age_now
);

  localparam int CODES = 8;
  localparam int WORD_W = AXI_ADDR_W - 2;

  // Word addresses
  localparam logic [WORD_W-1:0] WORD_ID = 10'h000;
  localparam logic [WORD_W-1:0] WORD_CONTROL = 10'h001;
  localparam logic [WORD_W-1:0] WORD_STATUS = 10'h002;
  localparam logic [WORD_W-1:0] WORD_FREE_01 = 10'h003;
  localparam logic [WORD_W-1:0] WORD_FREE_23 = 10'h004;
  localparam logic [WORD_W-1:0] WORD_PREFIX_HI = 10'h008;
  localparam logic [WORD_W-1:0] WORD_PREFIX_MID = 10'h009;
  localparam logic [WORD_W-1:0] WORD_PREFIX_LO = 10'h00A;
  localparam logic [WORD_W-1:0] WORD_HASH_SEED = 10'h00C;
  localparam logic [WORD_W-1:0] WORD_AGE_TICK = 10'h00D;
  localparam logic [WORD_W-1:0] WORD_AGE_LIMIT = 10'h00E;
  localparam logic [WORD_W-1:0] WORD_DROPS = 10'h010;

  logic [AXI_ADDR_W-1:0]           read_addr;
  logic [31:0]                     read_data;
  logic                            read_error;
  logic [AXI_ADDR_W-1:0]           write_addr;
  logic                            write_error;
  logic                            commit_valid;
  logic [AXI_ADDR_W-1:0]           commit_addr;
  logic [31:0]                     commit_data;

  logic                            commit;
  logic                            update;
  logic [WORD_W-1:0]               commit_word;
  logic [31:0]                     age_tick;
  logic [31:0]                     age_remaining;

  logic [CODES-1:0][1:0]           drop_events;
  logic [CODES-1:0][1:0]           drop_held;
  logic [CODES-1:0][31:0]          drops;

  logic                            view_init;
  logic [CONTEXT_COUNT_W-1:0]      view_contexts;
  logic [BANKS-1:0][FREE_COUNT_W-1:0] view_free;

  // Map of the slave's addresses
  function automatic logic mapped(logic [AXI_ADDR_W-1:0] addr);
    logic [WORD_W-1:0] word;

    word = addr[AXI_ADDR_W-1:2];
    if (addr[1:0] != 2'b00)
      return 1'b0;
    return word <= WORD_FREE_23
        || (word >= WORD_PREFIX_HI && word <= WORD_PREFIX_LO)
        || (word >= WORD_HASH_SEED && word <= WORD_AGE_LIMIT)
        || (word >= WORD_DROPS && word < WORD_DROPS + WORD_W'(CODES));
  endfunction

  // Slave
  reasm_west_axi u_axi (
    .axi_clk(axi_clk),
    .axi_run_n(axi_run_n),
    .slave_run(slave_run),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .read_addr(read_addr),
    .read_data(read_data),
    .read_error(read_error),
    .write_addr(write_addr),
    .write_error(write_error),
    .commit_valid(commit_valid),
    .commit_addr(commit_addr),
    .commit_data(commit_data)
  );

  assign write_error = !mapped(write_addr);

  // Commit, once in each axi_clk cycle
  assign commit = commit_valid && phase && mapped(commit_addr);

  // Edges on which readable values may change. With the divider stopped there
  // is no axi_clk edge, so every edge will do.
  assign update = phase || !divider_run;
  assign commit_word = commit_addr[AXI_ADDR_W-1:2];

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_prefix <= PREFIX_RESET;
      cfg_seed <= '0;
      age_tick <= AGE_TICK_RESET;
      cfg_age_limit <= AGE_LIMIT_RESET;
    end else if (commit) begin
      case (commit_word)
        WORD_CONTROL: cfg_enable <= commit_data[0];
        WORD_PREFIX_HI: cfg_prefix[95:64] <= commit_data;
        WORD_PREFIX_MID: cfg_prefix[63:32] <= commit_data;
        WORD_PREFIX_LO: cfg_prefix[31:0] <= commit_data;
        WORD_HASH_SEED: cfg_seed <= commit_data;
        WORD_AGE_TICK: age_tick <= commit_data;
        WORD_AGE_LIMIT: cfg_age_limit <= commit_data[AGE_W-1:0];
        default: ;
      endcase
    end
  end

  // Age counter
  // A write of AGE_TICK restarts the step at once, so a large old tick does
  // not delay a smaller new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_remaining <= AGE_TICK_RESET;
      age_now <= '0;
    end else if (commit && commit_word == WORD_AGE_TICK) begin
      age_remaining <= commit_data;
    end else if (age_remaining == 32'd1) begin
      age_remaining <= age_tick;
      age_now <= age_now + 1'b1;
    end else if (age_remaining != '0) begin
      age_remaining <= age_remaining - 1'b1;
    end
  end

  // Drop events of each code in this cycle
  always_comb begin
    for (int c = 0; c < CODES; c++) begin
      drop_events[c] = 2'(ctx_drop_valid && ctx_drop_code == 3'(c));
    end
    drop_events[DROP_MALFORMED] = drop_events[DROP_MALFORMED] + 2'(drop_malformed) + 2'(drop_short);
    drop_events[DROP_NO_RESOURCE] = drop_events[DROP_NO_RESOURCE] + 2'(drop_no_resource);
    drop_events[DROP_NO_SESSION] = drop_events[DROP_NO_SESSION] + 2'(drop_no_session);
  end

  // Drop counters. The step is added to the low three bits only, and their
  // carry selects the upper bits or their increment, which is computed from
  // the counter alone, so the event decode never meets a 32-bit carry chain.
  for (genvar c = 0; c < CODES; c++) begin : gen_drops
    logic [2:0]  step;
    logic [3:0]  low_sum;
    logic [29:0] high_next;
    logic [32:0] sum;

    assign step = 3'(drop_held[c]) + 3'(drop_events[c]);
    assign low_sum = {1'b0, drops[c][2:0]} + {1'b0, step};
    assign high_next = {1'b0, drops[c][31:3]} + 30'd1;
    assign sum = low_sum[3] ? {high_next, low_sum[2:0]} : {1'b0, drops[c][31:3], low_sum[2:0]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_held[c] <= '0;
        drops[c] <= '0;
      end else if (!update) begin
        drop_held[c] <= drop_events[c];
      end else begin
        drop_held[c] <= '0;
        if (commit && commit_word == WORD_DROPS + WORD_W'(c))
          drops[c] <= 32'(step);
        else
          drops[c] <= sum[32] ? '1 : sum[31:0];
      end
    end
  end

  // Status as seen by the slave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_init <= 1'b0;
      view_contexts <= '0;
      view_free <= '0;
    end else if (update) begin
      view_init <= init_done;
      view_contexts <= contexts_used;
      for (int b = 0; b < BANKS; b++)
        view_free[b] <= init_done ? free_cells[b] : '0;
    end
  end

  // Read data
  // While rst_sync_n is low every register reads its reset value, although
  // the synchronous resets act only two edges later.
  always_comb begin
    logic [WORD_W-1:0] word;

    word = read_addr[AXI_ADDR_W-1:2];
    read_error = !mapped(read_addr);
    read_data = '0;
    if (!rst_sync_n) begin
      case (word)
        WORD_ID: read_data = ID_VALUE;
        WORD_CONTROL: read_data = 32'd1;
        WORD_PREFIX_HI: read_data = PREFIX_RESET[95:64];
        WORD_PREFIX_MID: read_data = PREFIX_RESET[63:32];
        WORD_PREFIX_LO: read_data = PREFIX_RESET[31:0];
        WORD_AGE_TICK: read_data = AGE_TICK_RESET;
        WORD_AGE_LIMIT: read_data = 32'(AGE_LIMIT_RESET);
        default: read_data = '0;
      endcase
    end else begin
      case (word)
        WORD_ID: read_data = ID_VALUE;
        WORD_CONTROL: read_data = 32'(cfg_enable);
        WORD_STATUS: read_data = {7'd0, view_contexts, 15'd0, view_init};
        WORD_FREE_01: read_data = {7'd0, view_free[1], 7'd0, view_free[0]};
        WORD_FREE_23: read_data = {7'd0, view_free[3], 7'd0, view_free[2]};
        WORD_PREFIX_HI: read_data = cfg_prefix[95:64];
        WORD_PREFIX_MID: read_data = cfg_prefix[63:32];
        WORD_PREFIX_LO: read_data = cfg_prefix[31:0];
        WORD_HASH_SEED: read_data = cfg_seed;
        WORD_AGE_TICK: read_data = age_tick;
        WORD_AGE_LIMIT: read_data = 32'(cfg_age_limit);
        default: begin
          if (word >= WORD_DROPS && word < WORD_DROPS + WORD_W'(CODES))
            read_data = drops[word[2:0]];
        end
      endcase
    end
    if (read_error)
      read_data = '0;
  end

endmodule
