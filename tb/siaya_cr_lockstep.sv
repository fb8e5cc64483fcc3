// Lockstep of the current RTL against release 1.1 under the name siaya_cr, for the locked bench.
module siaya_cr
  import cr_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                clk,
  input  logic                rst_n,
  input  logic                axil_clk,
  input  logic                axil_rst_n,

  // SYMBOL INPUT
  input  logic                s_axis_tvalid,
  input  logic [STREAM_W-1:0] s_axis_tdata,

  // SYMBOL OUTPUT
  output logic                m_axis_tvalid,
  output logic [STREAM_W-1:0] m_axis_tdata,
  output logic                m_axis_tuser,

  // REGISTER INTERFACE
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  output logic [1:0]          s_axil_bresp,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  input  logic [11:0]         s_axil_araddr,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,

  // SCAN
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int VALUE_W = STREAM_W > 32 ? STREAM_W : 32;
  localparam int PRINT_LIMIT = 10;

  // RELEASE 1.1 OUTPUTS
  logic                prev_m_axis_tvalid;
  logic [STREAM_W-1:0] prev_m_axis_tdata;
  logic                prev_m_axis_tuser;
  logic                prev_s_axil_awready;
  logic                prev_s_axil_wready;
  logic [1:0]          prev_s_axil_bresp;
  logic                prev_s_axil_bvalid;
  logic                prev_s_axil_arready;
  logic [31:0]         prev_s_axil_rdata;
  logic [1:0]          prev_s_axil_rresp;
  logic                prev_s_axil_rvalid;
  logic [7:0]          prev_scan_out;

  // BOTH RELEASES
  // The port lists are matched by name, so a port that the current top gains or loses stops the build.
  next_siaya_cr u_next (.*);

  prev_siaya_cr u_prev (
    .*,
    .m_axis_tvalid  (prev_m_axis_tvalid),
    .m_axis_tdata   (prev_m_axis_tdata),
    .m_axis_tuser   (prev_m_axis_tuser),
    .s_axil_awready (prev_s_axil_awready),
    .s_axil_wready  (prev_s_axil_wready),
    .s_axil_bresp   (prev_s_axil_bresp),
    .s_axil_bvalid  (prev_s_axil_bvalid),
    .s_axil_arready (prev_s_axil_arready),
    .s_axil_rdata   (prev_s_axil_rdata),
    .s_axil_rresp   (prev_s_axil_rresp),
    .s_axil_rvalid  (prev_s_axil_rvalid),
    .scan_out       (prev_scan_out)
  );

  // COMPARISON
  longint cycles_compared;
  longint differences;
  real    sample_delay_ns;

  // Read data bits that the current release changes on purpose, from +lockstep_rdata_mask=HEX
  logic [31:0] rdata_mask;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    sample_delay_ns = period_ns / 4.0;
    if (!$value$plusargs("lockstep_rdata_mask=%h", rdata_mask)) rdata_mask = '0;
    if (rdata_mask != '0) $display("LOCKSTEP: s_axil_rdata bits %h left out of the compare", rdata_mask);
  end

  function automatic void compare_output(input string point, input string name,
                                         input logic [VALUE_W-1:0] next_value,
                                         input logic [VALUE_W-1:0] prev_value);
    if (next_value !== prev_value) begin
      differences++;
      if (differences <= PRINT_LIMIT)
        $display("LOCKSTEP DIFF %0.3f ns %s %s: current %0h, earlier release %0h",
                 $realtime, point, name, next_value, prev_value);
    end
  endfunction

  function automatic void compare_all(input string point);
    compare_output(point, "m_axis_tvalid", m_axis_tvalid, prev_m_axis_tvalid);
    compare_output(point, "m_axis_tdata", m_axis_tdata, prev_m_axis_tdata);
    compare_output(point, "m_axis_tuser", m_axis_tuser, prev_m_axis_tuser);
    compare_output(point, "s_axil_awready", s_axil_awready, prev_s_axil_awready);
    compare_output(point, "s_axil_wready", s_axil_wready, prev_s_axil_wready);
    compare_output(point, "s_axil_bresp", s_axil_bresp, prev_s_axil_bresp);
    compare_output(point, "s_axil_bvalid", s_axil_bvalid, prev_s_axil_bvalid);
    compare_output(point, "s_axil_arready", s_axil_arready, prev_s_axil_arready);
    compare_output(point, "s_axil_rdata", s_axil_rdata & ~rdata_mask, prev_s_axil_rdata & ~rdata_mask);
    compare_output(point, "s_axil_rresp", s_axil_rresp, prev_s_axil_rresp);
    compare_output(point, "s_axil_rvalid", s_axil_rvalid, prev_s_axil_rvalid);
    compare_output(point, "scan_out", scan_out, prev_scan_out);
  endfunction

  // Outputs are sampled a quarter of a clk period after each edge, once every update of the edge
  // has settled and before the bench drives its next inputs at the clk falling edge.
  always @(posedge clk) begin
    #(sample_delay_ns);
    cycles_compared++;
    compare_all("after clk rise");
  end

  always @(posedge axil_clk) begin
    #(sample_delay_ns);
    compare_all("after axil_clk rise");
  end

  // The ready outputs follow axil_rst_n without a clock, and the bench moves inputs at the clk falling edge
  always @(negedge clk) begin
    #(sample_delay_ns);
    compare_all("after clk fall");
  end

  final begin
    if (differences == 0) $display("LOCKSTEP PASS: %0d cycles compared", cycles_compared);
    else $display("LOCKSTEP FAIL: %0d differences", differences);
  end

endmodule
