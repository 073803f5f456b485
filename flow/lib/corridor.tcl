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
        lappend keepouts {*}[band_keepouts $layer $corridor_west \
          [expr {$covered / double($dbu)}] $x2 [expr {[lindex $box 1] / double($dbu)}]]
      }
      set covered [expr {max($covered, [lindex $box 3])}]
    }
    if {$covered < round($y2 * $dbu)} {
      lappend keepouts {*}[band_keepouts $layer $corridor_west [expr {$covered / double($dbu)}] $x2 $y2]
    }
    set text [string map [list $match "$head[join $rects \n]\n"] $text]
    puts "corridor: $layer open east of [format %.3f $corridor_west] um, [llength $keepouts] keep-out(s)"
  }
  return [list $text $keepouts]
}

# Keep-outs of one band of a corridor, in um. A placed block keeps out the
# whole band. A routed block keeps out only its own wires there, one pitch
# wider on each side, because the band of the partition's routed abstract
# held about 44 short M6 wires and blocked 16 um of the top's corridor.
proc band_keepouts {layer_name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set bloat [$layer getPitch]
  set band  [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  set routed 0
  set rects {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set routed 1
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set last {}
        continue
      }
      if {$op ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT \
                    $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} continue
      set point_layer [$decoder getLayer]
      lassign [$decoder getPoint] x y
      if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] &&
          [llength $last] && [lindex $last 2] eq $layer_name && [$point_layer getName] eq $layer_name} {
        lassign $last last_x last_y
        set half [expr {[$layer getWidth] / 2 + $bloat}]
        set rect [list [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
          [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}]]
        lassign $rect rx1 ry1 rx2 ry2
        lassign $band bx1 by1 bx2 by2
        if {$rx1 < $bx2 && $bx1 < $rx2 && $ry1 < $by2 && $by1 < $ry2} {
          lappend rects [format "%s %.3f %.3f %.3f %.3f" $layer_name [expr {max($rx1, $bx1) / double($dbu)}] \
            [expr {$ry1 / double($dbu)}] [expr {min($rx2, $bx2) / double($dbu)}] [expr {$ry2 / double($dbu)}]]
        }
      }
      set last [list $x $y [$point_layer getName]]
    }
  }
  if {!$routed} {
    return [list [format "%s %.3f %.3f %.3f %.3f" $layer_name $x1 $y1 $x2 $y2]]
  }
  return [lsort -unique $rects]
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
