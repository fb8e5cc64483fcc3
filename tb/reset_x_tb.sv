// Checks that no control output of the netlist is unknown once both resets have been applied.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam int  RESET_CYCLES = 8;     // clk cycles with both resets low, even
  localparam int  RUN_CYCLES = 50;      // clk cycles after release
  localparam int  SETTLE_CYCLES = 2;    // reset cycles before the first check

  // CLOCKS AND PORTS
  // axil_clk rises on every other clk rising edge, as in the system
  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;

  wire         m_axis_tvalid, m_axis_tuser;
  wire  [79:0] m_axis_tdata;
  wire         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  wire  [1:0]  s_axil_bresp, s_axil_rresp;
  wire  [31:0] s_axil_rdata;
  wire  [7:0]  scan_out;

  int unsigned half_periods = 0;

  // Both clocks change in one statement so that no edge of one comes a step behind the other
  always begin
    #(CLK_PERIOD / 2);
    half_periods++;
    clk = half_periods[0];
    axil_clk = half_periods[1] ^ half_periods[0];
  end

  // Functional mode, stream and register bus idle; with no ready a response flop holds what it has
  siaya_cr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (80'd0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CHECK
  // scan_out shows the last flop of each chain, which may be a datapath flop without reset, so it carries
  // no known value in functional mode and is not watched.
  localparam int SIGNALS = 7;
  string       names [SIGNALS] = '{"m_axis_tvalid", "m_axis_tuser", "s_axil_awready", "s_axil_wready",
                                   "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid"};
  logic [SIGNALS-1:0] watched;
  int          unknown [SIGNALS];
  int          first_unknown [SIGNALS];
  int          cycle;
  int          faults;

  assign watched = {s_axil_rvalid, s_axil_bvalid, s_axil_arready, s_axil_wready, s_axil_awready,
                    m_axis_tuser, m_axis_tvalid};

  // Cycle 0 is the first clk cycle after both resets rise; negative cycles are in reset
  initial begin
    for (int s = 0; s < SIGNALS; s++) begin
      unknown[s] = 0;
      first_unknown[s] = 0;
    end
    for (cycle = -RESET_CYCLES; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      // Resets rise at a clk falling edge while axil_clk is low
      if (cycle == -1) begin
        if (axil_clk) $fatal(1, "reset release falls in the high phase of axil_clk");
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
      end
      if (cycle >= SETTLE_CYCLES - RESET_CYCLES) begin
        for (int s = 0; s < SIGNALS; s++) begin
          if ($isunknown(watched[s])) begin
            if (unknown[s] == 0) begin
              first_unknown[s] = cycle;
              $display("cycle %0d: %s is %b", cycle, names[s], watched[s]);
            end
            unknown[s]++;
          end
        end
      end
    end

    faults = 0;
    for (int s = 0; s < SIGNALS; s++) begin
      if (unknown[s] != 0) begin
        $display("%s unknown in %0d cycles, first at cycle %0d", names[s], unknown[s], first_unknown[s]);
        faults++;
      end
    end
    if (faults == 0) $display("RESET X PASS: %0d outputs known from cycle %0d to %0d", SIGNALS,
                              SETTLE_CYCLES - RESET_CYCLES, RUN_CYCLES - 1);
    else $error("RESET X FAIL: %0d outputs unknown", faults);
    $finish;
  end

endmodule
