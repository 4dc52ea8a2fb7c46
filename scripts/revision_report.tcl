# ==============================================================================
# revision_report.tcl
# Revision tie pairs, their keeps, places and value
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# A saved layout gives connections, keeps and places; a netlist only the
# connections.
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  read_db $::env(ODB)
  set source $::env(ODB)
  set layout 1
} else {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_verilog $::env(NETLIST)
  link_design pcl
  set source $::env(NETLIST)
  set layout 0
}

set block       [ord::get_db_block]
set dbu         [expr {double([$block getDbUnitsPerMicron])}]
set expected    [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : 0x01}]
set max_pair_um [expr {[info exists ::env(MAX_PAIR_UM)] ? $::env(MAX_PAIR_UM) : 2.0}]
set failures    0
puts "revision  $source"

proc plain {name} { string map {\\ ""} $name }

proc fail {check text} {
  puts [format "FAIL  %-20s %s" $check $text]
  incr ::failures
}

# ------------------------------------------------------------------------------
# Tie pairs
# ------------------------------------------------------------------------------

set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie_(hi|lo)$} [$inst getName] -> bit kind]} {
    dict set pairs $bit $kind $inst
  }
}

# The output net of a tie, or "" where it is open
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc load_count {inst} {
  set net [output_net $inst]
  if {$net eq ""} { return 0 }
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# Register, latch, clock gate and macro pins that a net reaches through
# combinational cells
proc endpoints {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        lappend found "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  lsort -unique $found
}

proc place_text {inst} {
  if {![$inst isPlaced]} { return "unplaced" }
  set box [$inst getBBox]
  format "%.3f %.3f %s" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [$inst getOrient]
}

# ------------------------------------------------------------------------------
# Bits
# ------------------------------------------------------------------------------

puts [format "%-3s  %-40s %-5s  %-20s %-20s %-9s  %s" bit "used tie" value place "opposite tie place" distance reads]
set value     0
set untraced  {}
for {set bit 0} {$bit < 8} {incr bit} {
  set ties {}
  foreach kind {lo hi} {
    if {[dict exists $pairs $bit $kind]} {
      lappend ties [dict get $pairs $bit $kind]
    } else {
      fail revision_tie "u_revision.g_bit\[$bit\].u_tie_$kind is missing"
    }
  }

  # the used tie and its open neighbour
  set used     {}
  set opposite {}
  foreach inst $ties {
    if {[load_count $inst] > 0} { lappend used $inst } else { lappend opposite $inst }
  }
  if {[llength $used] != 1} {
    fail revision_open "g_bit\[$bit\]: [llength $used] ties have a load, 1 must"
    lappend untraced $bit
    continue
  }
  set bit_value [string match TIEHI* [[$used getMaster] getName]]

  # the read data register bit that the used tie reaches
  set reads  [endpoints [output_net $used]]
  set target [format {^u_cfg_port\.read_data\[%d\][^/]*/D$} $bit]
  if {[llength $reads] == 1 && [regexp $target [lindex $reads 0]]} {
    set value [expr {$value | ($bit_value << $bit)}]
  } else {
    set reached [expr {[llength $reads] ? [join $reads {, }] : "no register"}]
    fail revision_read "[plain [$used getName]] reaches $reached, not u_cfg_port.read_data\[$bit\] alone"
    lappend untraced $bit
  }

  set distance "-"
  if {$layout} {
    foreach inst $ties {
      if {![$inst isDoNotTouch]} { fail revision_keep "[plain [$inst getName]] is not dont_touch" }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail revision_fixed "[plain [$inst getName]] is [$inst getPlacementStatus], not FIXED"
      }
    }
    if {[llength $ties] == 2 && [$used isPlaced] && [$opposite isPlaced]} {
      set used_box     [$used getBBox]
      set opposite_box [$opposite getBBox]
      set distance_um [expr {(abs(([$used_box xMin] + [$used_box xMax]) - ([$opposite_box xMin] + [$opposite_box xMax])) +
                              abs(([$used_box yMin] + [$used_box yMax]) - ([$opposite_box yMin] + [$opposite_box yMax]))) / 2.0 / $dbu}]
      set distance [format "%.3f um" $distance_um]
      if {[$used_box yMin] != [$opposite_box yMin]} {
        fail revision_pair "g_bit\[$bit\] ties stand in different rows"
      }
      if {$distance_um > $max_pair_um} {
        fail revision_pair [format "g_bit\[%d\] ties %.3f um apart, at most %.1f um" $bit $distance_um $max_pair_um]
      }
    }
  }

  set opposite_place [expr {[llength $opposite] ? [place_text $opposite] : "missing"}]
  puts [format "%3d  %-40s %-5d  %-20s %-20s %-9s  %s" $bit [plain [$used getName]] $bit_value \
    [place_text $used] $opposite_place $distance [join $reads {, }]]
}

# ------------------------------------------------------------------------------
# Value
# ------------------------------------------------------------------------------

if {[llength $untraced]} {
  fail revision_value [format "bits %s not traced to the read data, 0x%02X from the others, 0x%02X expected" \
    [join $untraced {, }] $value $expected]
} elseif {$value != $expected} {
  fail revision_value [format "0x%02X read from the ties, 0x%02X expected" $value $expected]
}
if {!$layout} {
  puts "note      keeps and places are judged on a layout only"
}
if {$failures == 0} {
  puts [format "PASS  %-20s 0x%02X from 8 tie pairs%s" revision $value \
    [expr {$layout ? [format ", each kept, fixed and within %.1f um of its opposite" $max_pair_um] : ""}]]
}
exit [expr {$failures ? 1 : 0}]
