# ============================================================================
# rule_report.tcl : layout facts for the manufacturability rules
# ============================================================================
# Run by rule_report.py with rule_odb, rule_out and rule_clock_ports set.
# Writes one record a line: trunk nets with their pins and wires, row cells,
# the M7 obstructions and every shape on M7.

source flow/lib/clock_tree.tcl

read_db $rule_odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set out   [open $rule_out w]

# Clock roots by port name, since no constraints are read here
proc clock_ports {} {
  set ports {}
  foreach name $::rule_clock_ports {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Wire of a net as centre-line segments and via boxes. Patches (RECT) are
# left out, because the decoder's Tcl binding cannot return them.
proc wire_records {net tag handle {only ""}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set name [$net getName]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set count 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set last {}
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set last [concat [$decoder getPoint] [[$decoder getLayer] getName]]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        set layer [$decoder getLayer]
        if {[llength $last] && [lindex $last 2] eq [$layer getName] && ($only eq "" || $only eq [$layer getName])} {
          puts $handle "$tag SEG $name [$layer getName] [lindex $last 0] [lindex $last 1] $x $y [$layer getWidth]"
          incr count
        }
        set last [list $x $y [$layer getName]]
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[llength $last]} {
          lassign $last x y
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || ($only ne "" && $only ne [$layer getName])} continue
            puts $handle [format "%s VIA %s %s %d %d %d %d" $tag $name [$layer getName] \
              [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
          lset last 2 [[$decoder getLayer] getName]
        }
      }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
puts $out "BLOCK [$block getName] [$tech getDbUnitsPerMicron] [box_text [$block getDieArea]]"
foreach layer [$tech getLayers] {
  puts $out "LAYER [$layer getName] [$layer getType] [$layer getPitch]"
}
set partition [[ord::get_db] findMaster sdu_part]
if {$partition ne "NULL"} {
  puts $out "PARTITION [$partition getWidth] [$partition getHeight]"
}

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
foreach net [clock_trunk_nets] {
  set name [$net getName]
  puts $out "TRUNK $name [llength [$net getITerms]] [llength [$net getBTerms]]"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    puts $out "PIN $name [[$inst getMaster] getName] [box_text [$iterm getBBox]]"
  }
  foreach bterm [$net getBTerms] {
    puts $out "PIN $name port [box_text [$bterm getBBox]]"
  }
  wire_records $net TRUNKWIRE $out
}

# ----------------------------------------------------------------------------
# Row cells
# ----------------------------------------------------------------------------
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "ROW [$row getName] [box_text $box] [[$row getSite] getWidth]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  puts $out "CELL [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] $pins [box_text [$inst getBBox]]"
}

# ----------------------------------------------------------------------------
# M7 reserve and everything on M7
# ----------------------------------------------------------------------------
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "OBSTRUCTION [[$box getTechLayer] getName] [box_text $box]"
}
set routed 0
set connections 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      # A supply via's M7 enclosure lies on its own strap, so the straps
      # alone show what the supply puts on M7.
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M7"} {
          puts $out "M7 SWIRE [$net getName] M7 [box_text $box]"
        }
      }
    }
  } else {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr connections
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    wire_records $net M7WIRE $out M7
  }
}
puts $out "ROUTED $routed $connections"

close $out
puts "rule_report: facts of [$block getName] written to $rule_out"
