# Written by scripts/eco_frozen.py from build/eco/pnr/reports/eco_changes.rpt
[frozen]
except = [
  # removed: the old read multiplexer of s_axil_rdata[8] and [9], and the hold buffers on its inputs
  "hold9697",
  "hold9704",
  "hold7616",
  "hold9659",
  "u_regs._1227_",
  "hold7571",
  "u_regs._1226_",
  "u_regs._1236_",
  "u_regs._1225_",
  "u_regs._1234_",
  "u_regs._1235_",
  "u_regs._1224_",
  "u_regs._1232_",
  "u_regs._1223_",
  "u_regs._1231_",
  "u_regs._1222_",
  "u_regs._1228_",
  "u_regs._1229_",
  "u_regs._1230_",
  "u_regs._1219_",
  "u_regs._1221_",
  # new clock sinks: the three flops of the change and the lockup latch of the chain that one joins
  "u_core_if.lock_loss_toggle$_DFFE_PN0P_",
  "u_regs.lock_loss_seen$_DFF_PN0_",
  "u_regs.lock_lost$_DFFE_PN0P_",
  "u_regs.lock_lost$_DFFE_PN0P___lockup",
]
