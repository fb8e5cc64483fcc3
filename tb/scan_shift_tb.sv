// Shifts a pseudo-random stream through every scan chain of the netlist and checks it at scan_out.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int CHECKED_BITS = 128;   // bits that cross a whole chain and are compared at its end
  localparam real PERIOD = 40.0;   // shift clock, 25 MHz

  // CLOCK AND PORTS
  logic        tclk = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         m_axis_tvalid, m_axis_tuser;
  wire  [79:0] m_axis_tdata;
  wire         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  wire  [1:0]  s_axil_bresp, s_axil_rresp;
  wire  [31:0] s_axil_rdata;

  always #(PERIOD / 2) tclk = ~tclk;

  // Both clock ports on the one tester clock, resets inactive, functional inputs idle
  siaya_cr dut (
    .clk            (tclk),
    .rst_n          (1'b1),
    .axil_clk       (tclk),
    .axil_rst_n     (1'b1),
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // STIMULUS
  int unsigned length [CHAINS];
  bit          inverted [CHAINS];   // odd number of inverters along the chain
  bit          pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int unsigned checked [CHAINS];
  int unsigned wrong [CHAINS];
  int unsigned cycles;
  int unsigned longest;
  int unsigned faults;

  // xorshift32, a different seed per chain
  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int unsigned state;
    int unsigned given;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      given = 0;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), given) || given == 0 || given > MAX_LENGTH) begin
        $display("SCAN SHIFT ERROR: no usable +chain_length%0d", c);
        $finish;
      end
      length[c] = given;
      given = 0;
      void'($value$plusargs($sformatf("chain_inverted%0d=%%d", c), given));
      inverted[c] = given[0];
      if (length[c] > longest) longest = length[c];
    end
    cycles = longest + CHECKED_BITS;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e3779b9 * (c + 1);
      for (int k = 0; k < cycles; k++) begin
        state = next_state(state);
        pattern[c][k] = state[31];
      end
      checked[c] = 0;
      wrong[c] = 0;
    end

    // Bit k is driven before rising edge k; the last flop of a chain of length L
    // then shows bit k - L before rising edge k.
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][0];
    for (int k = 1; k <= cycles; k++) begin
      @(negedge tclk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][k - length[c]] ^ inverted[c])) begin
            wrong[c]++;
            if (wrong[c] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)", c, k, scan_out[c],
                       pattern[c][k - length[c]] ^ inverted[c], k - length[c]);
          end
        end
        if (k < cycles) scan_in[c] = pattern[c][k];
      end
    end

    faults = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], checked[c], wrong[c]);
      faults += wrong[c];
    end
    if (faults == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d wrong bits", faults);
    $finish;
  end

endmodule
