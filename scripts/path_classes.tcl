# ==============================================================================
# path_classes.tcl
# Worst setup path of each class of path
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
# The port budgets count from the registers' mean arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set failures 0
set period   [get_property [get_clocks clk_core] period]
puts "layout    $::env(DEF), parasitics $::env(SPEF), slow corner, clk_core period [format %g $period] ps"

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

proc instance_of {name} {
  set slash [string last / $name]
  expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}
}

set labeler_start {^u_labeler\.(lookup_|merge_|rewrite_|next_label|g_table\[[0-9]+\]\.stored)}
set labeler_end   {^u_labeler\.(merge_|rewrite_|next_label|unlabeled|g_table\[[0-9]+\]\.(stored|u_cg_table\.))}
set reproject     {^g_lane\[[0-9]+\]\.u_reproject\.}
set record_macro  {^g_record\[([0-9]+)\]\.u_record_bank\.u_regfile$}
set read_gate     {^g_record\[([0-9]+)\]\.u_record_bank\.u_cg_read\.u_icg$}

# ------------------------------------------------------------------------------
# Pin sets
# ------------------------------------------------------------------------------

# Register and macro pins, and the enables of the clock gates
set clock_pins [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]
set enable_pins {}
set gates [dict create]
foreach cell [get_cells *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend enable_pins [get_pins [get_full_name $cell]/ENA]
    dict set gates [get_full_name $cell] 1
  }
}

set master [dict create]
foreach pin [concat $clock_pins $data_pins] {
  set instance [instance_of [get_full_name $pin]]
  if {![dict exists $master $instance]} {
    dict set master $instance [get_property [get_cells -of_objects $pin] ref_name]
  }
}

# Every record macro's read pins, read gate and write inputs
set read_pins    [dict create]
set read_clocks  [dict create]
set gate_pins    [dict create]
set write_inputs {}
foreach pin $data_pins {
  set name [get_full_name $pin]
  if {![regexp $record_macro [instance_of $name] -> index]} continue
  set lib_pin [get_property $pin lib_pin_name]
  if {[regexp {^(raddr_in|ren_in)} $lib_pin]} {
    dict lappend read_pins $index $pin
  } elseif {[regexp {^(waddr_in|wdata_in|wen_in)} $lib_pin]} {
    lappend write_inputs $pin
  }
}
foreach pin $clock_pins {
  if {[regexp $record_macro [instance_of [get_full_name $pin]] -> index] && [get_property $pin lib_pin_name] eq "rclk"} {
    dict lappend read_clocks $index $pin
  }
}
foreach pin $enable_pins {
  if {[regexp $read_gate [instance_of [get_full_name $pin]] -> index]} { dict lappend gate_pins $index $pin }
}

# The write stage is every register that drives a record macro's write inputs.
set write_stage [dict create]
if {[llength $write_inputs]} {
  foreach pin [get_fanin -to $write_inputs -startpoints_only -flat] {
    set instance [instance_of [get_full_name $pin]]
    if {[dict exists $master $instance]} { dict set write_stage $instance 1 }
  }
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# A path takes the first class that it matches, in the order below: ports,
# then the crossings between clocks, then the loops that set the clock.
proc port_group {name} {
  foreach group {s_axis m_axis cfg} {
    if {[string match ${group}_* $name]} { return $group }
  }
  return rst_scan
}

proc path_class {start end start_clock end_clock} {
  set start_port [expr {[instance_of $start] eq ""}]
  set end_port   [expr {[instance_of $end] eq ""}]
  if {$start_port} { return "port_[port_group $start]_in" }
  if {$end_port}   { return "port_[port_group $end]_out" }
  if {$start_clock ne $end_clock} { return cfg_core_crossing }

  set from   [instance_of $start]
  set to     [instance_of $end]
  set to_pin [string range $end [string length $to]+1 end]
  if {[regexp $::labeler_start $from] && [regexp $::labeler_end $to]} { return labeler_loop }
  if {[regexp $::record_macro $to -> index] && [regexp {^(raddr_in|ren_in)} $to_pin]} { return record_${index}_read_addr }
  if {[regexp $::read_gate $to -> index] && $to_pin eq "ENA"} { return record_${index}_read_gate }
  if {[regexp $::record_macro $from -> index] && [dict exists $::write_stage $to]} { return record_${index}_merge_write }
  if {[regexp $::reproject $to]} { return reproject }
  if {$to_pin eq "ENA" && [dict exists $::gates $to]} { return clock_gate_enable }
  foreach instance [list $from $to] {
    if {[dict exists $::master $instance] && [string match fakeram_256x128* [dict get $::master $instance]]} {
      return grid_bank
    }
  }
  return other_reg_to_reg
}

set classes {labeler_loop}
set records [lsort -integer -unique [concat [dict keys $read_pins] [dict keys $read_clocks] [dict keys $gate_pins]]]
foreach index $records {
  lappend classes record_${index}_read_addr record_${index}_read_gate record_${index}_merge_write
}
lappend classes reproject clock_gate_enable grid_bank
foreach group {s_axis m_axis cfg} { lappend classes port_${group}_in port_${group}_out }
lappend classes port_rst_scan_in port_rst_scan_out cfg_core_crossing other_reg_to_reg

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# path_class_of END: the class of a path, from its ends and clocks
proc path_class_of {end} {
  path_class [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]
}

# path_facts END: slack, class, start, end, depth, buffers, the threshold
# voltage mix of the cells from launch to capture and the report's points.
# Facts are taken before the next query, which frees the path.
proc path_facts {end} {
  set start [get_full_name [get_property $end startpoint]]
  set stop  [get_full_name [get_property $end endpoint]]
  sta::set_report_path_format full
  sta::redirect_string_begin
  sta::report_path_end $end
  set report [sta::redirect_string_end]

  set points {}
  foreach line [split $report "\n"] {
    if {[regexp {data arrival time$} $line]} break
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)$} $line -> delay time pin cell]} {
      lappend points [list $pin $cell $delay $time]
    }
  }
  if {[llength $points] < 2} { error "no data path in the report of $start -> $stop" }

  # cells in path order, each once
  set cells {}
  foreach point $points {
    set instance [instance_of [lindex $point 0]]
    if {$instance ne "" && [lindex $cells end 0] ne $instance} { lappend cells [list $instance [lindex $point 1]] }
  }
  set depth   0
  set buffers 0
  set vt      [dict create L 0 R 0 SL 0]
  set last    [expr {[llength $cells] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set cell [lindex $cells $index 1]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} { dict incr vt $flavour }
    if {($index == 0 && [instance_of $start] ne "") || ($index == $last && [instance_of $stop] ne "")} continue
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} { incr buffers } else { incr depth }
  }
  list [get_property $end slack] [path_class_of $end] $start $stop $depth $buffers $vt $points
}

# worst_of CLASS ARGS: the facts of the worst path of CLASS among those that
# the query finds, or nothing
proc worst_of {class args} {
  foreach end [find_timing_paths -path_delay max -sort_by_slack {*}$args] {
    if {[path_class_of $end] eq $class} { return [path_facts $end] }
  }
  return {}
}

proc keep_worst {class facts} {
  if {![llength $facts]} return
  if {![dict exists $::worst $class] || [lindex $facts 0] < [lindex [dict get $::worst $class] 0]} {
    dict set ::worst $class $facts
  }
}

# pins_except PINS SKIP: PINS whose instance is not a key of SKIP
proc pins_except {pins skip} {
  lmap pin $pins { expr {[dict exists $skip [instance_of [get_full_name $pin]]] ? [continue] : $pin} }
}

proc pins_matching {pins pattern} {
  lmap pin $pins { expr {[regexp $pattern [instance_of [get_full_name $pin]]] ? $pin : [continue]} }
}

set worst        [dict create]
set port_sets    [dict create]
set per_endpoint {-group_path_count 2000 -endpoint_path_count 1}

# labeler loop
keep_worst labeler_loop [worst_of labeler_loop {*}$per_endpoint \
  -from [pins_matching $clock_pins $labeler_start] \
  -to [concat [pins_matching $data_pins $labeler_end] [pins_matching $enable_pins $labeler_end]]]

# record macros: read address, read gate, read data to the write stage
set write_pins [lmap pin $data_pins { expr {[dict exists $write_stage [instance_of [get_full_name $pin]]] ? $pin : [continue]} }]
foreach index $records {
  foreach pins {read_pins gate_pins} class [list record_${index}_read_addr record_${index}_read_gate] {
    if {[dict exists [set $pins] $index]} {
      keep_worst $class [worst_of $class {*}$per_endpoint -to [dict get [set $pins] $index]]
    }
  }
  if {[dict exists $read_clocks $index] && [llength $write_pins]} {
    keep_worst record_${index}_merge_write [worst_of record_${index}_merge_write {*}$per_endpoint \
      -from [dict get $read_clocks $index] -to $write_pins]
  }
}

# reprojection, every path into its stages
keep_worst reproject [worst_of reproject {*}$per_endpoint \
  -to [concat [pins_matching $data_pins $reproject] [pins_matching $enable_pins $reproject]]]

# Clock gate enables. The table gates of the labeler also end paths of its
# loop, so those paths are left out by their start.
set skip_labeler [dict create]
foreach pin $clock_pins {
  set instance [instance_of [get_full_name $pin]]
  if {[regexp $labeler_start $instance]} { dict set skip_labeler $instance 1 }
}
set table_enables [pins_matching $enable_pins $labeler_end]
set plain_enables {}
foreach pin $enable_pins {
  set instance [instance_of [get_full_name $pin]]
  if {![regexp $labeler_end $instance] && ![regexp $reproject $instance] && ![regexp $read_gate $instance]} {
    lappend plain_enables $pin
  }
}
keep_worst clock_gate_enable [worst_of clock_gate_enable {*}$per_endpoint -to $plain_enables]
keep_worst clock_gate_enable [worst_of clock_gate_enable {*}$per_endpoint \
  -from [pins_except $clock_pins $skip_labeler] -to $table_enables]

# grid banks, into the macros and out of their read data
set grid_clock_pins {}
set grid_data_pins  {}
set skip_grid [dict create]
dict for {instance cell} $master {
  if {[string match fakeram_256x128* $cell]} { dict set skip_grid $instance 1 }
}
foreach pin $clock_pins { if {[dict exists $skip_grid [instance_of [get_full_name $pin]]]} { lappend grid_clock_pins $pin } }
foreach pin $data_pins  { if {[dict exists $skip_grid [instance_of [get_full_name $pin]]]} { lappend grid_data_pins $pin } }
keep_worst grid_bank [worst_of grid_bank {*}$per_endpoint -to $grid_data_pins]
keep_worst grid_bank [worst_of grid_bank {*}$per_endpoint -from $grid_clock_pins]

# ports, by group
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} continue
  dict lappend port_sets [port_group [get_full_name $port]],[get_property $port direction] $port
}
foreach group [list s_axis m_axis cfg rst_scan] {
  if {[dict exists $port_sets $group,input]} {
    keep_worst port_${group}_in [worst_of port_${group}_in {*}$per_endpoint -from [dict get $port_sets $group,input]]
  }
  if {[dict exists $port_sets $group,output]} {
    keep_worst port_${group}_out [worst_of port_${group}_out {*}$per_endpoint -to [dict get $port_sets $group,output]]
  }
}

# crossings between the clocks
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
  keep_worst cfg_core_crossing [worst_of cfg_core_crossing {*}$per_endpoint \
    -from [all_registers -clock $from -clock_pins] -to [get_clocks $to]]
}

# All other paths between registers. Each group of endpoints is asked for
# without the starts whose paths to it belong to a class above, so that
# those paths hide none of the others.
set skip_record [dict create]
dict for {index pins} $read_clocks {
  foreach pin $pins { dict set skip_record [instance_of [get_full_name $pin]] 1 }
}
set labeler_ends {}
set plain_ends   {}
foreach pin $data_pins {
  set instance [instance_of [get_full_name $pin]]
  if {[dict exists $skip_grid $instance] || [regexp $reproject $instance] || [regexp $record_macro $instance]
      && [regexp {^(raddr_in|ren_in)} [get_property $pin lib_pin_name]]} continue
  if {[regexp $labeler_end $instance]} {
    lappend labeler_ends $pin
  } elseif {![dict exists $write_stage $instance]} {
    lappend plain_ends $pin
  }
}
set free_starts [pins_except $clock_pins $skip_grid]
keep_worst other_reg_to_reg [worst_of other_reg_to_reg {*}$per_endpoint -from $free_starts -to $plain_ends]
keep_worst other_reg_to_reg [worst_of other_reg_to_reg {*}$per_endpoint \
  -from [pins_except $free_starts $skip_labeler] -to $labeler_ends]
keep_worst other_reg_to_reg [worst_of other_reg_to_reg {*}$per_endpoint \
  -from [pins_except $free_starts $skip_record] -to $write_pins]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "\n# class                       slack_ps depth buffers vt_L vt_R vt_SL  start -> end"
foreach class $classes {
  if {![dict exists $worst $class]} {
    puts "FAIL  [format %-26s $class]       -  no setup path in the class"
    incr failures
    continue
  }
  lassign [dict get $worst $class] slack - start stop depth buffers vt
  puts [format "class %-26s %8.1f %5d %7d %4d %4d %5d  %s -> %s" $class $slack $depth $buffers \
    [dict get $vt L] [dict get $vt R] [dict get $vt SL] $start $stop]
}

# The clock lead of a record macro only moves slack between its read
# address and its read-merge-write, so their sum is the budget of the pair.
puts ""
foreach index $records {
  set halves [list record_${index}_read_addr record_${index}_merge_write]
  if {![dict exists $worst [lindex $halves 0]] || ![dict exists $worst [lindex $halves 1]]} {
    puts "FAIL  [format %-26s record_${index}_sum]       -  a half of the two-cycle path has no path"
    incr failures
    continue
  }
  set address [lindex [dict get $worst [lindex $halves 0]] 0]
  set merge   [lindex [dict get $worst [lindex $halves 1]] 0]
  puts [format "sum   %-26s %8.1f  read address %.1f + read-merge-write %.1f ps" record_${index} \
    [expr {$address + $merge}] $address $merge]
}

# excerpts: launch, the two slowest cells, capture
puts ""
foreach class $classes {
  if {![dict exists $worst $class]} continue
  lassign [dict get $worst $class] slack - start stop depth buffers vt points
  set inner [lsort -real -decreasing -index 2 [lrange $points 1 end-1]]
  puts "path  $class  slack $slack ps"
  foreach point [concat [lrange $points 0 0] [lrange $inner 0 1] [lrange $points end end]] {
    lassign $point pin cell delay time
    puts [format "        %8.1f %8.1f  %s (%s)" $delay $time $pin $cell]
  }
}

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

# The worst path of the design must be the worst of some class, so that no
# path falls outside every class.
set overall {}
foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set facts [path_facts $end]
  if {![llength $overall] || [lindex $facts 0] < [lindex $overall 0]} { set overall $facts }
}
set class_worst {}
dict for {class facts} $worst {
  if {![llength $class_worst] || [lindex $facts 0] < [lindex $class_worst 0]} { set class_worst $facts }
}
puts ""
if {![llength $overall] || ![llength $class_worst]} {
  puts "FAIL  [format %-26s paths_covered]       -  no setup path in the design"
  incr failures
} else {
  lassign $overall slack class start stop
  set verdict [expr {abs($slack - [lindex $class_worst 0]) < 0.05 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "worst %-26s %8.1f  %s -> %s" $class $slack $start $stop]
  puts [format "%s  %-26s %8.1f  ps overall against %.1f ps, the worst of %d classes" $verdict paths_covered \
    $slack [lindex $class_worst 0] [dict size $worst]]
}
exit [expr {$failures ? 1 : 0}]
