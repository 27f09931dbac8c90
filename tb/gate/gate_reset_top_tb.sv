// Four-state reset run of the top netlist with its partitions
`timescale 1ns/10ps
module gate_reset_top_tb;

  localparam real PERIOD = 1.0;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 300;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          checking = 1'b0;

  // Inputs at rest, with every sink ready and data unknown
  logic          in_valid = 1'b0;
  logic [255:0]  in_data = 'x;
  logic          in_sop = 1'bx;
  logic          in_eop = 1'bx;
  logic [4:0]    in_empty = 'x;
  logic          out_ready = 1'b1;
  logic          sess_req_ready = 1'b1;
  logic          sess_rsp_valid = 1'b0;
  logic [159:0]  sess_rsp_data = 'x;
  logic [11:0]   s_axi_awaddr = 'x;
  logic          s_axi_awvalid = 1'b0;
  logic [31:0]   s_axi_wdata = 'x;
  logic [3:0]    s_axi_wstrb = 'x;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_bready = 1'b1;
  logic [11:0]   s_axi_araddr = 'x;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_rready = 1'b1;

  wire           axi_clk_out;
  wire [25:0]    scan_out;
  wire           in_ready;
  wire           out_valid;
  wire [255:0]   out_data;
  wire           out_sop;
  wire           out_eop;
  wire [4:0]     out_empty;
  wire           sess_req_valid;
  wire [103:0]   sess_req_data;
  wire           s_axi_awready;
  wire           s_axi_wready;
  wire [1:0]     s_axi_bresp;
  wire           s_axi_bvalid;
  wire           s_axi_arready;
  wire [31:0]    s_axi_rdata;
  wire [1:0]     s_axi_rresp;
  wire           s_axi_rvalid;
  wire [12:0]    failed;

  always #(PERIOD / 2) clk = !clk;

  reasm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_clk_out(axi_clk_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(26'bx),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_empty(in_empty),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_empty(out_empty),
    .sess_req_valid(sess_req_valid),
    .sess_req_ready(sess_req_ready),
    .sess_req_data(sess_req_data),
    .sess_rsp_valid(sess_rsp_valid),
    .sess_rsp_data(sess_rsp_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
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
    .s_axi_rready(s_axi_rready)
  );

  // Control outputs: handshakes and the forwarded clock. scan_out matters
  // only while shifting.
  gate_output_check #(.NAME("axi_clk_out")) check_axi_clk_out (.clk(clk), .enable(checking), .qualifier(1'b1), .value(axi_clk_out), .failed(failed[0]));
  gate_output_check #(.NAME("in_ready")) check_in_ready (.clk(clk), .enable(checking), .qualifier(1'b1), .value(in_ready), .failed(failed[1]));
  gate_output_check #(.NAME("out_valid")) check_out_valid (.clk(clk), .enable(checking), .qualifier(1'b1), .value(out_valid), .failed(failed[2]));
  gate_output_check #(.NAME("sess_req_valid")) check_sess_req_valid (.clk(clk), .enable(checking), .qualifier(1'b1), .value(sess_req_valid), .failed(failed[3]));
  gate_output_check #(.NAME("s_axi_awready")) check_awready (.clk(clk), .enable(checking), .qualifier(1'b1), .value(s_axi_awready), .failed(failed[4]));
  gate_output_check #(.NAME("s_axi_wready")) check_wready (.clk(clk), .enable(checking), .qualifier(1'b1), .value(s_axi_wready), .failed(failed[5]));
  gate_output_check #(.NAME("s_axi_bvalid")) check_bvalid (.clk(clk), .enable(checking), .qualifier(1'b1), .value(s_axi_bvalid), .failed(failed[6]));
  gate_output_check #(.NAME("s_axi_arready")) check_arready (.clk(clk), .enable(checking), .qualifier(1'b1), .value(s_axi_arready), .failed(failed[7]));
  gate_output_check #(.NAME("s_axi_rvalid")) check_rvalid (.clk(clk), .enable(checking), .qualifier(1'b1), .value(s_axi_rvalid), .failed(failed[8]));

  // Data outputs under their valid, frame marks included
  gate_output_check #(.NAME("out_data"), .WIDTH(263)) check_out_data (.clk(clk), .enable(checking), .qualifier(out_valid),
    .value({out_data, out_sop, out_eop, out_empty}), .failed(failed[9]));
  gate_output_check #(.NAME("sess_req_data"), .WIDTH(104)) check_sess_req_data (.clk(clk), .enable(checking), .qualifier(sess_req_valid), .value(sess_req_data), .failed(failed[10]));
  gate_output_check #(.NAME("s_axi_bresp"), .WIDTH(2)) check_bresp (.clk(clk), .enable(checking), .qualifier(s_axi_bvalid), .value(s_axi_bresp), .failed(failed[11]));
  gate_output_check #(.NAME("s_axi_rdata"), .WIDTH(34)) check_rdata (.clk(clk), .enable(checking), .qualifier(s_axi_rvalid), .value({s_axi_rdata, s_axi_rresp}), .failed(failed[12]));

  // Both resets, released together between edges, then idle with checking on
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #(PERIOD / 4);
    $display("GATE RESET after %0d cycles: in_ready %b, out_valid %b, sess_req_valid %b, awready %b, arready %b",
      IDLE_CYCLES, in_ready, out_valid, sess_req_valid, s_axi_awready, s_axi_arready);
    if (|failed) begin
      $display("GATE RESET FAIL: %0d outputs unknown after reset", $countones(failed));
      $fatal(1);
    end
    $display("GATE RESET PASS");
    $finish;
  end

endmodule
