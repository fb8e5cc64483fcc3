module siaya_cr_gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int LANES = 4;
  localparam int STREAM_W = 20 * LANES;
  localparam int AXI_TIMEOUT = 100;       // axil_clk cycles from request to response
  localparam int ERROR_LIMIT = 12;
  localparam longint QUIET_EDGES = 10;    // edges without a wake-up term before an enable must be low
  localparam longint RELOAD_EDGES = 4;    // latest reload after a configuration write response
  localparam longint OPEN_EDGES = 8;      // latest tracking gate edge after a configuration write response
  localparam longint IDLE_WINDOW = 3000;
  localparam longint RUN_TIMEOUT = 8000;  // one-spectrum run, last group to EST_DONE

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LOOP_GAIN = 12'h008;
  localparam logic [11:0] ADDR_RING = 12'h00C;
  localparam logic [11:0] ADDR_LOCK_CFG = 12'h010;
  localparam logic [11:0] ADDR_EST_CFG = 12'h014;
  localparam logic [11:0] ADDR_F_MANUAL = 12'h018;
  localparam logic [11:0] ADDR_EST_CMD = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_F_CURRENT = 12'h030;
  localparam logic [11:0] ADDR_SP_DATA = 12'h04C;

  localparam logic [31:0] EST_CFG_ONE_SPECTRUM = 32'h0400_7000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int ST_BUSY = 1;
  localparam int ST_DONE = 2;

  // PORTS
  logic                clk;
  logic                rst_n;
  logic                axil_clk;
  logic                axil_rst_n;
  logic                s_axis_tvalid;
  logic [STREAM_W-1:0] s_axis_tdata;
  wire                 m_axis_tvalid;
  wire  [STREAM_W-1:0] m_axis_tdata;
  wire                 m_axis_tuser;
  logic [11:0]         s_axil_awaddr;
  logic                s_axil_awvalid;
  wire                 s_axil_awready;
  logic [31:0]         s_axil_wdata;
  logic [3:0]          s_axil_wstrb;
  logic                s_axil_wvalid;
  wire                 s_axil_wready;
  wire  [1:0]          s_axil_bresp;
  wire                 s_axil_bvalid;
  logic                s_axil_bready;
  logic [11:0]         s_axil_araddr;
  logic                s_axil_arvalid;
  wire                 s_axil_arready;
  wire  [31:0]         s_axil_rdata;
  wire  [1:0]          s_axil_rresp;
  wire                 s_axil_rvalid;
  logic                s_axil_rready;
  logic                scan_en;
  logic                scan_mode;
  logic [7:0]          scan_in;
  wire  [7:0]          scan_out;

  siaya_cr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string   test_list;
  string   test_name;
  int      list_start;
  int      error_count;
  longint  watchdog_cycles;
  real     period_ns;
  longint  cycle;           // clk rising edges so far
  longint  half_index;

  // CLOCKS
  // Every axil_clk rising edge is set in the same step as a clk rising edge, so that no flop
  // sees the other clock's edge a delta late.
  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    half_index = 0;
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      half_index++;
      #(half_index * period_ns / 2.0 - $realtime);
      if (half_index % 2 == 1) begin
        cycle++;
        axil_clk = cycle % 2 == 1;
        clk = 1'b1;
      end else begin
        clk = 1'b0;
      end
    end
  end

  // Inputs change at the clk falling edge after an axil_clk rising edge and the register
  // port is read at the clk falling edge before one.
  task automatic wait_clk(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_edge(input longint edge_index);
    while (cycle < edge_index) @(negedge clk);
  endtask

  task automatic axil_drive_point();
    do @(negedge clk); while (axil_clk !== 1'b1);
  endtask

  task automatic axil_sample_point();
    do @(negedge clk); while (axil_clk !== 1'b0);
  endtask

  function automatic longint later(input longint first, input longint second);
    return first > second ? first : second;
  endfunction

  // PSEUDO-RANDOM SOURCE
  logic [63:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  // QPSK points at about 0.6 of full scale
  function automatic logic [STREAM_W-1:0] qpsk_group();
    logic [STREAM_W-1:0] group;
    logic [31:0] bits;
    bits = next_random();
    for (int lane = 0; lane < LANES; lane++) begin
      group[20 * lane +: 10] = bits[2 * lane] ? 10'sd300 : -10'sd300;
      group[20 * lane + 10 +: 10] = bits[2 * lane + 1] ? 10'sd300 : -10'sd300;
    end
    return group;
  endfunction

  // ROOT GATE ENABLES
  // The enables are read at the GATE pins of the two root gate cells, through a probe bound
  // into every sg13g2_slgcp_1. Sign-off's mutant model is flat and keeps the cell instance
  // names but not the net names, so dut.track_enable does not exist there.
  bind sg13g2_slgcp_1 siaya_cr_gate_probe root_probe (.GATE(GATE));

  int      track_probes = 0;  // probes that found their root gate cell
  int      est_probes = 0;
  logic    track_pin;
  logic    est_pin;

  // GATE MONITOR STATE
  // An enable read at a clk falling edge is what its gate passes at the next rising edge,
  // so every value below is filed under that rising edge.
  logic    track_sample;
  logic    est_sample;
  logic    track_at_edge;
  logic    est_at_edge;
  int      low_edges;         // consecutive clk edges with rst_n low
  int      high_edges;
  bit      core_reset;        // from the second edge with rst_n low to the second with it high
  bit      open_required;     // both gates must pass the next edge
  longint  open_checked;      // edges checked in core reset
  longint  release_edge;      // edge at which the core last left reset
  int      axil_high_edges;   // consecutive axil_clk edges with axil_rst_n high
  longint  axil_release_edge; // second of them, at which the register domain leaves reset
  longint  last_valid_edge;
  longint  track_low_from;    // enable must be low from this edge on, -1 for no check
  longint  est_low_from;
  longint  track_mark;        // edges from this one on are searched for an open gate
  longint  track_first_open;
  longint  est_mark;
  longint  est_first_open;
  bit      traffic_on;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR test=%s edge %0d (%0.1f ns): %s", test_name, cycle, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL test=%s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // ENABLE SAMPLES AND WATCHDOG
  always @(negedge clk) begin
    track_sample = track_pin;
    est_sample = est_pin;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL test=%s: watchdog", test_name);
      $finish;
    end
  end

  // GATE CHECKS
  always @(posedge clk) begin
    track_at_edge = track_sample;
    est_at_edge = est_sample;

    if (open_required) begin
      open_checked++;
      if (track_at_edge !== 1'b1 || est_at_edge !== 1'b1) begin
        fail($sformatf("core reset: track_enable %b est_enable %b after %0d edges with rst_n low, %0d high",
                       track_at_edge, est_at_edge, low_edges, high_edges));
      end
    end
    if (track_low_from >= 0 && cycle >= track_low_from && track_at_edge !== 1'b0) begin
      fail($sformatf("track_enable %b, must be low from edge %0d", track_at_edge, track_low_from));
    end
    if (est_low_from >= 0 && cycle >= est_low_from && est_at_edge !== 1'b0) begin
      fail($sformatf("est_enable %b, must be low from edge %0d", est_at_edge, est_low_from));
    end

    if (cycle >= track_mark && track_at_edge === 1'b1 && track_first_open < 0) track_first_open = cycle;
    if (cycle >= est_mark && est_at_edge === 1'b1 && est_first_open < 0) est_first_open = cycle;

    // core reset as the synchronizer sees it
    low_edges = rst_n === 1'b0 ? low_edges + 1 : 0;
    high_edges = rst_n === 1'b1 ? high_edges + 1 : 0;
    open_required = 1'b0;
    if (low_edges == 2) core_reset = 1'b1;
    if (core_reset && high_edges == 2) begin
      core_reset = 1'b0;
      release_edge = cycle;
      open_required = 1'b1;
    end
    if (core_reset) open_required = 1'b1;
    if (axil_clk === 1'b1) begin
      axil_high_edges = axil_rst_n === 1'b1 ? axil_high_edges + 1 : 0;
      if (axil_high_edges == 2) axil_release_edge = cycle;
    end
    if (s_axis_tvalid === 1'b1) last_valid_edge = cycle;
  end

  // STREAM DRIVER
  always @(negedge clk) begin
    s_axis_tvalid = traffic_on;
    s_axis_tdata = traffic_on ? qpsk_group() : '0;
  end

  // GATE EXPECTATIONS
  task automatic watch_track(input longint from_edge);
    track_mark = from_edge;
    track_first_open = -1;
  endtask

  task automatic watch_est();
    est_mark = cycle + 1;
    est_first_open = -1;
  endtask

  // AXI4-LITE MASTER
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] response, output longint response_edge);
    bit address_done;
    bit data_done;
    int waited;

    axil_drive_point();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = 2'bxx;
    response_edge = -1;
    forever begin
      axil_sample_point();
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        response_edge = cycle + 1;
        break;
      end
      if (s_axil_awready === 1'b1) address_done = 1'b1;
      if (s_axil_wready === 1'b1) data_done = 1'b1;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h: no response after %0d axil_clk cycles", address, AXI_TIMEOUT));
        break;
      end
      axil_drive_point();
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
    end
    axil_drive_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output longint response_edge);
    int waited;

    axil_drive_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    data = 'x;
    response_edge = -1;
    forever begin
      axil_sample_point();
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response_edge = cycle + 1;
        if (s_axil_rresp !== OKAY) fail($sformatf("read of %h: response %b", address, s_axil_rresp));
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h: no response after %0d axil_clk cycles", address, AXI_TIMEOUT));
        break;
      end
      axil_drive_point();
      if (s_axil_arready === 1'b1) s_axil_arvalid = 1'b0;
    end
    axil_drive_point();
    s_axil_arvalid = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output longint response_edge);
    logic [1:0] response;
    axil_write(address, data, response, response_edge);
    if (response !== OKAY) fail($sformatf("write of %h to %h: response %b", data, address, response));
  endtask

  // RESETS
  // Both resets change at clk falling edges. The core leaves reset at release_edge, the
  // second edge with rst_n high, and both gates must still pass the edge after it.
  task automatic core_reset_pulse(input int hold);
    track_low_from = -1;
    est_low_from = -1;
    rst_n = 1'b0;
    wait_clk(hold);
    rst_n = 1'b1;
    wait (!core_reset);
    est_low_from = release_edge + 1 + QUIET_EDGES;
  endtask

  // The copy is reloaded by the edge that takes the first group, one after release_edge.
  task automatic core_reset_idle(input int hold);
    core_reset_pulse(hold);
    watch_track(release_edge + 2);
    track_quiet_after(release_edge + 1);
  endtask

  task automatic reset_both();
    traffic_on = 1'b0;
    wait_clk(1);
    track_low_from = -1;
    est_low_from = -1;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    wait_clk(10);
    axil_rst_n = 1'b1;
    rst_n = 1'b1;
    wait (!core_reset);
    est_low_from = release_edge + 1 + QUIET_EDGES;
    watch_track(release_edge + 2);
    track_quiet_after(release_edge + 1);
  endtask

  // The first opening from the watch mark on serves a reload made by reload_edge at the
  // latest, and must come within OPEN_EDGES of that bound. Ten edges after the later of
  // the two the tracking gate must be shut.
  task automatic track_quiet_after(input longint reload_edge);
    wait_edge(reload_edge + OPEN_EDGES);
    if (track_first_open > reload_edge + OPEN_EDGES) track_first_open = -1;
    track_low_from = later(reload_edge, track_first_open) + 1 + QUIET_EDGES;
    wait_edge(track_low_from + 32);
  endtask

  // RUNS
  task automatic run_reset_open();
    logic [31:0] data;
    longint response_edge;
    longint open_before;

    // core reset alone in idle, at both axil_clk phases
    for (int hold = 4; hold <= 9; hold++) begin
      open_before = open_checked;
      if (hold % 2 == 0) axil_drive_point();
      else axil_sample_point();
      core_reset_idle(hold);
      if (open_checked - open_before != hold + 1) begin
        fail($sformatf("core reset of %0d edges: %0d edges checked open", hold, open_checked - open_before));
      end
    end

    // under traffic
    track_low_from = -1;
    traffic_on = 1'b1;
    wait_clk(200);
    core_reset_pulse(6);
    wait_clk(200);
    core_reset_pulse(11);
    wait_clk(100);
    traffic_on = 1'b0;
    wait_clk(1);
    track_low_from = last_valid_edge + 1 + QUIET_EDGES;
    wait_clk(200);

    // register reset with the core and alone
    reset_both();
    axil_drive_point();
    track_low_from = -1;
    watch_track(cycle + 1);
    axil_rst_n = 1'b0;
    wait_clk(6);
    axil_rst_n = 1'b1;
    wait (axil_high_edges == 2);
    track_quiet_after(axil_release_edge + RELOAD_EDGES);
    axil_read(ADDR_STATUS, data, response_edge);
    if (data !== 32'h0) fail($sformatf("STATUS %h after a register reset alone, expected 0", data));
    wait_clk(64);
  endtask

  task automatic run_idle_traffic();
    config_write(ADDR_CTRL, 32'h1);
    track_low_from = -1;
    watch_track(cycle + 1);
    traffic_on = 1'b1;
    wait_clk(1500);
    traffic_on = 1'b0;
    wait_clk(1);
    if (track_first_open < 0) fail("tracking gate never opened under traffic");
    track_low_from = last_valid_edge + 1 + QUIET_EDGES;
    wait_edge(last_valid_edge + IDLE_WINDOW);
  endtask

  task automatic run_idle_after_run();
    logic [31:0] status;
    longint response_edge;
    longint start_edge;
    longint waited;

    config_write(ADDR_EST_CFG, EST_CFG_ONE_SPECTRUM);
    track_low_from = -1;
    est_low_from = -1;
    watch_est();
    write_register(ADDR_EST_CMD, 32'h1, start_edge);
    wait_edge(start_edge + 8);
    traffic_on = 1'b1;
    wait_clk(600);
    traffic_on = 1'b0;
    wait_clk(1);
    track_low_from = last_valid_edge + 1 + QUIET_EDGES;

    waited = 0;
    do begin
      wait_clk(16);
      waited += 16;
      axil_read(ADDR_STATUS, status, response_edge);
    end while (status[ST_DONE] !== 1'b1 && waited < RUN_TIMEOUT);
    if (status[ST_DONE] !== 1'b1 || status[ST_BUSY] !== 1'b0) begin
      fail($sformatf("estimator run did not complete: STATUS %h", status));
    end
    if (est_first_open < 0) fail("estimator gate never opened during the run");
    est_low_from = response_edge + 1 + QUIET_EDGES;
    wait_edge(response_edge + IDLE_WINDOW);
  endtask

  task automatic config_write(input logic [11:0] address, input logic [31:0] data);
    longint response_edge;

    track_low_from = -1;
    watch_track(cycle + 1);
    write_register(address, data, response_edge);
    wait_edge(response_edge + OPEN_EDGES);
    if (track_first_open < 0 || track_first_open > response_edge + OPEN_EDGES) begin
      fail($sformatf("write to %h: tracking gate first open at edge %0d, response at %0d", address,
                     track_first_open, response_edge));
    end
    track_low_from = later(response_edge + RELOAD_EDGES, track_first_open) + 1 + QUIET_EDGES;
    wait_edge(track_low_from + 32);
  endtask

  task automatic run_reload();
    logic [31:0] data;
    longint response_edge;

    config_write(ADDR_CTRL, 32'h0000_0033);
    config_write(ADDR_LOOP_GAIN, 32'h0000_0C09);
    config_write(ADDR_RING, 32'h0000_5800);
    config_write(ADDR_LOCK_CFG, 32'h0000_0840);
    config_write(ADDR_EST_CFG, 32'h0200_5003);
    config_write(ADDR_CTRL, 32'h0000_0000);

    // a window access opens the estimator gate alone
    est_low_from = -1;
    watch_est();
    axil_read(ADDR_SP_DATA, data, response_edge);
    if (est_first_open < 0) fail("SP_DATA read: estimator gate never opened");
    est_low_from = response_edge + 1 + QUIET_EDGES;
    wait_edge(est_low_from + 32);

    // A pending load of F opens the tracking gate. No delay is given for it, so the bench
    // waits up to 32 edges and takes the load to be made at the first open edge.
    track_low_from = -1;
    watch_track(cycle + 1);
    write_register(ADDR_F_MANUAL, 32'h0123_4567, response_edge);
    while (track_first_open < 0 && cycle < response_edge + 32) wait_clk(1);
    if (track_first_open < 0) fail("F_MANUAL write: tracking gate never opened");
    track_low_from = later(response_edge, track_first_open) + 1 + QUIET_EDGES;
    axil_read(ADDR_F_CURRENT, data, response_edge);
    if (data !== 32'h0123_4567) fail($sformatf("F_CURRENT %h after F_MANUAL write", data));
    wait_clk(64);
  endtask

  // TEST SELECTION
  task automatic run_test();
    watchdog_cycles = cycle + 30_000;
    case (test_name)
      "reset_open": run_reset_open();
      "idle_traffic": run_idle_traffic();
      "idle_run": run_idle_after_run();
      "reload": run_reload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    error_count = 0;
    watchdog_cycles = 64'd30_000;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    track_sample = 1'b0;
    est_sample = 1'b0;
    track_at_edge = 1'b0;
    est_at_edge = 1'b0;
    low_edges = 0;
    high_edges = 0;
    core_reset = 1'b0;
    open_required = 1'b0;
    open_checked = 0;
    release_edge = 0;
    axil_high_edges = 0;
    axil_release_edge = 0;
    last_valid_edge = 0;
    track_low_from = -1;
    est_low_from = -1;
    track_mark = 64'h7FFF_FFFF_FFFF_FFFF;
    track_first_open = -1;
    est_mark = 64'h7FFF_FFFF_FFFF_FFFF;
    est_first_open = -1;
    traffic_on = 1'b0;

    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_list)) test_list = "reset_open";
    test_name = test_list;

    // The runs start at 1 ns, once every initial block has run. Started at time 0, they lost
    // the monitor's counts in one simulator.
    #1;
    if (track_probes != 1 || est_probes != 1) begin
      $display("BENCH FAIL test=%s: %0d tracking and %0d estimator root gate cells found, expected one each",
               test_name, track_probes, est_probes);
      $finish;
    end

    // each run of the list from both resets
    list_start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i < test_list.len() && test_list[i] != ",") continue;
      test_name = test_list.substr(list_start, i - 1);
      list_start = i + 1;
      reset_both();
      run_test();
    end

    test_name = test_list;
    if (open_checked == 0) fail("no edge was checked in core reset");
    if (error_count == 0) begin
      $display("test=%s: %0d cycles, %0d edges checked in core reset", test_name, cycle, open_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule

// ROOT GATE PROBE
module siaya_cr_gate_probe (input wire GATE);
  bit is_track;
  bit is_est;

  function automatic bit path_has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    is_track = path_has($sformatf("%m"), "dut.u_track_gate.u_cell");
    is_est = path_has($sformatf("%m"), "dut.u_est_gate.u_cell");
    if (is_track) siaya_cr_gate_tb.track_probes++;
    if (is_est) siaya_cr_gate_tb.est_probes++;
  end

  always @(GATE, is_track, is_est) begin
    if (is_track) siaya_cr_gate_tb.track_pin = GATE;
    if (is_est) siaya_cr_gate_tb.est_pin = GATE;
  end
endmodule
