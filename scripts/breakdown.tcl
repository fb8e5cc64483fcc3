# Cell count, area and workload power of a routed layout by cell class and by unit, with each unit's worst
# setup slack at the slow corner. Typical corner power as the idle-power step prices it.
# Environment: BREAKDOWN_DEF, BREAKDOWN_SPEF_TYP, BREAKDOWN_SPEF_SLOW, BREAKDOWN_SAIF, BREAKDOWN_SCOPE,
# BREAKDOWN_OUT (table of every instance, for scripts/breakdown.py).
source [file join [file dirname [info script]] .. flow common.tcl]

proc breakdown_fail {message} {
  puts "BREAKDOWN FAIL: $message"
  exit 1
}

foreach name {BREAKDOWN_DEF BREAKDOWN_SPEF_TYP BREAKDOWN_SPEF_SLOW BREAKDOWN_SAIF BREAKDOWN_SCOPE BREAKDOWN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    breakdown_fail "$name is not set"
  }
}
foreach name {BREAKDOWN_DEF BREAKDOWN_SPEF_TYP BREAKDOWN_SPEF_SLOW BREAKDOWN_SAIF} {
  if {![file readable $::env($name)]} {
    breakdown_fail "cannot read $::env($name)"
  }
}

# DESIGN
read_corner_views {typ slow}
read_physical_views
read_def $::env(BREAKDOWN_DEF)

# Parasitics before the SDC, whose port latencies are measured as it is read
read_spef -corner typ $::env(BREAKDOWN_SPEF_TYP)
read_spef -corner slow $::env(BREAKDOWN_SPEF_SLOW)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ACTIVITY
with_output_to_variable read_text [list read_saif -scope $::env(BREAKDOWN_SCOPE) $::env(BREAKDOWN_SAIF)]
if {![regexp {Annotated (\d+) pin activities} $read_text -> annotated] || $annotated == 0} {
  breakdown_fail "$::env(BREAKDOWN_SAIF) annotated no pin"
}

if {"typ" ni [sta::scenes]} { breakdown_fail "no typical scene among [sta::scenes]" }
set typ_scene typ

# EVERY INSTANCE
# Registers and macros also get their worst setup slack over the data pins, at the slow corner
set handle [open $::env(BREAKDOWN_OUT) w]
puts $handle "instance\tmaster\tarea_um2\tpower_w\tslack_ns"
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} { continue }
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL"} { breakdown_fail "no timing instance for $name" }
  set power [lindex [sta::instance_power $sta_inst $typ_scene] 3]
  set slack ""
  if {[$master isSequential] || [$master getType] eq "BLOCK"} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
      set value [get_property $pin slack_max]
      if {$value ne "INF" && $value ne "" && ($worst eq "" || $value < $worst)} { set worst $value }
    }
    set slack $worst
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  puts $handle [join [list $name [$master getName] [format %.4f $area] [format %.6e $power] $slack] "\t"]
  incr count
}
close $handle
puts "breakdown: $count instances written to $::env(BREAKDOWN_OUT)"
