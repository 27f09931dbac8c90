// AXI4-Lite handshake on axi_clk, one transfer at a time.
// With nothing in progress every ready output is high, so a write whose address
// and data come together is taken in one cycle. A write is committed to its clk
// domain register only after its response has been taken, and a read offered
// with a write waits for that commit, so it returns the written value.
module reasm_west_axi
  import reasm_pkg::*;
(
  input  logic                  axi_clk,
  input  logic                  axi_run_n,
  input  logic                  slave_run,

  input  logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [AXI_ADDR_W-1:0] s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  output logic [AXI_ADDR_W-1:0] read_addr,
  input  logic [31:0]           read_data,
  input  logic                  read_error,
  output logic [AXI_ADDR_W-1:0] write_addr,
  input  logic                  write_error,

  output logic                  commit_valid,
  output logic [AXI_ADDR_W-1:0] commit_addr,
  output logic [31:0]           commit_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic                  awready_q;
  logic                  wready_q;
  logic                  arready_q;
  logic                  bvalid_q;
  logic                  rvalid_q;
  logic                  aw_held;
  logic                  w_held;
  logic                  ar_held;
  logic [AXI_ADDR_W-1:0] aw_addr;
  logic [31:0]           w_data;
  logic [AXI_ADDR_W-1:0] ar_addr;

  logic                  aw_take;
  logic                  w_take;
  logic                  ar_take;
  logic                  b_done;
  logic                  r_done;
  logic                  write_take;
  logic                  read_now;
  logic                  read_late;
  logic                  aw_held_next;
  logic                  w_held_next;
  logic                  ar_held_next;
  logic                  bvalid_next;
  logic                  rvalid_next;
  logic                  idle_next;

  // Handshakes
  assign aw_take = s_axi_awvalid && awready_q;
  assign w_take = s_axi_wvalid && wready_q;
  assign ar_take = s_axi_arvalid && arready_q;
  assign b_done = bvalid_q && s_axi_bready;
  assign r_done = rvalid_q && s_axi_rready;

  assign write_take = (aw_held || aw_take) && (w_held || w_take);
  assign read_now = ar_take && !write_take;
  assign read_late = ar_held && !bvalid_q;

  // Register map lookups
  assign write_addr = aw_take ? s_axi_awaddr : aw_addr;
  assign read_addr = ar_held ? ar_addr : s_axi_araddr;

  // Next state
  assign aw_held_next = !write_take && (aw_held || aw_take);
  assign w_held_next = !write_take && (w_held || w_take);
  assign ar_held_next = ar_held ? !read_late : (ar_take && write_take);
  assign bvalid_next = write_take || (bvalid_q && !b_done);
  assign rvalid_next = read_now || read_late || (rvalid_q && !r_done);
  assign idle_next = !bvalid_next && !rvalid_next && !ar_held_next;

  // Handshake state
  always_ff @(posedge axi_clk) begin
    if (!slave_run) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      arready_q <= 1'b1;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      awready_q <= idle_next && !aw_held_next;
      wready_q <= idle_next && !w_held_next;
      arready_q <= idle_next && !aw_held_next && !w_held_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
      commit_valid <= b_done;
    end
  end

  // Address, data and responses
  always_ff @(posedge axi_clk) begin
    if (aw_take)
      aw_addr <= s_axi_awaddr;
    if (w_take)
      w_data <= s_axi_wdata;
    if (ar_take)
      ar_addr <= s_axi_araddr;
    if (write_take)
      s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    if (read_now || read_late) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // A held address and data stay put until the next transfer, which cannot be
  // taken before the commit edge has passed.
  assign commit_addr = aw_addr;
  assign commit_data = w_data;

  // Ready and valid outputs drop as soon as axi_run_n falls, and rise after its release
  assign s_axi_awready = awready_q && axi_run_n;
  assign s_axi_wready = wready_q && axi_run_n;
  assign s_axi_arready = arready_q && axi_run_n;
  assign s_axi_bvalid = bvalid_q && axi_run_n;
  assign s_axi_rvalid = rvalid_q && axi_run_n;

endmodule
