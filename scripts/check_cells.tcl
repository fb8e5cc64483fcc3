proc give_up {message} {
    puts stderr "check_cells: $message"
    exit 2
}

proc read_text {path} {
    if {![file readable $path]} { give_up "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# First word of every line that is not a comment
proc read_list {path} {
    set cells {}
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend cells [lindex $line 0]
    }
    if {[llength $cells] == 0} { give_up "no cells in $path" }
    return $cells
}

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh scripts/check_cells.tcl NETLIST LOGIC_LIST CLOCK_LIST \[MACRO..\]"
    exit 2
}
lassign $argv netlist logic_path clock_path
set macros [lrange $argv 3 end]

foreach cell [read_list $logic_path] { set allowed($cell) logic }
foreach cell [read_list $clock_path] {
    set allowed($cell) [expr {[info exists allowed($cell)] ? "logic and clock" : "clock"}]
}
foreach macro $macros { set allowed($macro) macro }

# INSTANCES
# A structural netlist puts each instance as 'CELL NAME (' at the start of a line. Modules defined in the
# file are hierarchy, not cells.
set text [read_text $netlist]
set modules [lmap {match name} [regexp -all -inline -line {^\s*module\s+(\\\S+|\w+)} $text] { set name }]
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}

set count 0
set outside {}
foreach {match cell name} [regexp -all -inline -line {^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} $text] {
    if {$cell in $keywords || $cell in $modules} continue
    incr count
    if {[info exists used($cell)]} { incr used($cell) } else { set used($cell) 1 }
    if {![info exists allowed($cell)]} { lappend outside "$cell [string trimleft $name \\]" }
}
if {$count == 0} { give_up "no instances found in $netlist" }

# REPORT
puts [format "check_cells: %s, %d instances of %d cells" $netlist $count [array size used]]
foreach cell [lsort [array names used]] {
    set list [expr {[info exists allowed($cell)] ? $allowed($cell) : "OUTSIDE THE LISTS"}]
    puts [format "  %-34s %8d  %s" $cell $used($cell) $list]
}
if {[llength $outside] > 0} {
    puts "check_cells: FAIL, [llength $outside] instances use a cell outside both lists, such as:"
    foreach entry [lrange $outside 0 19] { puts "  $entry" }
    exit 1
}
puts "check_cells: PASS"
