# ============================================================================
# corridor.tcl : open a partition's corridor in its abstract LEF
# ============================================================================
# Every occupied layer is blocked over the whole outline, except where the
# block keeps a layer free of its own signals for the next level (routing
# blockages that exempt the supplies). There the supply straps stand as
# pins and the rest of the layer is open.
proc open_corridors {text} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set open  {}
  foreach obstruction [$block getObstructions] {
    if {![$obstruction isExceptPGNetsObstruction]} continue
    set box [$obstruction getBBox]
    dict lappend open [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict for {layer boxes} $open {
    set west [lindex [lsort -integer [lmap box $boxes {lindex $box 0}]] 0]
    foreach box $boxes {
      if {[lindex $box 0] != $west || [lindex $box 2] != [$die xMax]} {
        error "corridor: the $layer corridor is not one strip at the east edge"
      }
    }
    set pattern "(    LAYER $layer ;\n)     RECT  (\\S+) (\\S+) (\\S+) (\\S+) ;\n"
    if {![regexp -- $pattern $text match head x1 y1 x2 y2]} {
      error "corridor: no $layer obstruction to open"
    }
    set corridor_west [expr {$west / double($dbu)}]
    set rects [list [format "     RECT  %s %s %.3f %s ;" $x1 $y1 $corridor_west $y2]]
    set covered [expr {round($y1 * $dbu)}]
    foreach box [lsort -integer -index 1 $boxes] {
      if {[lindex $box 1] > $covered} {
        lappend rects [format "     RECT  %.3f %.3f %s %.3f ;" $corridor_west \
          [expr {$covered / double($dbu)}] $x2 [expr {[lindex $box 1] / double($dbu)}]]
      }
      set covered [expr {max($covered, [lindex $box 3])}]
    }
    if {$covered < round($y2 * $dbu)} {
      lappend rects [format "     RECT  %.3f %.3f %s %s ;" $corridor_west [expr {$covered / double($dbu)}] $x2 $y2]
    }
    set text [string map [list $match "$head[join $rects \n]\n"] $text]
    puts "corridor: $layer open east of [format %.3f $corridor_west] um outside [expr {[llength $rects] - 1}] band(s)"
  }
  return $text
}
