// Four-state reset run of the context engine netlist
`timescale 1ns/10ps
module gate_reset_ctx_tb;

  localparam real PERIOD = 1.0;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         checking = 1'b0;

  // Inputs at rest, data unknown, aging as after reset
  logic         frag_valid = 1'b0;
  logic [5:0]   frag_set = 'x;
  logic [87:0]  frag_key = 'x;
  logic [10:0]  frag_offset = 'x;
  logic [13:0]  frag_length = 'x;
  logic         frag_mf = 1'bx;
  logic [9:0]   frag_first_cell = 'x;
  logic [7:0]   frag_tos = 'x;
  logic [7:0]   frag_ttl = 'x;
  logic         frag_bad = 1'bx;
  logic         job_credit = 1'b0;
  logic         desc_credit = 1'b0;
  logic [7:0]   age_now = 8'h00;
  logic [7:0]   age_limit = 8'hC8;

  wire          frag_credit;
  wire          drop_valid;
  wire [2:0]    drop_code;
  wire          job_valid;
  wire [1:0]    job_kind;
  wire [31:0]   job_source;
  wire [31:0]   job_destination;
  wire [7:0]    job_protocol;
  wire [13:0]   job_length;
  wire [9:0]    job_head_cell;
  wire [7:0]    job_tos;
  wire [7:0]    job_ttl;
  wire          desc_valid;
  wire          desc_last;
  wire [10:0]   desc_offset;
  wire [13:0]   desc_length;
  wire [9:0]    desc_first_cell;
  wire [8:0]    contexts_used;
  wire          init_done;
  wire [5:0]    scan_out;
  wire [8:0]    failed;

  always #(PERIOD / 2) clk = !clk;

  reasm_ctx dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(6'bx),
    .scan_out(scan_out),
    .frag_valid(frag_valid),
    .frag_set(frag_set),
    .frag_key(frag_key),
    .frag_offset(frag_offset),
    .frag_length(frag_length),
    .frag_mf(frag_mf),
    .frag_first_cell(frag_first_cell),
    .frag_tos(frag_tos),
    .frag_ttl(frag_ttl),
    .frag_bad(frag_bad),
    .frag_credit(frag_credit),
    .drop_valid(drop_valid),
    .drop_code(drop_code),
    .job_valid(job_valid),
    .job_kind(job_kind),
    .job_source(job_source),
    .job_destination(job_destination),
    .job_protocol(job_protocol),
    .job_length(job_length),
    .job_head_cell(job_head_cell),
    .job_tos(job_tos),
    .job_ttl(job_ttl),
    .job_credit(job_credit),
    .desc_valid(desc_valid),
    .desc_last(desc_last),
    .desc_offset(desc_offset),
    .desc_length(desc_length),
    .desc_first_cell(desc_first_cell),
    .desc_credit(desc_credit),
    .age_now(age_now),
    .age_limit(age_limit),
    .contexts_used(contexts_used),
    .init_done(init_done)
  );

  // Control outputs, with the context count that status reads. scan_out
  // matters only while shifting.
  gate_output_check #(.NAME("frag_credit")) check_frag_credit (.clk(clk), .enable(checking), .qualifier(1'b1), .value(frag_credit), .failed(failed[0]));
  gate_output_check #(.NAME("drop_valid")) check_drop_valid (.clk(clk), .enable(checking), .qualifier(1'b1), .value(drop_valid), .failed(failed[1]));
  gate_output_check #(.NAME("job_valid")) check_job_valid (.clk(clk), .enable(checking), .qualifier(1'b1), .value(job_valid), .failed(failed[2]));
  gate_output_check #(.NAME("desc_valid")) check_desc_valid (.clk(clk), .enable(checking), .qualifier(1'b1), .value(desc_valid), .failed(failed[3]));
  gate_output_check #(.NAME("contexts_used"), .WIDTH(9)) check_contexts_used (.clk(clk), .enable(checking), .qualifier(1'b1), .value(contexts_used), .failed(failed[4]));
  gate_output_check #(.NAME("init_done")) check_init_done (.clk(clk), .enable(checking), .qualifier(1'b1), .value(init_done), .failed(failed[5]));

  // Data outputs under their valid
  gate_output_check #(.NAME("drop_code"), .WIDTH(3)) check_drop_code (.clk(clk), .enable(checking), .qualifier(drop_valid), .value(drop_code), .failed(failed[6]));
  gate_output_check #(.NAME("job"), .WIDTH(114)) check_job (.clk(clk), .enable(checking), .qualifier(job_valid),
    .value({job_kind, job_source, job_destination, job_protocol, job_length, job_head_cell, job_tos, job_ttl}), .failed(failed[7]));
  gate_output_check #(.NAME("desc"), .WIDTH(36)) check_desc (.clk(clk), .enable(checking), .qualifier(desc_valid),
    .value({desc_last, desc_offset, desc_length, desc_first_cell}), .failed(failed[8]));

  // Reset, release between edges, then idle with checking on
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #(PERIOD / 4);
    $display("GATE RESET after %0d cycles: frag_credit %b, contexts_used %0d, init_done %b",
      IDLE_CYCLES, frag_credit, contexts_used, init_done);
    if (|failed) begin
      $display("GATE RESET FAIL: %0d outputs unknown after reset", $countones(failed));
      $fatal(1);
    end
    $display("GATE RESET PASS");
    $finish;
  end

endmodule
