# ==============================================================================
# pins.tcl
# Port placement by interface and die edge
# ==============================================================================

# The flow sources this file inside a procedure.
global die_lx die_ly die_ux die_uy

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set die_w  [expr {$die_ux - $die_lx}]
set die_h  [expr {$die_uy - $die_ly}]

# Ports of a bus, lowest bit first
proc bus_ports {block bus} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$bus\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
      lappend found [list $bit [$bterm getName]]
    }
  }
  if {![llength $found]} { error "pins: no port of bus $bus" }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Even spacing of a list of ports between two points of one edge
proc spread {names edge from to} {
  global die_lx die_ly die_ux die_uy
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list $die_lx $along] }
      east  { set location [list $die_ux $along] }
      south { set location [list $along $die_ly] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ------------------------------------------------------------------------------
# West: matcher input
# ------------------------------------------------------------------------------

# Pixel 0 (bits 15 to 0) enters at the north end and pixel 3 at the south
# end, with the handshake between pixels 1 and 2.
set tdata [bus_ports $block s_axis_tdata]
set west  [concat [lreverse [lrange $tdata 32 63]] \
                  [bus_ports $block s_axis_tid] s_axis_tlast s_axis_tuser s_axis_tready s_axis_tvalid \
                  [lreverse [lrange $tdata 0 31]]]
spread $west west [expr {$die_ly + 0.15 * $die_h}] [expr {$die_ly + 0.85 * $die_h}]

# ------------------------------------------------------------------------------
# East: descriptor output
# ------------------------------------------------------------------------------

set tdata [bus_ports $block m_axis_tdata]
set east  [concat [lrange $tdata 0 31] m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast [lrange $tdata 32 63]]
spread $east east [expr {$die_ly + 0.15 * $die_h}] [expr {$die_ly + 0.85 * $die_h}]

# ------------------------------------------------------------------------------
# South: scan, clocks, resets and register port
# ------------------------------------------------------------------------------

# Each of the eight core chains covers one eighth of the width, so its pair of
# ports sits below the middle of that eighth.
set scan_in  [bus_ports $block scan_in]
set scan_out [bus_ports $block scan_out]
for {set chain 0} {$chain < 8} {incr chain} {
  set middle [expr {$die_lx + ($chain + 0.5) * $die_w / 8.0}]
  spread [list [lindex $scan_in $chain] [lindex $scan_out $chain]] south [expr {$middle - 1.0}] [expr {$middle + 1.0}]
}

# Core clock and reset in the middle, register port with its clock to the east
set middle [expr {$die_lx + 0.5 * $die_w}]
spread {rst_core_n clk_core scan_en} south [expr {$middle - 1.5}] [expr {$middle + 1.5}]

set register [concat cfg_req cfg_we cfg_ack \
                     [bus_ports $block cfg_addr] [bus_ports $block cfg_wdata] [bus_ports $block cfg_rdata] \
                     clk_cfg rst_cfg_n [lindex $scan_in 8] [lindex $scan_out 8]]
spread $register south [expr {$die_lx + 0.53 * $die_w}] [expr {$die_lx + 0.80 * $die_w}]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place"
  }
}
