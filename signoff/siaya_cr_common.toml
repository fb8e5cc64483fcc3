include = "signoff/siaya_cr.limits.toml"
related_clocks = [["clk", "axil_clk"]]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 8 chains after global placement"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses every cr_reset_sync, so the tester drives the flops' resets directly"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "sampled by a two-flop cr_reset_sync with no asynchronous clear in each clock, so it takes effect and ends at a clock edge"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes from one clock to the other"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, and the interface ignores the byte offset in address bits 1:0"

# GATE BENCH
[[extra_bench]]
top = "siaya_cr_gate_tb"
files = ["tb/siaya_cr_gate_tb.sv"]
plusargs = ["+test=reset_open", "+test=idle_traffic", "+test=idle_run", "+test=reload"]
