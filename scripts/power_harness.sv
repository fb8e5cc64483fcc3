// Power harness: runs the bench unchanged on a netlist and records switching activity over one window.
// Plusargs: +activity=FILE +from_ns=N +to_ns=N. Without them the run only reports the workload window.
module siaya_cr_power;
  timeunit 1ns;
  timeprecision 1ps;

  siaya_cr_tb bench ();

  // WORKLOAD WINDOW
  // First to last valid output group, sampled where the bench samples, at the clk falling edge
  realtime first_valid = -1.0;
  realtime last_valid = -1.0;

  always @(negedge bench.clk) begin
    if (bench.m_axis_tvalid === 1'b1) begin
      if (first_valid < 0.0) first_valid = $realtime;
      last_valid = $realtime;
    end
  end

  final begin
    if (first_valid >= 0.0) begin
      $display("WINDOW workload_from_ns %0d", $rtoi(first_valid));
      $display("WINDOW workload_to_ns %0d", $rtoi(last_valid));
    end
  end

  // ACTIVITY
  // siaya_cr_activity, written for the netlist, counts every net's toggles and high time over the window
  siaya_cr_activity activity ();

  string  activity_file;
  longint from_ns;
  longint to_ns;

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("from_ns=%d", from_ns) || !$value$plusargs("to_ns=%d", to_ns) || to_ns <= from_ns) begin
        $display("HARNESS FAIL: +activity needs +from_ns and +to_ns with to_ns after from_ns");
        $finish;
      end
      #(from_ns * 1ns);
      activity.start();
      #((to_ns - from_ns) * 1ns);
      if (activity.write(activity_file) != 0) $display("HARNESS FAIL: cannot write %s", activity_file);
      else $display("HARNESS activity from %0d to %0d ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
