// Scan shift through every chain of one level's netlist
`timescale 1ns/10ps
module gate_scan_tb;

  localparam real PERIOD = 10.0;
  localparam int WIDTH = `GATE_SCAN_WIDTH;
  localparam int PATTERN_BITS = 32;
  localparam int MAX_LENGTH = 100000;

  // 0011 0101, then a one walking through zeros and a zero through ones
  localparam logic [PATTERN_BITS-1:0] PATTERN = 32'b0011_0101_0000_1000_0000_1111_0111_1111;

  logic             clk = 1'b0;
  logic [WIDTH-1:0] scan_in = 'x;
  wire  [WIDTH-1:0] scan_out;

  int               length [WIDTH];
  logic             inverted [WIDTH];
  int               errors [WIDTH];
  int               longest;
  int               failures;

  always #(PERIOD / 2) clk = !clk;

  // Functional inputs stay unconnected, so nothing but the chains can set
  // what is shifted out
  `GATE_LEVEL dut (
    .clk(clk),
    .rst_n(1'b1),
`ifdef GATE_TOP
    .axi_rst_n(1'b1),
    .test_mode(1'b1),
`endif
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain b takes the pattern rotated by b bits, so two chains of one length
  // can't stand in for each other
  function automatic logic pattern_bit(int chain, int index);
    return PATTERN[PATTERN_BITS - 1 - (index + chain) % PATTERN_BITS];
  endfunction

  // Chain lengths and polarity as traced from the netlist
  initial begin
    string file_name;
    int    file;
    int    bit_index;
    int    flops;
    int    odd;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("GATE SCAN FAIL: no +chains= file given");
      $fatal(1);
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("GATE SCAN FAIL: cannot read %0s", file_name);
      $fatal(1);
    end
    for (int chain = 0; chain < WIDTH; chain++)
      length[chain] = 0;
    while ($fscanf(file, "%d %d %d", bit_index, flops, odd) == 3) begin
      length[bit_index] = flops;
      inverted[bit_index] = odd[0];
    end
    $fclose(file);

    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (length[chain] <= 0 || length[chain] > MAX_LENGTH) begin
        $display("GATE SCAN FAIL: no length for chain %0d in %0s", chain, file_name);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
      errors[chain] = 0;
    end

    // Mid-cycle: compare what the last edge shifted out, then drive the next bit
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        int index;
        logic expected;
        index = cycle - length[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern_bit(chain, index) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("GATE SCAN FAIL: chain %0d, bit %0d of the pattern after %0d cycles: scan_out %b, expected %b",
                chain, index, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'bx;
      end
    end

    failures = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      $display("GATE SCAN chain %0d: %0d flops, %0s, %0d of %0d bits wrong", chain, length[chain],
        inverted[chain] ? "inverted" : "true", errors[chain], PATTERN_BITS);
      if (errors[chain] > 0)
        failures++;
    end
    if (failures > 0) begin
      $display("GATE SCAN FAIL: %0d of %0d chains", failures, WIDTH);
      $fatal(1);
    end
    $display("GATE SCAN PASS: %0d chains, longest %0d flops", WIDTH, longest);
    $finish;
  end

endmodule
