# ==============================================================================
# clock_report.tcl
# Clock insertion delay and skew per clock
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

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

set corner      $::env(CORNER)
set max_skew_pct [expr {[info exists ::env(MAX_SKEW_PCT)] ? $::env(MAX_SKEW_PCT) : 10.0}]
set max_gate_um [expr {[info exists ::env(MAX_GATE_UM)] ? $::env(MAX_GATE_UM) : 10.0}]
set block       [ord::get_db_block]
set failures    0
puts "layout    $::env(DEF), $corner corner, parasitics $parasitics"

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

# Buffers, inverters and clock gates below a net, and the deepest count of
# buffers and inverters on the way to a sink.
proc walk_tree {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      incr ::tree_buffers
      set next_depth [expr {$depth + 1}]
    } elseif {[string match ICG* $name]} {
      incr ::tree_gates
      set next_depth $depth
    } else {
      set ::tree_depth [expr {max($::tree_depth, $depth)}]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        walk_tree [$output getNet] $next_depth
      }
    }
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted { set total [expr {$total + $value}] }
  list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]
}

# register_clock_pins PINS REGISTERS: the clock pins, among the dict
# REGISTERS, of the cells of PINS
proc register_clock_pins {pins registers} {
  set found {}
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cell]} continue
    foreach clock_pin [get_pins -of_objects $cell] {
      if {[dict exists $registers [get_full_name $clock_pin]]} { lappend found $clock_pin }
    }
  }
  lsort -unique $found
}

# worst_path DELAY ARGS: slack, start and end of the worst path that
# find_timing_paths selects, or nothing. Values are taken at once, because a
# later query frees the paths.
proc worst_path {delay args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# macro_side LINE PIN SETUP HOLD MISSING DETAIL: the worst slacks of one side
# of a macro clock pin, or a failure where the side has no path
proc macro_side {line pin setup hold missing detail} {
  foreach {check worst} [list setup $setup hold $hold] {
    if {![llength $worst]} {
      puts "FAIL  [format %-20s $line]       -  $pin: no $check path $missing"
      incr ::failures
      return
    }
  }
  puts [format "INFO  %-20s %7.1f  ps setup, hold %7.1f ps  %-40s %s" $line [lindex $setup 0] [lindex $hold 0] $pin $detail]
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[llength [get_property $pin clocks]]} { lappend macro_pins $pin }
  }
}

# ------------------------------------------------------------------------------
# Per clock
# ------------------------------------------------------------------------------

foreach clock [all_clocks] {
  set name   [get_name $clock]
  set period [get_property $clock period]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    puts "FAIL  [format %-20s clock_tree_$name]       -  clock has [llength $sources] source pins"
    incr failures
    continue
  }

  set ::tree_buffers 0
  set ::tree_gates   0
  set ::tree_depth   0
  set port_net [[$block findBTerm [get_full_name $sources]] getNet]
  walk_tree $port_net 0

  set registers {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[lsearch -exact $macro_pins $pin] < 0} { lappend registers $pin }
  }
  set macros {}
  foreach pin $macro_pins {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} { lappend macros $pin }
  }
  puts "clock     $name, period [format %g $period] ps, [llength $registers] register and [llength $macros] macro clock pins,\
        $::tree_buffers buffers and inverters, $::tree_gates clock gates, up to $::tree_depth levels"

  if {[llength $registers] == 0} {
    puts "FAIL  [format %-20s clock_tree_$name]       -  no register on the clock"
    incr failures
    continue
  }
  if {$::tree_buffers == 0} {
    puts "FAIL  [format %-20s clock_tree_$name]       -  no buffer or inverter between the port and the sinks: the tree is not built"
    incr failures
    continue
  }

  # insertion delay and skew at the registers, late arrivals
  set arrivals [lmap pin $registers { get_property $pin arrival_max_rise }]
  set slews    [lmap pin $registers { get_property $pin slew_max }]
  lassign [summary $arrivals] least mean most
  set skew  [expr {$most - $least}]
  set limit [expr {$period * $max_skew_pct / 100.0}]
  set early [lindex [summary [lmap pin $registers { get_property $pin arrival_min_rise }]] 0]
  puts [format "  insertion  registers  min %7.1f  mean %7.1f  max %7.1f ps  (early min %.1f ps)" $least $mean $most $early]
  puts [format "  slew       registers  max %7.1f ps" [lindex [summary $slews] 2]]
  puts "  earliest   [get_full_name [lindex $registers [lsearch -exact -real $arrivals $least]]]"
  puts "  latest     [get_full_name [lindex $registers [lsearch -exact -real $arrivals $most]]]"

  # macro clock pins against the registers' mean
  foreach pin $macros {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "  macro      %-44s %7.1f ps, %+7.1f from the register mean" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
  }

  # each macro against the registers that drive its inputs and take its data
  foreach inst [lsort -unique [lmap pin $macros { get_full_name [get_cells -of_objects $pin] }]] {
    set inputs  [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    set inputs  [lmap pin $inputs { expr {[llength [get_property $pin clocks]] ? [continue] : $pin} }]
    set senders   [get_fanin -to $inputs -startpoints_only -flat]
    set receivers [get_fanout -from $outputs -endpoints_only -flat]
    foreach group {sender receiver} {
      set ${group}_clocks {}
      foreach pin [set ${group}s] {
        if {[catch {get_cells -of_objects $pin} cell]} continue
        foreach clock_pin [get_pins -of_objects $cell] {
          if {[lsearch -exact $registers $clock_pin] >= 0} { lappend ${group}_clocks $clock_pin }
        }
      }
      set ${group}_clocks [lsort -unique [set ${group}_clocks]]
    }
    foreach group {sender receiver} {
      set pins [set ${group}_clocks]
      if {![llength $pins]} {
        puts "FAIL  [format %-20s macro_$group]       -  $inst: no $group register found on $name"
        incr failures
        continue
      }
      lassign [summary [lmap pin $pins { get_property $pin arrival_max_rise }]] low average high
      puts [format "  %-9s  %-44s %4d registers  min %7.1f  mean %7.1f  max %7.1f ps" \
        ${group}s $inst [llength $pins] $low $average $high]
    }
  }

  # each macro clock pin's gate beside the pin
  set gated {}
  foreach pin $macros {
    set iterm [sta::sta_to_db_pin $pin]
    set gate  ""
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} { set gate [$load getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      puts "FAIL  [format %-20s macro_clock_gate]       -  [get_full_name $pin] is not driven by a clock gate"
      incr failures
      continue
    }
    lappend gated $pin
    set master [[$gate getMaster] getName]
    if {![info exists ::env(MACRO_GATE)]} {
      puts "FAIL  [format %-20s macro_gate_master]       -  no MACRO_GATE given for [$gate getName] ($master)"
      incr failures
    } else {
      set verdict [expr {$master eq $::env(MACRO_GATE) ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} { incr failures }
      puts [format "%s  %-20s %7s  %s to %s is %s, must be %s" $verdict macro_gate_master - \
        [$gate getName] [get_full_name $pin] $master $::env(MACRO_GATE)]
    }
    lassign [centre [$iterm getBBox]] pin_x pin_y
    lassign [centre [$gate getBBox]] gate_x gate_y
    set distance [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double([$block getDbUnitsPerMicron])}]
    set verdict [expr {$distance <= $max_gate_um ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s  %-20s %7.1f  um from %s to its gate %s, at most %g um" $verdict macro_clock_gate \
      $distance [get_full_name $pin] [$gate getName] $max_gate_um]
  }

  # Each macro clock pin against the registers that drive the inputs that it
  # clocks and those that take its read data, and the worst paths of both
  # sides. An input belongs to the clock pin of its setup and hold checks.
  set register_set [dict create]
  foreach pin $registers { dict set register_set [get_full_name $pin] 1 }
  set sides {}
  foreach pin $macros {
    set cell  [get_cells -of_objects $pin]
    set ports [dict create input {} output {}]
    foreach other [get_pins -of_objects $cell] {
      if {[llength [get_timing_edges -from $pin -to $other]]} {
        dict lappend ports [get_property $other direction] $other
      }
    }
    set inputs  [dict get $ports input]
    set outputs [dict get $ports output]
    # The timer fails hard on an empty fanin or fanout query.
    set senders   [expr {[llength $inputs] ? [get_fanin -to $inputs -startpoints_only -flat] : {}}]
    set receivers [expr {[llength $outputs] ? [get_fanout -from $outputs -endpoints_only -flat] : {}}]
    dict set sides [get_full_name $pin] [dict create pin $pin cell [get_full_name $cell] inputs $inputs outputs $outputs \
      senders [register_clock_pins $senders $register_set] receivers [register_clock_pins $receivers $register_set]]
  }

  # A macro with a write clock of its own closes a read-merge-write loop: from
  # its read data to the registers that drive the write inputs.
  set loop_macros {}
  set loop_cells  {}
  dict for {pin_name side} $sides {
    if {[llength [dict get $side outputs]]} continue
    dict for {other_name other} $sides {
      if {[dict get $other cell] eq [dict get $side cell] && [llength [dict get $other outputs]]} {
        lappend loop_macros [dict get $side cell]
        foreach sender [dict get $side senders] { lappend loop_cells [get_cells -of_objects $sender] }
      }
    }
  }
  set loop_cells [lsort -unique $loop_cells]

  dict for {pin_name side} $sides {
    set pin     [dict get $side pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![llength [dict get $side inputs]]} {
      puts "FAIL  [format %-20s macro_inputs]       -  $pin_name: the timer relates no input to it"
      incr failures
    }
    foreach group {sender receiver} key {inputs outputs} line {macro_inputs macro_outputs} \
            through {-to -through} missing {"ends at its inputs" "starts at its read data"} {
      set ports [dict get $side $key]
      if {![llength $ports]} continue
      set clock_pins [dict get $side ${group}s]
      if {![llength $clock_pins]} {
        puts "FAIL  [format %-20s $line]       -  $pin_name: no $group register found"
        incr failures
        continue
      }
      set mean [lindex [summary [lmap clock_pin $clock_pins { get_property $clock_pin arrival_max_rise }]] 1]
      macro_side $line $pin_name [worst_path max $through $ports] [worst_path min $through $ports] $missing \
        [format "clock %+6.1f ps from the mean of %4d ${group}s" [expr {$arrival - $mean}] [llength $clock_pins]]
    }

    # the enable of its clock gate
    if {[lsearch -exact $gated $pin] >= 0} {
      set gate   [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set enable [lmap other [get_pins -of_objects $gate] {
        expr {[get_property $other lib_pin_name] eq "ENA" ? $other : [continue]}
      }]
      if {[llength $enable] != 1} {
        puts "FAIL  [format %-20s macro_gate_enable]       -  $pin_name: its gate [get_full_name $gate] has no ENA pin"
        incr failures
      } else {
        macro_side macro_gate_enable $pin_name [worst_path max -to $enable] [worst_path min -to $enable] \
          "ends at the enable of its gate" "at the enable of [get_full_name $gate]"
      }
    }

    # read data through the merge to the write stage
    if {[llength [dict get $side outputs]] && [lsearch -exact $loop_macros [dict get $side cell]] >= 0} {
      if {![llength $loop_cells]} {
        puts "FAIL  [format %-20s read_merge_write]       -  $pin_name: no register drives the write inputs"
        incr failures
        continue
      }
      set outputs [dict get $side outputs]
      set setup   [worst_path max -through $outputs -to $loop_cells]
      set detail  "from the read data to [llength $loop_cells] write-stage registers"
      if {[llength $setup]} { append detail ", worst to [lindex $setup 2]" }
      macro_side read_merge_write $pin_name $setup [worst_path min -through $outputs -to $loop_cells] \
        "runs from its read data to the write stage" $detail
    }
  }

  set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s  %-20s %7.1f  ps of skew at the registers, %s corner, at most %.1f ps (%g%% of the period)" \
    $verdict clock_skew_$name $skew $corner $limit $max_skew_pct]
}

# ------------------------------------------------------------------------------
# Skew and clock penalty on the worst setup paths
# ------------------------------------------------------------------------------

# clock_terms END LAUNCH CAPTURE: the clock points of both sides of a path
# and the pessimism given back, read from the timer's own report of it
proc clock_terms {end launch capture} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 4
  sta::redirect_string_begin
  sta::report_path_end $end
  set report [sta::redirect_string_end]

  set pins  [dict create launch [get_full_name $launch] capture [get_full_name $capture]]
  set terms [dict create report $report launch_points {} capture_points {}]
  set side  launch
  foreach line [split $report "\n"] {
    if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)$} $line -> time]} {
      dict set terms edge_$side $time
    } elseif {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)$} $line -> time pin cell]} {
      if {![dict exists $terms edge_$side] || [dict exists $terms $side]} continue
      set arrival [expr {$time - [dict get $terms edge_$side]}]
      dict lappend terms ${side}_points [list $pin $cell $arrival]
      if {$pin eq [dict get $pins $side]} { dict set terms $side $arrival }
    } elseif {[regexp {data arrival time$} $line]} {
      set side capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism$} $line -> crpr]} {
      dict set terms crpr $crpr
    }
  }
  foreach {key missing} [list launch "no line for [dict get $pins launch]" capture "no line for [dict get $pins capture]" \
                           crpr "no clock reconvergence pessimism line"] {
    if {![dict exists $terms $key]} { error $missing }
  }
  dict set terms penalty [expr {[dict get $terms launch] - [dict get $terms capture] - [dict get $terms crpr]}]
  return $terms
}

# branch_cells POINTS: buffers and inverters, and clock gates, among points
proc branch_cells {points} {
  set buffers 0
  set gates   0
  foreach point $points {
    set cell [lindex $point 1]
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      incr buffers
    } elseif {[string match ICG* $cell]} {
      incr gates
    }
  }
  list $buffers $gates
}

# The 100 worst setup paths of every group, and on each path between two
# flip-flops the capture flop's clock arrival less the launch flop's, both
# late. A negative skew takes from the path's setup slack. Paths into a
# clock gate's enable are left out, since the gate sits above its flops in
# the tree by design.
#
# The clock penalty of the same paths is what the timer charges them for the
# clock: the launch arrival (late) less the capture arrival (early) less the
# pessimism of the common path that it gives back. A path whose report can't
# be read fails the check, so that it never counts as no penalty.
if {$corner eq "slow"} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $end slack] $end]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 99]
  set flop_paths {}
  set penalties  {}
  set unread     {}
  foreach entry $ends {
    lassign $entry slack end
    set clock_pins {}
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      if {[get_property $point is_port]} break
      if {[catch {get_cells -of_objects $point} cell] || ![llength $cell]} break
      if {[string match ICG* [get_property $cell ref_name]]} break
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {![llength $clock_pin]} break
      lappend clock_pins $clock_pin
    }
    if {[llength $clock_pins] != 2} continue
    set names [lmap pin $clock_pins { get_full_name [get_cells -of_objects $pin] }]
    lappend flop_paths [list $slack {*}$clock_pins {*}$names]
    if {[catch {clock_terms $end {*}$clock_pins} terms]} {
      lappend unread "$terms, [join $names { -> }]"
    } else {
      lappend penalties [list [dict get $terms penalty] $slack $terms {*}$names]
    }
  }

  # Pin arrivals are asked for only once every report is read, because the
  # query frees the paths that find_timing_paths returned.
  set skews {}
  foreach entry $flop_paths {
    lassign $entry slack launch capture launch_name capture_name
    set launch_at  [get_property $launch arrival_max_rise]
    set capture_at [get_property $capture arrival_max_rise]
    lappend skews [list [expr {$capture_at - $launch_at}] $slack $launch_at $capture_at $launch_name $capture_name]
  }
  if {![llength $ends] || ![llength $skews]} {
    puts "FAIL  [format %-20s path_skew]       -  no register-to-register path among the worst setup paths"
    incr failures
  } else {
    set most_negative [lindex [lsort -real -index 0 $skews] 0]
    set largest [lindex [lsort -real -decreasing -command {apply {{a b} {
      expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0]) ? 1 : 0}}}} $skews] 0]
    puts [format "  paths      %d worst setup paths, slack %.1f to %.1f ps, %d between flip-flops" [llength $ends] \
      [lindex $ends 0 0] [lindex $ends end 0] [llength $skews]]
    foreach {label entry} [list "largest skew" $largest "most negative" $most_negative] {
      lassign $entry skew slack launch_at capture_at launch capture
      puts [format "  paths      %-13s %+7.1f ps (launch %.1f, capture %.1f ps, slack %.1f ps): %s -> %s" \
        $label $skew $launch_at $capture_at $slack $launch $capture]
    }
  }

  # clock penalty, largest and mean
  if {[llength $unread]} {
    puts "FAIL  [format %-20s clock_penalty]       -  timer's report unread on [llength $unread] paths: [lindex $unread 0]"
    incr failures
  } elseif {![llength $penalties]} {
    puts "FAIL  [format %-20s clock_penalty]       -  no path between flip-flops among the worst setup paths"
    incr failures
  } else {
    set total  0.0
    set credit 0.0
    foreach entry $penalties {
      set total  [expr {$total + [lindex $entry 0]}]
      set credit [expr {$credit + [dict get [lindex $entry 2] crpr]}]
    }
    set count [llength $penalties]
    lassign [lindex [lsort -real -decreasing -index 0 $penalties] 0] penalty slack terms launch capture
    puts [format "INFO  %-20s %7.1f  ps to the clock, largest of %d paths between flip-flops: launch %.1f late,\
      capture %.1f early, %.1f CRPR given back, slack %.1f ps: %s -> %s" clock_penalty_max $penalty $count \
      [dict get $terms launch] [dict get $terms capture] [dict get $terms crpr] $slack $launch $capture]
    puts [format "INFO  %-20s %7.1f  ps to the clock, mean of the same %d paths, %.1f ps CRPR given back on average" \
      clock_penalty_mean [expr {$total / $count}] $count [expr {$credit / $count}]]

    # worst path and where its clock branches divide
    lassign [lindex $penalties 0] penalty slack worst launch capture
    puts [format "INFO  %-20s %7.1f  ps to the clock on the worst path between flip-flops: launch %.1f late,\
      capture %.1f early, %.1f CRPR given back, slack %.1f ps: %s -> %s" clock_penalty_worst $penalty \
      [dict get $worst launch] [dict get $worst capture] [dict get $worst crpr] $slack $launch $capture]
    set launch_points  [dict get $worst launch_points]
    set capture_points [dict get $worst capture_points]
    set common -1
    foreach launch_point $launch_points capture_point $capture_points {
      if {$launch_point eq "" || $capture_point eq "" || [lindex $launch_point 0] ne [lindex $capture_point 0]} break
      incr common
    }
    if {$common < 0} {
      puts "FAIL  [format %-20s clock_divide]       -  the launch clock from [lindex $launch_points 0 0] and the\
        capture clock from [lindex $capture_points 0 0] share no point: $launch -> $capture"
      incr failures
    } else {
      lassign [lindex $launch_points $common]  point cell late
      lassign [lindex $capture_points $common] point cell early
      if {[llength [get_ports -quiet $point]]} {
        set net [[[$block findBTerm $point] getNet] getName]
      } else {
        set net [get_full_name [get_nets -of_objects [get_pins $point]]]
      }
      set levels [lindex [branch_cells [lrange $launch_points 0 $common]] 0]
      puts [format "INFO  %-20s %7.1f  ps late (%.1f early) from the clock root to %s (%s), net %s, %d levels down,\
        where the worst path's clock branches divide" clock_divide $late $early $point $cell $net $levels]
      foreach side {launch capture} arrival [list $late $early] timing {late early} {
        set points [lrange [set ${side}_points] $common end]
        lassign [branch_cells [lrange $points 1 end]] buffers gates
        puts [format "INFO  %-20s %7.1f  ps %s from the divide to %s, below it %d buffers and inverters, %d clock gates" \
          clock_${side}_branch [expr {[dict get $worst $side] - $arrival}] $timing [lindex $points end 0] $buffers $gates]
      }
    }
    puts "\nWorst path between flip-flops, as the timer reports it:\n[dict get $worst report]"
  }
}

if {[llength [all_clocks]] == 0} {
  puts "FAIL  [format %-20s clock_report]       -  the constraints define no clock"
  incr failures
}
exit [expr {$failures ? 1 : 0}]
