// First unknown value on one output of the level under test
`timescale 1ns/10ps
module gate_output_check #(
  parameter NAME = "",
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             qualifier,
  input  logic [WIDTH-1:0] value,
  output logic             failed
);

  initial failed = 1'b0;

  // A data output is checked while its valid is high or itself unknown
  always @(negedge clk) begin
    if (enable && qualifier !== 1'b0 && $isunknown(value) && !failed) begin
      $display("GATE RESET FAIL: %0s is %h at %0.2f ns", NAME, value, $realtime);
      failed <= 1'b1;
    end
  end

endmodule
