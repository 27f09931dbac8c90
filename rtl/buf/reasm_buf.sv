// Cell buffer bank. Four 128-bit SRAMs at one address hold a 64-byte cell in two
// lanes, and a link SRAM holds each cell's link entry. Reads take a lane or the
// link SRAM at once and return three cycles after the request is at the port,
// while writes wait in the staging buffer for a cycle without a read. The free
// list hands out cells as grants under credit and takes freed cells back.
module reasm_buf
  import reasm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // Scan chains are stitched by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]        scan_out,

  output logic              grant_valid,
  output logic [CELL_W-1:0] grant_cell,
  input  logic              grant_credit,

  input  logic              wr_valid,
  input  logic [CELL_W-1:0] wr_cell,
  input  logic              wr_lane,
  input  logic              wr_end,
  input  logic [BEAT_W-1:0] wr_data,
  input  logic [LINK_W-1:0] wr_link,
  output logic              wr_credit,
  output logic              cell_ack,

  input  logic              rd_valid,
  input  logic [CELL_W-1:0] rd_cell,
  input  logic              rd_lane,
  output logic [BEAT_W-1:0] rd_data,

  input  logic              link_rd_valid,
  input  logic [CELL_W-1:0] link_rd_cell,
  output logic [LINK_W-1:0] link_rd_data,

  input  logic              free_valid,
  input  logic [CELL_W-1:0] free_cell,

  output logic              init_done
);

  localparam int HALF_W = BEAT_W / 2;

  logic                         rst_n_q;

  logic                         wr_valid_q;
  logic [CELL_W-1:0]            wr_cell_q;
  logic                         wr_lane_q;
  logic                         wr_end_q;
  logic [BEAT_W-1:0]            wr_data_q;
  logic [LINK_W-1:0]            wr_link_q;
  logic                         rd_valid_q;
  logic [CELL_W-1:0]            rd_cell_q;
  logic                         rd_lane_q;
  logic                         link_rd_valid_q;
  logic [CELL_W-1:0]            link_rd_cell_q;
  logic                         free_valid_q;
  logic [CELL_W-1:0]            free_cell_q;
  logic                         grant_credit_q;

  logic [1:0]                   lane_read;
  logic [1:0]                   lane_write;
  logic [1:0][CELL_W-1:0]       lane_cell;
  logic [1:0][BEAT_W-1:0]       lane_data;
  logic [1:0][CELL_W-1:0]       lane_address;
  logic [1:0][1:0][HALF_W-1:0]  lane_rdata;
  logic                         link_write;
  logic [CELL_W-1:0]            link_cell;
  logic [LINK_W-1:0]            link_data;
  logic [LINK_W-1:0]            link_rdata;

  logic                         read_return;
  logic                         read_return_lane;
  logic                         link_return;
  logic                         read_clk;
  logic                         link_clk;

  assign scan_out = '0;

  // Edge registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wr_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
      link_rd_valid_q <= 1'b0;
      free_valid_q <= 1'b0;
      grant_credit_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      rd_valid_q <= rd_valid;
      link_rd_valid_q <= link_rd_valid;
      free_valid_q <= free_valid;
      grant_credit_q <= grant_credit;
    end
  end

  // Fields qualified by a valid register need no reset
  always_ff @(posedge clk) begin
    wr_cell_q <= wr_cell;
    wr_lane_q <= wr_lane;
    wr_end_q <= wr_end;
    wr_data_q <= wr_data;
    wr_link_q <= wr_link;
    rd_cell_q <= rd_cell;
    rd_lane_q <= rd_lane;
    link_rd_cell_q <= link_rd_cell;
    free_cell_q <= free_cell;
  end

  // Write staging
  assign lane_read[0] = rd_valid_q && !rd_lane_q;
  assign lane_read[1] = rd_valid_q && rd_lane_q;

  reasm_buf_stage u_stage (
    .clk(clk),
    .rst_n(rst_n_q),
    .test_enable(scan_en),
    .beat_valid(wr_valid_q),
    .beat_cell(wr_cell_q),
    .beat_lane(wr_lane_q),
    .beat_end(wr_end_q),
    .beat_data(wr_data_q),
    .beat_link(wr_link_q),
    .lane_read(lane_read),
    .link_read(link_rd_valid_q),
    .lane_write(lane_write),
    .lane_cell(lane_cell),
    .lane_data(lane_data),
    .link_write(link_write),
    .link_cell(link_cell),
    .link_data(link_data),
    .credit(wr_credit),
    .cell_ack(cell_ack)
  );

  // Cell SRAMs
  assign lane_address[0] = lane_read[0] ? rd_cell_q : lane_cell[0];
  assign lane_address[1] = lane_read[1] ? rd_cell_q : lane_cell[1];

  reasm_sram_256x128 u_cell_sram0 (
    .clk(clk),
    .ce(lane_read[0] || lane_write[0]),
    .we(lane_write[0]),
    .addr(lane_address[0]),
    .wdata(lane_data[0][BEAT_W-1:HALF_W]),
    .rdata(lane_rdata[0][1])
  );

  reasm_sram_256x128 u_cell_sram1 (
    .clk(clk),
    .ce(lane_read[0] || lane_write[0]),
    .we(lane_write[0]),
    .addr(lane_address[0]),
    .wdata(lane_data[0][HALF_W-1:0]),
    .rdata(lane_rdata[0][0])
  );

  reasm_sram_256x128 u_cell_sram2 (
    .clk(clk),
    .ce(lane_read[1] || lane_write[1]),
    .we(lane_write[1]),
    .addr(lane_address[1]),
    .wdata(lane_data[1][BEAT_W-1:HALF_W]),
    .rdata(lane_rdata[1][1])
  );

  reasm_sram_256x128 u_cell_sram3 (
    .clk(clk),
    .ce(lane_read[1] || lane_write[1]),
    .we(lane_write[1]),
    .addr(lane_address[1]),
    .wdata(lane_data[1][HALF_W-1:0]),
    .rdata(lane_rdata[1][0])
  );

  // Link SRAM
  reasm_sram_256x32 u_link_sram (
    .clk(clk),
    .ce(link_rd_valid_q || link_write),
    .we(link_write),
    .addr(link_rd_valid_q ? link_rd_cell_q : link_cell),
    .wdata(link_data),
    .rdata(link_rdata)
  );

  // Read return
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_return <= 1'b0;
      link_return <= 1'b0;
    end else begin
      read_return <= rd_valid_q;
      link_return <= link_rd_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_return_lane <= rd_lane_q;
  end

  // The output registers load only when a read returns, because the SRAM
  // output is not held through a cycle without an access.
  reasm_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_return),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  reasm_clock_gate u_link_gate (
    .clk(clk),
    .enable(link_return),
    .test_enable(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= read_return_lane ? lane_rdata[1] : lane_rdata[0];
  end

  always_ff @(posedge link_clk) begin
    link_rd_data <= link_rdata;
  end

  // Free list and grants
  reasm_buf_free u_free (
    .clk(clk),
    .rst_n(rst_n_q),
    .push_valid(free_valid_q),
    .push_cell(free_cell_q),
    .grant_return(grant_credit_q),
    .grant_valid(grant_valid),
    .grant_cell(grant_cell),
    .init_done(init_done)
  );

endmodule
