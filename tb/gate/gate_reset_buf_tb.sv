// Four-state reset run of the cell buffer bank netlist
`timescale 1ns/10ps
module gate_reset_buf_tb;

  localparam real PERIOD = 1.0;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         checking = 1'b0;

  // Inputs at rest, data unknown
  logic         grant_credit = 1'b0;
  logic         wr_valid = 1'b0;
  logic [7:0]   wr_cell = 'x;
  logic         wr_lane = 1'bx;
  logic         wr_end = 1'bx;
  logic [255:0] wr_data = 'x;
  logic [31:0]  wr_link = 'x;
  logic         rd_valid = 1'b0;
  logic [7:0]   rd_cell = 'x;
  logic         rd_lane = 1'bx;
  logic         link_rd_valid = 1'b0;
  logic [7:0]   link_rd_cell = 'x;
  logic         free_valid = 1'b0;
  logic [7:0]   free_cell = 'x;

  wire          grant_valid;
  wire [7:0]    grant_cell;
  wire          wr_credit;
  wire          cell_ack;
  wire [255:0]  rd_data;
  wire [31:0]   link_rd_data;
  wire          init_done;
  wire [2:0]    scan_out;
  wire [4:0]    failed;

  always #(PERIOD / 2) clk = !clk;

  reasm_buf dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(3'bx),
    .scan_out(scan_out),
    .grant_valid(grant_valid),
    .grant_cell(grant_cell),
    .grant_credit(grant_credit),
    .wr_valid(wr_valid),
    .wr_cell(wr_cell),
    .wr_lane(wr_lane),
    .wr_end(wr_end),
    .wr_data(wr_data),
    .wr_link(wr_link),
    .wr_credit(wr_credit),
    .cell_ack(cell_ack),
    .rd_valid(rd_valid),
    .rd_cell(rd_cell),
    .rd_lane(rd_lane),
    .rd_data(rd_data),
    .link_rd_valid(link_rd_valid),
    .link_rd_cell(link_rd_cell),
    .link_rd_data(link_rd_data),
    .free_valid(free_valid),
    .free_cell(free_cell),
    .init_done(init_done)
  );

  // Control outputs. rd_data and link_rd_data have no valid of their own and
  // are not checked, because this run issues no read. scan_out matters only
  // while shifting.
  gate_output_check #(.NAME("grant_valid")) check_grant_valid (.clk(clk), .enable(checking), .qualifier(1'b1), .value(grant_valid), .failed(failed[0]));
  gate_output_check #(.NAME("wr_credit")) check_wr_credit (.clk(clk), .enable(checking), .qualifier(1'b1), .value(wr_credit), .failed(failed[1]));
  gate_output_check #(.NAME("cell_ack")) check_cell_ack (.clk(clk), .enable(checking), .qualifier(1'b1), .value(cell_ack), .failed(failed[2]));
  gate_output_check #(.NAME("init_done")) check_init_done (.clk(clk), .enable(checking), .qualifier(1'b1), .value(init_done), .failed(failed[3]));

  // Data outputs under their valid
  gate_output_check #(.NAME("grant_cell"), .WIDTH(8)) check_grant_cell (.clk(clk), .enable(checking), .qualifier(grant_valid), .value(grant_cell), .failed(failed[4]));

  // Reset, release between edges, then idle with checking on
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #(PERIOD / 4);
    $display("GATE RESET after %0d cycles: grant_valid %b, init_done %b", IDLE_CYCLES, grant_valid, init_done);
    if (|failed) begin
      $display("GATE RESET FAIL: %0d outputs unknown after reset", $countones(failed));
      $fatal(1);
    end
    $display("GATE RESET PASS");
    $finish;
  end

endmodule
