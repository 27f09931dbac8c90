// Divide-by-2 of clk for the AXI domain, with the scan bypass and the forwarded copy
module reasm_clock_div (
  input  logic clk,
  input  logic run,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_clk_out,
  output logic phase
);

  logic divided;

  // Stopping only clears the flip-flop, so a high phase in progress ends
  // normally and the clock then stands low without a runt pulse.
  always_ff @(posedge clk) begin
    if (!run)
      divided <= 1'b0;
    else
      divided <= !divided;
  end

  // Scan bypass
  assign axi_clk = test_mode ? clk : divided;
  assign axi_clk_out = axi_clk;

  // High in the clk cycle that follows an axi_clk rising edge
  assign phase = divided;

endmodule
