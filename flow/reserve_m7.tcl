# ==============================================================================
# reserve_m7.tcl
# Routing obstructions on every third M7 track
# ==============================================================================

# The top level routes north to south over the block on tracks 0, 3, 6 and so
# on of the block's own M7 grid. Each gets an obstruction of one wire width
# over the whole die height, so that the router leaves it. The grid is built
# first, since the grid generator keeps more than the least spacing from an
# obstruction and would drop the M7 straps that sit one track away.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m7    [$tech findLayer M7]
set die   [$block getDieArea]
set grid  [$block findTrackGrid $m7]
set half  [expr {[$m7 getWidth] / 2}]

set reserved 0
set index 0
foreach x [$grid getGridX] {
  if {$index % 3 == 0 && $x - $half >= [$die xMin] && $x + $half <= [$die xMax]} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
  }
  incr index
}
utl::report "reserve_m7: $reserved of $index M7 tracks kept for the top level"
