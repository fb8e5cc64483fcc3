--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=lowsnr,lock_lost_cases",
       "+test=est_edges,pass_abort",
       "+test=seedlock",
-      "+test=regs,reset_config,lock_lost",
+      "+test=regs,reset_config,lock_lost,f_escaped",
       "+test=resets,reset_edges,lock_lost_resets",
       "+test=window",
       "+test=idle"
--- a/model/cr_model.py
+++ b/model/cr_model.py
@@ -218,6 +218,8 @@
     lock_cycles: list = field(default_factory=list)  # cycle whose R4 closes the window
     losses: list = field(default_factory=list)    # cycle whose R4 closes a window that drops the flag
     lock_lost: list = field(default_factory=list) # LOCK_LOST after each cycle
+    escapes: list = field(default_factory=list)   # cycle whose correction takes F out of the seed span
+    f_escaped: list = field(default_factory=list) # F_ESCAPED after each cycle
 
 
 LOCK_LATENCY = 4  # a window closed by the symbol in R4 in cycle n sets the flag from cycle n + 4
@@ -236,6 +238,8 @@
         self.flag_pipe = [0] * LOCK_LATENCY  # lock flag after each of the last cycles
         self.gap = 0  # cycles in a row without a group in R4, stopped at the limit
         self.lock_lost = 0
+        self.f_escaped = 0
+        self.escape_pending = False
         self.cycle = 0
         self.log = TrackResult()
 
@@ -266,19 +270,30 @@
                   for yi, yq in zip(group.y_i, group.y_q)]
         group.correction_phase, group.correction_frequency = loop_corrections(errors, config.k1, config.k2)
 
-    def step(self, valid, lanes_i=None, lanes_q=None, clear_lock_lost=False):
-        """clear_lock_lost: a write of 1 to STATUS[9] takes effect in this cycle."""
+    def step(self, valid, lanes_i=None, lanes_q=None, clear_lock_lost=False, clear_f_escaped=False):
+        """clear_lock_lost, clear_f_escaped: a write of 1 to STATUS[9] or STATUS[10] takes effect in this cycle."""
         entering, leaving = self.stages[0], self.stages[-1]
 
         # P and F at the edge
         phase = self.phase + self.advance(entering, leaving)
         frequency = self.frequency
+        escape = False
         if leaving is not None and self.config.loop_enable:
             phase += leaving.correction_phase
             frequency += leaving.correction_frequency
+            escape = in_seed_span(self.frequency) and not in_seed_span(frequency & MASK)
         self.phase = phase & MASK
         self.frequency = frequency & MASK
 
+        # F_ESCAPED: set in the cycle after the escaping correction, and winning over a clear in that cycle
+        if escape:
+            self.log.escapes.append(self.cycle)
+        if self.escape_pending:
+            self.f_escaped = 1
+        elif clear_f_escaped:
+            self.f_escaped = 0
+        self.escape_pending = escape
+
         # shift R0 to R6
         # The rotation of cycles 1 to 3 is done as the group enters, because it only
         # needs P and F of cycle 0. The detector works in R4 with that cycle's lock flag,
@@ -325,6 +340,7 @@
         self.log.frequency.append(self.frequency)
         self.log.lock.append(self.lock.locked)
         self.log.lock_lost.append(self.lock_lost)
+        self.log.f_escaped.append(self.f_escaped)
         self.cycle += 1
 
     def end_pass(self):
@@ -420,6 +436,12 @@
 # ACCUMULATION, PEAK AND SEED
 
 SEED_STEP = (2 ** 22 + LANES) // (2 * LANES)  # round(2^21 / LANES)
+SEED_SPAN = 1 << (FFT_POINTS // 2 * SEED_STEP - 1).bit_length()  # 2^27 for four lanes
+
+
+def in_seed_span(word):
+    """F within the span of every seed (bins -256 to 255), widened to a power of two."""
+    return -SEED_SPAN <= signed(word, 32) < SEED_SPAN
 
 
 @dataclass
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -282,6 +282,64 @@
     assert meeting.lock_lost[loss] == 1 and meeting.lock_lost[-1] == 1
 
 
+# ESCAPE OF F
+EDGE_STARTS = [0x0780_0000, 0xF880_0000, 0x0880_0000, 0xF780_0000]   # 2^23 either side of each edge
+
+
+def escape_run(starts, clear_at=None, k2=6, seed=5):
+    """Loads each start in turn and plays one random QPSK group after it, on a point or 45 degrees off,
+    so that each group makes one correction. Returns the log and the cycles at which a load was made."""
+    config = Config(loop_enable=1, k2=k2)
+    path = model.TrackingPath(config)
+    rng = np.random.default_rng(seed)
+    loads = []
+    for start in starts:
+        path.load_frequency(start)
+        loads.append(path.cycle)
+        levels = rng.choice([-300, 300], size=(2, LANES))
+        if rng.random() < 0.5:
+            lanes = ([int(v) for v in levels[0]], [int(v) for v in levels[1]])
+        else:
+            on_i = rng.random(LANES) < 0.5
+            lanes = ([int(v) if a else 0 for v, a in zip(levels[0], on_i)],
+                     [0 if a else int(v) for v, a in zip(levels[0], on_i)])
+        path.step(True, *lanes, clear_f_escaped=path.cycle == clear_at)
+        for _ in range(20):
+            path.step(False, clear_f_escaped=path.cycle == clear_at)
+    return path.collect(), loads
+
+
+def test_the_seed_span_holds_every_seed_and_no_more():
+    assert model.SEED_SPAN == 1 << 27
+    assert all(model.in_seed_span(model.seed_word(b % 512)) for b in range(-256, 256))
+    assert not model.in_seed_span(model.SEED_SPAN) and not model.in_seed_span(-model.SEED_SPAN - 1)
+
+
+def test_escapes_are_the_corrections_that_leave_the_span():
+    log, loads = escape_run(EDGE_STARTS * 12)
+    frequency = log.frequency
+    expected = [c for c in range(1, len(frequency)) if c not in loads
+                and model.in_seed_span(frequency[c - 1]) and not model.in_seed_span(frequency[c])]
+    assert len(expected) >= 2 and log.escapes == expected
+    assert any(not model.in_seed_span(frequency[c - 1]) and model.in_seed_span(frequency[c])
+               for c in range(1, len(frequency)) if c not in loads)
+
+
+def test_loads_never_set_f_escaped():
+    log, _ = escape_run([0x4000_0000, 0x0000_0000, 0xC000_0000] * 4, k2=22)
+    assert log.escapes == [] and max(log.f_escaped) == 0
+
+
+def test_a_clear_clears_and_an_escape_in_the_same_cycle_wins():
+    first, _ = escape_run(EDGE_STARTS * 4)
+    escape = first.escapes[0]
+    cleared, _ = escape_run(EDGE_STARTS * 4, clear_at=escape + 5)
+    assert cleared.f_escaped[escape + 4] == 1 and cleared.f_escaped[escape + 5] == 0
+    # The bit sets in the cycle after the escaping correction, and a clear in that cycle loses
+    meeting, _ = escape_run(EDGE_STARTS * 4, clear_at=escape + 1)
+    assert meeting.f_escaped[escape] == 0 and meeting.f_escaped[escape + 1] == 1
+
+
 # FFT
 
 def test_fft_bin_centred_tone():
--- a/rtl/cr_core_if.sv
+++ b/rtl/cr_core_if.sv
@@ -36,6 +36,8 @@
   output logic               window_error,
   input  logic               lock_loss,
   output logic               lock_loss_toggle,
+  input  logic               f_escape,
+  output logic               f_escape_toggle,
 
   // CONFIGURATION COPY
   output logic               cfg_loop_enable,
@@ -314,4 +316,13 @@
     end
   end
 
+  // ESCAPE OF F
+  always_ff @(posedge clk or negedge pair_rst_n) begin
+    if (!pair_rst_n) begin
+      f_escape_toggle <= 1'b0;
+    end else if (f_escape) begin
+      f_escape_toggle <= ~f_escape_toggle;
+    end
+  end
+
 endmodule
--- a/rtl/cr_lock.sv
+++ b/rtl/cr_lock.sv
@@ -189,7 +189,9 @@
   // symbol was there three cycles before. A window that takes the flag down is therefore a loss.
   assign lock_loss = window_done & lock & ~lock_next;
 
-  window_end_apart_from_pass_end : assert property (@(posedge clk) disable iff (!rst_n) !(window_done && pass_end));
+  // Written as an implication, so that a window end that is still unknown before the first reset (the
+  // synchronizer has no clear, and a four-state run may start with the port high) checks nothing
+  window_end_apart_from_pass_end : assert property (@(posedge clk) disable iff (!rst_n) window_done |-> !pass_end);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/cr_loop.sv
+++ b/rtl/cr_loop.sv
@@ -17,7 +17,8 @@
   input  logic [PHASE_W-1:0]          seed_load_value,
   output logic [LANES-1:0][7:0]       phase_index,        // R1
   output logic [PHASE_W-1:0]          f_current,
-  output logic                        seed_loaded
+  output logic                        seed_loaded,
+  output logic                        f_escape            // a correction takes F out of the seed span
 );
 
   localparam int INDEX_W = 8;
@@ -116,6 +117,33 @@
     end
   end
 
+  // SEED SPAN
+  // Every seed fits in SEED_W signed bits (bins -256 to 255), so F lies inside the estimator's span while its
+  // bits from SEED_W - 1 up all copy the sign. Loads never count as an escape, because a seed is always inside
+  // and a manual load is the software's own choice.
+  localparam int SEED_W = $clog2(FFT_POINTS / 2 * SEED_STEP) + 1;
+
+  function automatic logic in_span(input logic [PHASE_W-1:0] word);
+    in_span = (&word[PHASE_W-1:SEED_W-1]) | ~(|word[PHASE_W-1:SEED_W-1]);
+  endfunction
+
+  // The escape is judged one cycle after the update, from F and two flags, so that nothing joins the path
+  // through the frequency adder.
+  logic corrected;
+  logic was_inside;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      corrected <= 1'b0;
+      was_inside <= 1'b1;
+    end else begin
+      corrected <= apply_correction & ~f_load & ~seed_load;
+      was_inside <= in_span(frequency);
+    end
+  end
+
+  assign f_escape = corrected & was_inside & ~in_span(frequency);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       seed_loaded <= 1'b0;
--- a/rtl/cr_regs.sv
+++ b/rtl/cr_regs.sv
@@ -56,6 +56,7 @@
   input  logic [31:0]        window_read_data,
   input  logic               window_error,
   input  logic               lock_loss_toggle,
+  input  logic               f_escape_toggle,
 
   // STATUS FROM THE CORE
   input  logic               lock,
@@ -92,7 +93,7 @@
   localparam logic [11:0] ADDR_SP_ADDR = 12'h048;
   localparam logic [11:0] ADDR_SP_DATA = 12'h04C;
 
-  localparam logic [31:0] ID_VALUE = {16'h4352, 8'd2, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4352, 8'd3, 8'(LANES)};
 
 
   // RESPONSES
@@ -306,6 +307,31 @@
     end
   end
 
+  // F_ESCAPED
+  // Two escapes are at least two clk cycles apart, since F must come back inside between them, so no two
+  // toggles meet in one axil_clk cycle. An escape at the edge of a clear wins, as for LOCK_LOST.
+  logic f_escape_seen;
+  logic f_escape_arrived;
+  logic f_escaped;
+  logic f_escaped_clear;
+
+  assign f_escape_arrived = f_escape_toggle ^ f_escape_seen;
+  assign f_escaped_clear = write_go & write_hits_status & write_strobe[1] & write_data[10];
+
+  always_ff @(posedge axil_clk or negedge pair_rst_n) begin
+    if (!pair_rst_n) begin
+      f_escape_seen <= 1'b0;
+      f_escaped <= 1'b0;
+    end else begin
+      f_escape_seen <= f_escape_toggle;
+      if (f_escape_arrived) begin
+        f_escaped <= 1'b1;
+      end else if (f_escaped_clear) begin
+        f_escaped <= 1'b0;
+      end
+    end
+  end
+
   // READ CHANNEL
   logic        read_hits_sp_data;
   logic [31:0] read_value;
@@ -359,7 +385,7 @@
       ADDR_LOCK_CFG[11:2]:   read_value = {20'd0, lock_window, lock_threshold};
       ADDR_EST_CFG[11:2]:    read_value = {abort_gap, peak_threshold, 4'd0, spectra_m1};
       ADDR_F_MANUAL[11:2]:   read_value = f_manual;
-      ADDR_STATUS[11:2]:     read_value = {22'd0, lock_lost & core_rst_n, ~core_rst_n, 1'b0, status_flags};
+      ADDR_STATUS[11:2]:     read_value = {21'd0, f_escaped & core_rst_n, lock_lost & core_rst_n, ~core_rst_n, 1'b0, status_flags};
       ADDR_SPECTRA[11:2]:    read_value = spectra_count;
       ADDR_PEAK_BIN[11:2]:   read_value = {23'd0, peak_bin};
       ADDR_PEAK_VALUE[11:2]: read_value = peak_value;
--- a/rtl/cr_track.sv
+++ b/rtl/cr_track.sv
@@ -29,7 +29,8 @@
   output logic [31:0]         f_current,
   output logic                lock,
   output logic                lock_loss,
-  output logic                seed_loaded
+  output logic                seed_loaded,
+  output logic                f_escape
 );
 
   localparam int DEPTH = 7;
@@ -99,7 +100,8 @@
     .seed_load_value  (seed_load_value),
     .phase_index      (phase_index),
     .f_current        (f_current),
-    .seed_loaded      (seed_loaded)
+    .seed_loaded      (seed_loaded),
+    .f_escape         (f_escape)
   );
 
   // LOCK
--- a/rtl/siaya_cr.sv
+++ b/rtl/siaya_cr.sv
@@ -108,10 +108,12 @@
   logic [31:0] window_read_data;
   logic        window_error;
   logic        lock_loss_toggle;
+  logic        f_escape_toggle;
 
   // STATUS FROM THE CORE
   logic        lock;
   logic        lock_loss;
+  logic        f_escape;
   logic        est_busy;
   logic        est_done;
   logic        seed_valid;
@@ -171,6 +173,7 @@
     .window_read_data    (window_read_data),
     .window_error        (window_error),
     .lock_loss_toggle    (lock_loss_toggle),
+    .f_escape_toggle     (f_escape_toggle),
     .lock                (lock),
     .est_busy            (est_busy),
     .est_done            (est_done),
@@ -245,6 +248,8 @@
     .window_error        (window_error),
     .lock_loss           (lock_loss),
     .lock_loss_toggle    (lock_loss_toggle),
+    .f_escape            (f_escape),
+    .f_escape_toggle     (f_escape_toggle),
     .cfg_loop_enable     (cfg_loop_enable),
     .cfg_modulation      (cfg_modulation),
     .cfg_k1              (cfg_k1),
@@ -343,7 +348,8 @@
     .f_current         (f_current),
     .lock              (lock),
     .lock_loss         (lock_loss),
-    .seed_loaded       (seed_loaded)
+    .seed_loaded       (seed_loaded),
+    .f_escape          (f_escape)
   );
 
   // COARSE ESTIMATOR
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -252,6 +252,10 @@
    * - ``lock_lost_resets``
      - ``LOCK_LOST`` through each reset alone under traffic, below
      -
+   * - ``f_escaped``
+     - ``F_ESCAPED`` after single groups near the edges of the seed span,
+       clearing writes and writes that must not clear, both resets, below
+     -
 
 Findings R4 and R5 concern the floorplan and the cell count and have no
 testbench run.
@@ -394,6 +398,26 @@
   count reaches the reloaded ``ABORT_GAP``, and a failing window must then set
   the bit.
 
+Escape of F
+~~~~~~~~~~~
+
+``f_escaped`` sets ``K2`` to 6 and ``LOOP_EN``, and then takes 48 steps. Each
+step loads ``F_MANUAL`` with a value 2^23 inside or outside one edge of the
+seed span (−2^27 ≤ F < 2^27), reads ``F_CURRENT`` back and plays one random QPSK
+group, on a point or 45 degrees off it, so that exactly one correction of F
+follows. ``F_CURRENT`` read after the group tells the bench whether that
+correction took F from inside the span to outside, and ``STATUS[10]`` must then
+read 1 until it is cleared. A load alone must never set it. Every kind of step
+must occur (inside to outside, inside to inside, outside to outside, outside to
+inside), and the first at least twice, or the run fails.
+
+With the bit set, writes without ``wstrb[1]`` or without ``wdata[10]``, and a
+write to ``SPECTRA``, must leave it set, and a write at 0x022 and a write of all
+ones must clear it. With ``LOOP_EN`` clear, 64 groups must leave ``F_CURRENT``
+and the bit alone. A core reset must show ``STATUS`` as exactly 0x100 and
+clear the bit, also with a clear written in it, and so must a register reset.
+The run does not place an escape and a clear at one edge.
+
 End of a pass during a run
 ~~~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -530,7 +554,7 @@
 
 ``tb/run.sh`` builds the bench once with Verilator into
 ``/var/cache/siaya_cr/tb_build`` (``TB_BUILD`` overrides it) and runs all
-nineteen. It prints one line per run and ``N passed, N failed``, and exits
+twenty. It prints one line per run and ``N passed, N failed``, and exits
 non-zero on any failure. ``TESTS="qpsk regs"`` picks runs and ``PERIOD_NS``
 sets the period.
 
@@ -539,7 +563,8 @@
 share entries with related runs: ``qpsk,passes``, ``regs,reset_config``,
 ``est_edges,pass_abort`` and ``resets,reset_edges``. The three of release 1.1
 join them: ``regs,reset_config,lock_lost``, ``lowsnr,lock_lost_cases`` and
-``resets,reset_edges,lock_lost_resets``.
+``resets,reset_edges,lock_lost_resets``. ``f_escaped`` joins the first of these:
+``regs,reset_config,lock_lost,f_escaped``.
 
 ``tb/sim.f`` lists the RTL, the SRAM models of the PDK (with ``FUNCTIONAL``)
 and ``tb/kit_models/sg13g2_slgcp_1.v``, a simulation model of the kit's clock
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -5,7 +5,7 @@
 build=${TB_BUILD:-/var/cache/siaya_cr/tb_build}
 gate_build=${GATE_TB_BUILD:-/var/cache/siaya_cr/gate_tb_build}
 period=${PERIOD_NS:-8.333}
-tests=${TESTS:-"workload qpsk oqpsk gaps acquire lowsnr est_edges seedlock regs resets window idle pass_abort reset_edges reset_config passes lock_lost lock_lost_cases lock_lost_resets"}
+tests=${TESTS:-"workload qpsk oqpsk gaps acquire lowsnr est_edges seedlock regs resets window idle pass_abort reset_edges reset_config passes lock_lost lock_lost_cases lock_lost_resets f_escaped"}
 gate_tests=${GATE_TESTS-"reset_open idle_traffic idle_run reload"}
 passed=0
 failed=0
--- a/tb/siaya_cr_tb.sv
+++ b/tb/siaya_cr_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] ADDR_SP_ADDR = 12'h048;
   localparam logic [11:0] ADDR_SP_DATA = 12'h04C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4352_0204;
+  localparam logic [31:0] ID_VALUE = 32'h4352_0304;
   localparam logic [31:0] LOOP_GAIN_RESET = 32'h0000_160B;
   localparam logic [31:0] RING_RESET = 32'h0001_2000;
   localparam logic [31:0] LOCK_CFG_RESET = 32'h0000_0A30;
@@ -60,6 +60,8 @@
   localparam int ST_CORE_RESET = 8;
   localparam int ST_LOCK_LOST = 9;
   localparam logic [31:0] LOCK_LOST_BIT = 32'h1 << ST_LOCK_LOST;
+  localparam int ST_F_ESCAPED = 10;
+  localparam logic [31:0] F_ESCAPED_BIT = 32'h1 << ST_F_ESCAPED;
 
   localparam logic [31:0] EMPTY_WORD = 32'hDEAD_BEEF;   // marks array entries that no file has filled
 
@@ -3230,6 +3232,130 @@
     lost_axil_reset(1'b1);
   endtask
 
+  // ESCAPE OF F
+  // Each step loads F near an edge of the seed span and plays one group, which makes exactly one
+  // correction. F_CURRENT before and after the group tells whether that correction took F out.
+  localparam longint F_SPAN = 64'd1 << 27;     // bins -256 to 255 for four lanes
+
+  function automatic bit f_inside(input logic [31:0] word);
+    longint value;
+    value = longint'($signed(word));
+    return value >= -F_SPAN && value < F_SPAN;
+  endfunction
+
+  task automatic expect_escaped(input bit expected, input string what);
+    logic [31:0] data;
+    read_register(ADDR_STATUS, data);
+    if (data[ST_F_ESCAPED] !== expected) begin
+      fail($sformatf("f_escaped: %s: STATUS %h shows F_ESCAPED %b, expected %b", what, data, data[ST_F_ESCAPED], expected));
+    end
+  endtask
+
+  task automatic play_groups(input int count, input bit on_point);
+    pattern_clear();
+    for (int i = 0; i < count; i++) input_words[i] = {1'b1, pattern_group(on_point)};
+    pattern_length = count;
+    pattern_start(0, 1'b0);
+    wait (!play_active);
+    wait_clk(16);
+  endtask
+
+  // Kind of step: 0 inside to outside, 1 inside to inside, 2 outside to outside, 3 outside to inside
+  task automatic escape_step(input logic [31:0] start, input bit on_point, inout bit expected, output int kind);
+    logic [31:0] frequency_before;
+    logic [31:0] frequency_after;
+
+    write_register(ADDR_F_MANUAL, start);
+    wait_clk(16);
+    read_register(ADDR_F_CURRENT, frequency_before);
+    if (frequency_before !== start) fail($sformatf("f_escaped: F_CURRENT reads %h after a load of %h", frequency_before, start));
+    expect_escaped(expected, $sformatf("after a load of %h", start));
+    play_groups(1, on_point);
+    read_register(ADDR_F_CURRENT, frequency_after);
+    kind = f_inside(frequency_before) ? (f_inside(frequency_after) ? 1 : 0) : (f_inside(frequency_after) ? 3 : 2);
+    if (kind == 0) expected = 1'b1;
+    expect_escaped(expected, $sformatf("one group from F %h to %h", frequency_before, frequency_after));
+  endtask
+
+  task automatic run_f_escaped();
+    logic [31:0] starts [0:3];
+    logic [31:0] data;
+    int seen [0:3];
+    int kind;
+    bit expected;
+
+    starts = '{32'h0780_0000, 32'hF880_0000, 32'h0880_0000, 32'hF780_0000};   // 2^23 either side of each edge
+    seen = '{0, 0, 0, 0};
+    expect_register(ADDR_ID, ID_VALUE, "ID");
+    expect_escaped(1'b0, "after reset");
+
+    // K2 of 6 moves F by up to about 2^27 in one group
+    write_register(ADDR_LOOP_GAIN, 32'h0000_060B);
+    write_register(ADDR_CTRL, 32'h1);
+    wait_clk(8);
+    expected = 1'b0;
+    for (int step = 0; step < 48; step++) begin
+      escape_step(starts[step % 4], step % 3 != 0, expected, kind);
+      seen[kind]++;
+      if (expected && step % 2 == 1) begin
+        write_strobe(ADDR_STATUS, F_ESCAPED_BIT, 4'b0010);
+        expected = 1'b0;
+        expect_escaped(1'b0, "after a clear");
+      end
+    end
+    $display("  note: steps inside to outside %0d, inside to inside %0d, outside to outside %0d, outside to inside %0d",
+             seen[0], seen[1], seen[2], seen[3]);
+    if (seen[0] < 2 || seen[1] == 0 || seen[2] == 0 || seen[3] == 0) begin
+      fail("f_escaped: every kind of step must occur, and inside to outside twice");
+    end
+
+    // writes that must not clear, then writes that clear
+    for (int tries = 0; tries < 32 && !expected; tries++) escape_step(starts[tries % 2], 1'b1, expected, kind);
+    if (!expected) fail("f_escaped: no escape in 32 steps before the writes");
+    write_strobe(ADDR_STATUS, F_ESCAPED_BIT, 4'b1101);
+    write_strobe(ADDR_STATUS, ~F_ESCAPED_BIT, 4'hF);
+    write_strobe(ADDR_STATUS, 32'h0, 4'b0010);
+    write_strobe(ADDR_SPECTRA, F_ESCAPED_BIT, 4'hF);
+    expect_escaped(1'b1, "after writes without a clear");
+    write_strobe(12'h022, F_ESCAPED_BIT, 4'b0110);
+    expect_escaped(1'b0, "after a clear at 0x022");
+    expected = 1'b0;
+    for (int tries = 0; tries < 32 && !expected; tries++) escape_step(starts[tries % 2], 1'b1, expected, kind);
+    if (!expected) fail("f_escaped: no escape in 32 steps before the write of all ones");
+    write_strobe(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
+    expect_escaped(1'b0, "after a write of all ones");
+    expected = 1'b0;
+
+    // no correction with LOOP_EN clear
+    write_register(ADDR_CTRL, 32'h0);
+    write_register(ADDR_F_MANUAL, 32'h07FF_FFFF);
+    play_groups(64, 1'b0);
+    expect_register(ADDR_F_CURRENT, 32'h07FF_FFFF, "F_CURRENT with LOOP_EN clear");
+    expect_escaped(1'b0, "after groups with LOOP_EN clear");
+
+    // either reset clears the bit
+    write_register(ADDR_CTRL, 32'h1);
+    for (int tries = 0; tries < 32 && !expected; tries++) escape_step(starts[tries % 2], 1'b1, expected, kind);
+    if (!expected) fail("f_escaped: no escape in 32 steps before the core reset");
+    assert_core_reset();
+    wait_clk(12);
+    expect_register(ADDR_STATUS, 32'h100, "STATUS in core reset");
+    write_strobe(ADDR_STATUS, F_ESCAPED_BIT, 4'b0010);
+    release_core_reset();
+    wait_clk(12);
+    expected = 1'b0;
+    expect_escaped(1'b0, "after a core reset");
+    for (int tries = 0; tries < 32 && !expected; tries++) escape_step(starts[tries % 2], 1'b1, expected, kind);
+    if (!expected) fail("f_escaped: no escape in 32 steps after the core reset");
+    assert_axil_reset();
+    wait_clk(12);
+    release_axil_reset();
+    wait_clk(12);
+    expect_escaped(1'b0, "after a register reset");
+    read_register(ADDR_CTRL, data);
+    if (data !== 32'h0) fail($sformatf("f_escaped: CTRL reads %h after a register reset", data));
+  endtask
+
   // TEST SELECTION
   task automatic run_test();
     case (test_name)
@@ -3260,6 +3386,7 @@
       "lock_lost": run_lock_lost();
       "lock_lost_cases": run_lock_lost_cases();
       "lock_lost_resets": run_lock_lost_resets();
+      "f_escaped": run_f_escaped();
       "passes": begin
         run_case("passes");
         if (pass_end_reads == 0) fail("passes: no segment follows the end of a pass, so LOCK was not read between passes");
