# ==============================================================================
# hold_families.tcl
# Clock skew and data delay of hold buffer families
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set failures 0
foreach name {LEFS LIBS DEF SPEF SDC PAIRS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  [format %-20s hold_families]       -  $name is not set"
    exit 1
  }
}
foreach path [concat $::env(DEF) $::env(SPEF) $::env(PAIRS)] {
  if {![file readable $path]} {
    puts "FAIL  [format %-20s hold_families]       -  $path cannot be read"
    exit 1
  }
}
set family_count [expr {[info exists ::env(FAMILIES)] ? $::env(FAMILIES) : 10}]

set pairs [open $::env(PAIRS)]
set members {}
set unparsed 0
while {[gets $pairs line] >= 0} {
  set fields [split $line \t]
  lassign $fields rank buffer kind start end launch_unit launch_register capture_unit capture_register
  if {$rank eq "-"} continue
  if {[llength $fields] != 9 || ![string is integer -strict $rank] || $kind ni {pin port cell}} {
    incr unparsed
    continue
  }
  if {$rank > $family_count} continue
  dict set names $rank "$launch_unit.$launch_register -> $capture_unit.$capture_register"
  dict lappend members $rank [list $buffer $kind $start $end]
}
close $pairs
if {$unparsed} {
  puts "FAIL  [format %-20s hold_pairs_file]       -  $unparsed lines of $::env(PAIRS) not parsed"
  exit 1
}
if {[dict size $members] == 0} {
  puts "FAIL  [format %-20s hold_families]       -  no family in $::env(PAIRS)"
  exit 1
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

puts "layout    $::env(DEF), parasitics $::env(SPEF)"
puts "pairs     $::env(PAIRS), the $family_count largest families"

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# time_path KIND START BUFFER END: the figures of the shortest path from the
# launch point through the buffer to the capture pin, or the reason there is
# none. The timer's own report is read, because asking a found path for its
# points crashes this timer on some paths.
proc time_path {kind start buffer end} {
  set from [switch $kind port {get_ports -quiet $start} cell {get_cells -quiet $start} default {get_pins -quiet $start}]
  set through [get_pins -quiet $buffer/A]
  set to [get_pins -quiet $end]
  foreach {object name} [list $from $start $through $buffer/A $to $end] {
    if {![llength $object]} { return [list error "$name is not in the layout"] }
  }
  sta::redirect_string_begin
  set status [catch {report_checks -path_delay min -from $from -through $through -to $to \
                       -format full_clock_expanded -fields {input_pin} -digits 3} message]
  set report [sta::redirect_string_end]
  if {$status} { return [list error "report from $start through $buffer to $end failed: $message"] }
  if {[string match "*No paths found*" $report]} { return [list error "no hold path from $start through $buffer to $end"] }

  # Pins of the launch side up to the data arrival, then of the capture side
  set side launch
  set pins {launch {} capture {}}
  set values {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
      dict lappend pins $side [list $pin $time $delay $cell]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time)} \
                 $line -> delay time label]} {
      dict set values $label $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(data arrival time|data required time)} $line -> time label]} {
      if {![dict exists $values $label]} { dict set values $label $time }
      set side capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> time]} {
      dict set values slack $time
    }
  }
  foreach label {{data arrival time} {data required time} {library hold time} slack} {
    if {![dict exists $values $label]} {
      return [list error "no $label in the report from $start through $buffer to $end"]
    }
  }
  set launch_pins [dict get $pins launch]
  set capture_pins [dict get $pins capture]
  if {![llength $capture_pins]} { return [list error "no capture clock in the report to $end"] }
  set index [lsearch -exact -index 0 $launch_pins $start]
  if {$kind eq "cell"} { set index [lsearch -glob -index 0 $launch_pins $start/*] }
  if {$index < 0} { return [list error "the report's path does not start at $start"] }
  if {[lindex $launch_pins end 0] ne $end} { return [list error "the report's path does not end at $end"] }

  set launch [lindex $launch_pins $index 1]
  set data_start $launch
  if {$kind ne "port"} { set data_start [lindex $launch_pins [expr {$index + 1}] 1] }

  # Cell delays of the hold buffers only, the wires between them stay data
  set buffers 0.0
  foreach point [lrange $launch_pins $index end] {
    if {[regexp {^hold\d+/Y$} [lindex $point 0]]} { set buffers [expr {$buffers + [lindex $point 2]}] }
  }
  set arrival [dict get $values {data arrival time}]
  set required [dict get $values {data required time}]
  set capture [lindex $capture_pins end 1]
  set slack [dict get $values slack]
  dict create start $start end $end launch $launch capture $capture skew [expr {$capture - $launch}] \
    clock_to_q [expr {$data_start - $launch}] data [expr {$arrival - $data_start - $buffers}] buffers $buffers \
    hold [expr {$required - $capture}] library [dict get $values {library hold time}] slack $slack \
    bare [expr {$slack - $buffers}]
}

proc mean {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  expr {$total / [llength $values]}
}

# ------------------------------------------------------------------------------
# Families
# ------------------------------------------------------------------------------

set columns {launch capture skew clock_to_q data buffers hold library slack bare}
puts ""
puts [format "  %-4s %7s %5s %8s %8s %6s %6s %6s %7s %6s %7s %6s %6s %6s  %s" rank buffers paths launch capture skew \
  clk-q data buffers hold library slack bare worst family]
puts "  [string repeat - 123]"
set timed 0
set faults {}
foreach rank [lsort -integer [dict keys $members]] {
  set seen {}
  set figures {}
  foreach member [dict get $members $rank] {
    lassign $member buffer kind start end
    set result [time_path $kind $start $buffer $end]
    if {[lindex $result 0] eq "error"} {
      lappend faults "family $rank, $buffer: [lindex $result 1]"
      continue
    }
    incr timed
    set key "[dict get $result start] [dict get $result end]"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    foreach column $columns { dict lappend figures $column [dict get $result $column] }
  }
  if {![dict size $figures]} {
    puts [format "  %4d %7d %5d  no path timed  %s" $rank [llength [dict get $members $rank]] 0 [dict get $names $rank]]
    continue
  }
  set means {}
  foreach column $columns { lappend means [mean [dict get $figures $column]] }
  set worst [lindex [lsort -real [dict get $figures bare]] 0]
  puts [format "  %4d %7d %5d %8.1f %8.1f %6.1f %6.1f %6.1f %7.1f %6.1f %7.1f %6.1f %6.1f %6.1f  %s" $rank \
    [llength [dict get $members $rank]] [dict size $seen] {*}$means $worst [dict get $names $rank]]
}
puts ""
puts "  Figures in ps at the corner of the Liberty given, the mean over the distinct paths of a family, each"
puts "  path the shortest from its launch point through one buffer to its capture pin. Launch is the early"
puts "  clock at the launch register, or the arrival at an input port. Capture is the late clock at the"
puts "  capture register, and hold is the required time less that, the library hold time and uncertainty"
puts "  less the common path given back. Library is the hold time alone. Data runs from Q to D without the"
puts "  hold buffers' cell delays, and bare is the slack without them, worst being its lowest in the family."
puts ""

if {[llength $faults]} {
  puts "FAIL  [format %-20s hold_families] [format %7d [llength $faults]]  buffers not timed: [join [lrange $faults 0 2] {; }]"
  incr failures
} else {
  puts "PASS  [format %-20s hold_families] [format %7d $timed]  buffers timed in [dict size $members] families"
}
exit [expr {$failures ? 1 : 0}]
