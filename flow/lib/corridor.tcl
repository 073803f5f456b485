# ============================================================================
# corridor.tcl : open a partition's corridor in its abstract LEF
# ============================================================================
# Every occupied layer is blocked over the whole outline, except where the
# block keeps a layer free of its own signals for the next level (routing
# blockages that exempt the supplies). There the supply straps stand as
# pins and the rest of the layer is open. Where the block keeps a band of
# the corridor for its own wires, the band is not an obstruction of the LEF
# but a keep-out in a file beside it, which the next level turns into
# routing blockages: as a macro obstruction the band left the top's global
# router no M7 track through the corridor beside it (run top-06).
proc open_corridors {text} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set open  {}
  set keepouts {}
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
        lappend keepouts [format "%s %.3f %.3f %s %.3f" $layer $corridor_west \
          [expr {$covered / double($dbu)}] $x2 [expr {[lindex $box 1] / double($dbu)}]]
      }
      set covered [expr {max($covered, [lindex $box 3])}]
    }
    if {$covered < round($y2 * $dbu)} {
      lappend keepouts [format "%s %.3f %.3f %s %s" $layer $corridor_west [expr {$covered / double($dbu)}] $x2 $y2]
    }
    set text [string map [list $match "$head[join $rects \n]\n"] $text]
    puts "corridor: $layer open east of [format %.3f $corridor_west] um, [llength $keepouts] band(s) kept out"
  }
  return [list $text $keepouts]
}

# write_abstract LEF: the abstract with its corridors open, and its keep-outs
# beside it (LEF.keepout, one layer and rectangle in um a line)
proc write_abstract {lef} {
  write_abstract_lef -bloat_occupied_layers $lef.body
  set body [open $lef.body]
  lassign [open_corridors [read $body]] text keepouts
  close $body
  set handle [open $lef w]
  puts $handle "# $::note"
  puts -nonewline $handle $text
  close $handle
  set handle [open $lef.keepout w]
  puts -nonewline $handle [join [concat $keepouts {{}}] \n]
  close $handle
  file delete $lef.body
}
