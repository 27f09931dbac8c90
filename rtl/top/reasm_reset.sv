// Reset synchronizers of both domains and the ingress start time.
// rst_n is taken into the clk domain by a synchronizer at assertion and at
// release, and a register after it feeds the top's logic, with one more
// register beside each partition. axi_rst_n is taken into the clk domain at
// both edges. That level runs the divider, clears the slave's synchronizer on
// axi_clk, which gates the slave's outputs, and, three clk edges later, resets
// the slave's flip-flops.
module reasm_reset
  import reasm_pkg::*;
(
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,

  output logic       rst_sync_n,
  output logic       core_rst_n,
  output logic [4:0] part_rst_n,
  output logic       divider_run,
  output logic       axi_run_n,
  output logic       slave_run,
  output logic       session_clear,
  output logic       start_time
);

  // Edges from release to the first ingress acceptance: two synchronizer
  // stages, the core reset register, start_time and the in_ready register.
  localparam int START_COUNT = READY_CYCLE - 5;
  localparam int COUNT_W = $clog2(START_COUNT + 1);

  logic [COUNT_W-1:0] warm_count;
  logic [2:0]         slave_delay;

  // clk domain. The assertion is synchronized too, so that rst_sync_n,
  // which also gates the port outputs and the register reads, changes only
  // at clk edges.
  reasm_sync u_core_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
    part_rst_n <= {5{rst_sync_n}};
  end

  // Start time
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      warm_count <= '0;
      start_time <= 1'b0;
    end else begin
      if (!start_time)
        warm_count <= warm_count + 1'b1;
      if (warm_count == COUNT_W'(START_COUNT))
        start_time <= 1'b1;
    end
  end

  // Divider enable, synchronous at both edges so that the divider flip-flop
  // never sees the reset change inside its setup window
  reasm_sync u_divider_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(axi_rst_n),
    .q(divider_run)
  );

  // Both resets low together, as at power-on. Only this clears the count of
  // session answers owed, which must outlive a reset of rst_n alone.
  always_ff @(posedge clk)
    session_clear <= !rst_sync_n && !divider_run;

  // AXI domain
  // The clear is the divider enable and not the port, so the outputs fall only
  // after two clk edges have sampled axi_rst_n. No flip-flop takes axi_run_n
  // as data, because its fall passes the clear arc, which timing does not see.
  reasm_sync u_axi_sync (
    .clk(axi_clk),
    .rst_n(divider_run),
    .d(1'b1),
    .q(axi_run_n)
  );

  // Slave reset, the divider enable three clk edges later
  // The divider stops one edge after its enable falls, so the slave's
  // flip-flops keep their state while axi_clk stands, and they are reset on
  // the first two axi_clk edges after the release. The path to them is a plain
  // clk to axi_clk path.
  always_ff @(posedge clk)
    slave_delay <= {slave_delay[1:0], divider_run};

  assign slave_run = slave_delay[2];

endmodule
