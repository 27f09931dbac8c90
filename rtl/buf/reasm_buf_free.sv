// Free list of one cell buffer bank. Free cells form a stack, four indices to a
// word of the free-list SRAM, whose top eight entries sit in a head cache of
// flops, so a push and a pop both complete in every cycle. A full cache spills
// its bottom word to the SRAM and a cache down to two entries fills a word back.
// After reset the SRAM is written with cells 0 to 255 before the first grant.
module reasm_buf_free
  import reasm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              push_valid,
  input  logic [CELL_W-1:0] push_cell,

  input  logic              grant_return,
  output logic              grant_valid,
  output logic [CELL_W-1:0] grant_cell,

  output logic              init_done
);

  localparam int ENTRIES = LINK_W / CELL_W;
  localparam int WORDS = CELLS / ENTRIES;
  localparam int CACHE_WORDS = 2;
  localparam int CACHE_ENTRIES = CACHE_WORDS * ENTRIES;
  localparam logic [3:0] CACHE_FULL = 4'(CACHE_ENTRIES);
  localparam logic [3:0] FILL_LEVEL = 4'd2;
  localparam logic [3:0] WORD_ENTRIES = 4'(ENTRIES);

  logic [CELL_W-1:0] cache [CACHE_ENTRIES];
  logic [2:0]        top;
  logic [2:0]        top_below;
  logic [3:0]        count;
  logic              bottom;
  logic              filling;
  logic [6:0]        depth;
  logic [3:0]        credits;

  logic              initializing;
  logic              spill;
  logic              fill;
  logic              pop;
  logic              put;
  logic              take;

  logic              sram_enable;
  logic              sram_write;
  logic [7:0]        sram_address;
  logic [LINK_W-1:0] sram_wdata;
  logic [LINK_W-1:0] sram_rdata;
  logic [LINK_W-1:0] init_word;

  // Stack moves
  // A push and a pop in one cycle hand the pushed cell straight to the grant.
  assign initializing = !init_done;
  assign spill = init_done && !filling && count == CACHE_FULL;
  assign fill = init_done && !filling && count <= FILL_LEVEL && depth != '0;
  assign pop = init_done && credits != '0 && (count != '0 || push_valid);
  assign put = push_valid && !pop;
  assign take = pop && !push_valid;
  assign top_below = top - 3'd1;

  // Free-list SRAM
  assign init_word = {depth[5:0], 2'd3, depth[5:0], 2'd2, depth[5:0], 2'd1, depth[5:0], 2'd0};
  assign sram_enable = initializing || spill || fill;
  assign sram_write = initializing || spill;
  assign sram_address = {2'b00, fill ? depth[5:0] - 6'd1 : depth[5:0]};
  assign sram_wdata = initializing ? init_word : {cache[{bottom, 2'd3}], cache[{bottom, 2'd2}], cache[{bottom, 2'd1}], cache[{bottom, 2'd0}]};

  reasm_sram_256x32 u_free_sram (
    .clk(clk),
    .ce(sram_enable),
    .we(sram_write),
    .addr(sram_address),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // Stack state
  // A fill moves the bottom down at once and its word lands one cycle later, so
  // count holds only the entries present and no spill or fill starts meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top <= '0;
      count <= '0;
      bottom <= 1'b0;
      filling <= 1'b0;
      depth <= '0;
      init_done <= 1'b0;
    end else begin
      top <= top + 3'(put) - 3'(take);
      count <= count + 4'(put) - 4'(take) + (filling ? WORD_ENTRIES : '0) - (spill ? WORD_ENTRIES : '0);
      bottom <= bottom ^ (spill || fill);
      filling <= fill;
      depth <= depth + 7'(initializing || spill) - 7'(fill);
      if (initializing && depth == 7'(WORDS - 1))
        init_done <= 1'b1;
    end
  end

  // Head cache
  for (genvar e = 0; e < CACHE_ENTRIES; e++) begin : gen_cache
    logic [CELL_W-1:0] entry;

    always_ff @(posedge clk) begin
      if (put && top == 3'(e))
        entry <= push_cell;
      else if (filling && bottom == 1'(e / ENTRIES))
        entry <= sram_rdata[CELL_W * (e % ENTRIES) +: CELL_W];
    end

    assign cache[e] = entry;
  end

  // Grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(GRANT_DEPTH);
      grant_valid <= 1'b0;
      grant_cell <= '0;
    end else begin
      credits <= credits - 4'(pop) + 4'(grant_return);
      grant_valid <= pop;
      if (pop)
        grant_cell <= push_valid ? push_cell : cache[top_below];
    end
  end

endmodule
