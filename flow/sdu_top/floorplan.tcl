# ============================================================================
# floorplan.tcl : sdu_top die, partitions, pins, M7 reserve and mesh
# ============================================================================
# Two columns of four partitions with the merge spine between them. West
# column in R0, east column mirrored (MY), so that every link edge faces the
# die edge and every head edge faces the spine.

set block        [ord::get_db_block]
set tech         [ord::get_db_tech]
set dbu          [$tech getDbUnitsPerMicron]

proc snap_to {value step} {
  return [expr {round($value / $step) * $step}]
}

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# Partitions sit on a 2.16 um grid, the common multiple of the row height and
# the M4 pitch, so that their rows and pin tracks match the top's. The
# channel between partitions is whatever rounds the partition up to it.
set partition_master [[ord::get_db] findMaster sdu_part]
set partition_width  [micron [$partition_master getWidth]]
set partition_height [micron [$partition_master getHeight]]
set partition_grid   2.16

# The lane chain crosses from each partition's lane_out pins to the lane_in
# pins above them on M5, whose wires run only on the track grid, so every
# M5 pin of both columns must lie on one of the top's tracks. The top and
# the partition share the kit's track pattern, so the west column's strip
# is a whole number of M5 pitches, and the spine makes the mirrored east
# column's pins fall on the same phase.
set m5_pitch_dbu     [[$tech findLayer $pin_layer_vertical] getPitchX]
set m5_phase_dbu     ""
foreach mterm [$partition_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq $pin_layer_vertical} {
        set m5_phase_dbu [expr {(([$shape xMin] + [$shape xMax]) / 2) % $m5_pitch_dbu}]
      }
    }
  }
}
if {$m5_phase_dbu eq ""} {
  error "floorplan: the partition has no $pin_layer_vertical pin"
}
set width_dbu        [$partition_master getWidth]
set spine_dbu        [expr {round($spine_width * $dbu)}]
while {(2 * $width_dbu + $spine_dbu - 2 * $m5_phase_dbu) % $m5_pitch_dbu != 0} {
  incr spine_dbu -1
}
set spine            [expr {$spine_dbu / double($dbu)}]
set strip            [expr {floor($link_strip * $dbu / $m5_pitch_dbu) * $m5_pitch_dbu / double($dbu)}]

# The M7 mesh is laid out from the spine's centre line (below), so the
# strips set where its outermost straps fall. A strap 0.54 um from the
# die edge put its via stacks beside the link pins, and the router left
# 735 violations there (run top-25). Each strip narrows by M5 pitches until
# the outermost straps keep their distance from the edge.
set strip_dbu        [expr {round($strip * $dbu)}]
set half_pitch_dbu   [expr {round($mesh_m7_pitch * $dbu / 2)}]
set centre_dbu       [expr {$width_dbu + $spine_dbu / 2}]
while {($strip_dbu + $centre_dbu) % $half_pitch_dbu < round($mesh_edge_clear * $dbu)} {
  incr strip_dbu -$m5_pitch_dbu
}
set strip            [expr {$strip_dbu / double($dbu)}]

set south            [snap_to $south_band $partition_grid]
set north            [snap_to $north_band $row_height]
set row_pitch        [expr {ceil(($partition_height + $partition_channel) / $partition_grid - 1e-6) * $partition_grid}]
set channel          [expr {$row_pitch - $partition_height}]

set die_width        [expr {2 * $strip + 2 * $partition_width + $spine}]
set band             [expr {round($select_band / $partition_grid) * $partition_grid}]
set die_height       [expr {$south + 3 * $row_pitch + $band + $partition_height + $north}]

# The core stops one row short of the north and south die edges, because
# pdngen drops the vias of a rail that lies on the die edge.
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, link strips %.3f um, spine %.3f um, channels %.3f and %.3f um" \
  $die_width $die_height $partition_width $partition_height $strip $spine $channel [expr {$channel + $band}]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdu_part"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
  error "floorplan: expected 8 partitions, found [llength $partitions]"
}

set west_x  $strip
set east_x  [expr {$strip + $partition_width + $spine}]
foreach name $partitions index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$south + $row * $row_pitch + ($row >= 2 ? $band : 0)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation MY
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# Every M5 pin on a track
set track_origin_dbu [lindex [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridPatternX 0] 0]
set off_track 0
foreach name $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $pin_layer_vertical} continue
        set box [$iterm getBBox]
        if {(([$box xMin] + [$box xMax]) / 2 - $track_origin_dbu) % $m5_pitch_dbu != 0} {
          incr off_track
        }
      }
    }
  }
}
if {$off_track} {
  error "floorplan: $off_track partition $pin_layer_vertical pins lie off the top's tracks"
}
puts "floorplan: every partition $pin_layer_vertical pin lies on a top track"

set spine_west   [expr {$strip + $partition_width}]
set spine_east   [expr {$spine_west + $spine}]
set spine_centre [expr {($spine_west + $spine_east) / 2}]

# The M7 mesh is laid out from the spine's centre line, which carries its
# VSS strap, so that both VDD straps of the spine lie 0.32 um inside its
# edges. Laid out from the core's edge, the mesh put the east VDD strap
# over the edge of part-15's narrower outline, pdngen kept 74 of its 594
# via stacks, and the spine's east rails read 2.28% of drop (run top-18).
set mesh_m7_offset [expr {fmod($spine_centre, $mesh_m7_pitch)}]
set band_south   [expr {$south + $row_pitch + $partition_height}]
set band_north   [expr {$band_south + $channel + $band}]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# The rows of the spine (12 um) and of the link strips (5 um) are kept. The
# endcap at each end of a row segment is the tap cell itself, so every one
# of them is tapped within its own length.
# The 1.35 um channels between the partitions of a column keep no rows. A
# cell there can reach its loads only through the partitions, where M7 is
# the one free layer, and 773 such cells overflowed the first routes. The
# select band between the second and third rows of partitions keeps the
# rows that lie clear of the same halo.
set channel_halo [expr {ceil($channel / 2 / $row_height) * $row_height}]
cut_rows -halo_width_x $macro_halo -halo_width_y $channel_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $channel_halo

# ----------------------------------------------------------------------------
# Select region
# ----------------------------------------------------------------------------
# The registers that the partitions' head status reaches within one cycle
# (pop, priority, credit and first beat stage of every merge) sit at the
# middle of the die, so that every partition's status and pop wires are
# about equally long. They lie in the select band across the spine rather
# than in the spine itself: placed in the 12 um spine, the merges' logic
# spread along its height, every net between its cells ran vertically, and
# the spine's global route overflowed (run top-05). The lane and output
# registers are left to the placer.
proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

set frontier {}
foreach name $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[regexp {^head_(next_)?(valid|eoc)\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
set select_registers {}
set select_logic {}
set seen {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} continue
      dict set seen $name 1
      if {[is_register $inst]} {
        lappend select_registers $inst
        continue
      }
      # Repair may remove a buffer, which must then not be left in a group
      if {![string match BUF* [[$inst getMaster] getName]]} {
        lappend select_logic $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
if {![llength $select_registers]} {
  error "floorplan: the head status reaches no register"
}
# The select's logic goes into the region with its registers, because the
# placer keeps every other cell out of a region: left outside, the logic
# piled up at both ends of it (run top-05). The region is sized for the
# cells at the placement density.
set select_area 0.0
foreach inst [concat $select_registers $select_logic] {
  set master [$inst getMaster]
  set select_area [expr {$select_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set select_south [expr {$band_south + $channel_halo}]
set select_north [expr {$band_north - $channel_halo}]
set select_width [expr {max($spine, $select_area / ($select_density * ($select_north - $select_south)))}]
set select_box [list \
  [expr {round(($spine_centre - $select_width / 2) * $dbu)}] [expr {round($select_south * $dbu)}] \
  [expr {round(($spine_centre + $select_width / 2) * $dbu)}] [expr {round($select_north * $dbu)}]]
set region [odb::dbRegion_create $block merge_select]
odb::dbBox_create $region {*}$select_box
set group [odb::dbGroup_create $region merge_select]
foreach inst [concat $select_registers $select_logic] {
  $group addInst $inst
}
puts [format "floorplan: %d select registers and %d cells of their logic (%.0f um2) in a %.1f um wide region of the select band, y %.1f to %.1f um" \
  [llength $select_registers] [llength $select_logic] $select_area $select_width $select_south $select_north]

# ----------------------------------------------------------------------------
# Band regions
# ----------------------------------------------------------------------------
# Logic that serves no row of partitions is kept out of the spine. Left to
# the placer, 608 output registers sat in row 3 of the spine and 130 of the
# register port's in row 0, beside the lane chains (run top-18). The output
# stage goes to the north band and the register port to the south band.
# The top's counters stay free: held in the select band beside the select,
# or in the south band with the register port, they drew their wires
# through the spine or over the partitions, and the global route
# overflowed more (runs top-19 and top-20).
# Each group takes its registers and the logic that only they read.
proc private_cone {registers} {
  global grouped
  set members {}
  foreach inst $registers {
    dict set members [$inst getName] 1
  }
  set frontier $registers
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set cell [$driver getInst]
          set name [$cell getName]
          if {[dict exists $members $name] || [dict exists $grouped $name]} continue
          if {[[$cell getMaster] isBlock] || [is_register $cell] || [string first / $name] >= 0} continue
          set private 1
          foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} {
              set private 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                set private 0
              }
            }
          }
          if {$private} {
            dict set members $name 1
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $members]
}

set grouped {}
foreach inst [concat $select_registers $select_logic] {
  dict set grouped [$inst getName] 1
}

set band_west    $strip
set band_east    [expr {$die_width - $strip}]
set north_south  [expr {$south + 3 * $row_pitch + $band + $partition_height + $channel_halo}]
set core_north   [expr {$die_height - $row_height}]
set band_regions [list \
  output_stage  {^(route_(data|valid|eoc)|u_merge_\d\.(lane[01]_q|lane_(valid|eoc)_q|route_eoc|check_(complement_)?or_q))\\?[\[$]} \
                [list $band_west $north_south $band_east $core_north] \
  register_port {^(u_reg_port\.|reg_(rdata|ack)\\?[\[$])} \
                [list $band_west $row_height $band_east [expr {$south - $channel_halo}]]]

foreach {group_name pattern box} $band_regions {
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && ![dict exists $grouped [$inst getName]] && [regexp -- $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "floorplan: no register for the $group_name region"
  }
  set members [private_cone $registers]
  set region [odb::dbRegion_create $block $group_name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $group_name]
  foreach name $members {
    $group addInst [$block findInst $name]
    dict set grouped $name 1
  }
  puts [format "floorplan: %s region, %d registers and %d cells of their logic, y %.1f to %.1f um" \
    $group_name [llength $registers] [expr {[llength $members] - [llength $registers]}] [lindex $box 1] [lindex $box 3]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each link pin faces the partition pin that it feeds, on the same M4 track,
# so that its strip buffer sits on a straight wire.
set pin_depth 0.240
set pin_width 0.024
set link_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match link_* $name]} continue
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $partition_master} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "floorplan: $name reaches no partition"
  }
  set box [$target getBBox]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {[micron [$box xMin]] < $die_width / 2 ? 0 : $die_width}]
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] \
    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
  incr link_pins
}
puts "floorplan: $link_pins link pins beside their partition pins"

# Clocks at the south end of the spine, one M5 track group apart
set clock_x [expr {$spine_centre - 1.0}]
foreach clock {clk_core clk_link clk_reg} {
  place_pin -pin_name $clock -layer $pin_layer_vertical -location [list $clock_x 0] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  set clock_x [expr {$clock_x + 1.0}]
}

# Route outputs and credits north, everything else south
set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match link_* $name] || [string match clk_* $name]} continue
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match route_* $name] || [string match credit_* $name]} {
    lappend north_pins $name
  } else {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" $strip [expr {$die_width - $strip}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# M7 reserve
# ----------------------------------------------------------------------------
# A fifth of the M7 tracks stays empty for the chip, in even full-height
# stripes over each column. Each stripe sits in a gap between two M7 mesh
# straps, so that the mesh keeps every strap and feeds the partitions'
# M6 straps every 10.8 um a rail. The innermost stripe keeps clear of the
# partitions' corridor, where the spine's wires climb to M7.
set m7          [$tech findLayer M7]
set m7_pitch    [micron [$m7 getPitch]]
set stripe      [expr {ceil($reserve_share * $die_width / (2 * $reserve_stripes) / $m7_pitch) * $m7_pitch}]
set strap_gap   [expr {$mesh_m7_pitch / 2 - $mesh_m7_width}]
if {$stripe > $strap_gap - 2 * $m7_pitch} {
  error "floorplan: a reserve stripe of $stripe um does not fit between the M7 straps"
}
set gap_first   [expr {$mesh_m7_offset + $mesh_m7_width + $strap_gap / 2}]
set usable      [expr {$partition_width - $reserve_spine_clear}]
set stripe_step [expr {$usable / $reserve_stripes}]
proc reserve_left {centre} {
  global gap_first mesh_m7_pitch stripe m7_pitch
  set gap [expr {$gap_first + round(($centre - $gap_first) / ($mesh_m7_pitch / 2)) * $mesh_m7_pitch / 2}]
  return [snap_to [expr {$gap - $stripe / 2}] $m7_pitch]
}
set reserve {}
for {set index 0} {$index < $reserve_stripes} {incr index} {
  set offset [expr {$strip + ($index + 0.5) * $stripe_step}]
  lappend reserve [reserve_left $offset] [reserve_left [expr {$die_width - $offset}]]
}
foreach left [lsort -real $reserve] {
  odb::dbObstruction_create $block $m7 \
    [expr {round($left * $dbu)}] 0 [expr {round(($left + $stripe) * $dbu)}] [expr {round($die_height * $dbu)}]
}
puts [format "floorplan: M7 reserve of %d stripes of %.3f um, %.1f%% of the die width" \
  [llength $reserve] $stripe [expr {100.0 * [llength $reserve] * $stripe / $die_width}]]

# ----------------------------------------------------------------------------
# Midpoint straps
# ----------------------------------------------------------------------------
# The static drop analysis feeds each partition's current into the midpoints
# of its M6 supply straps, and a midpoint far from every M7 strap of its rail
# adds the drop along that length of M6. Each midpoint that no strap of its
# rail covers gets a strap of its own on the nearest free M7 track.
# pdngen silently drops a strap whose wide-wire spacing halo touches that of
# another strap, so a strap keeps more than twice that spacing from the
# reserve, the spine and every other strap, and is checked after pdngen.
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set core_west  [[$block getCoreArea] xMin]
set half_width [expr {round($mesh_m7_width * $dbu) / 2}]
set clearance  [expr {2 * [$m7 getSpacing [expr {2 * $half_width}]]}]
set half_pitch [expr {round($mesh_m7_pitch * $dbu / 2)}]

# Pin strap midpoints
set midpoints {VDD {} VSS {}}
foreach name $partitions {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  foreach net {VDD VSS} {
    foreach mpin [[$partition_master findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
        switch [$inst getOrient] {
          R0      { dict lappend midpoints $net [expr {[$box xMin] + $middle}] }
          MY      { dict lappend midpoints $net [expr {[$box xMax] - $middle}] }
          default { error "floorplan: $name is placed [$inst getOrient]" }
        }
      }
    }
  }
}

# Mesh straps from VSS at the offset, spine and reserve
set occupied {}
for {set centre [expr {$core_west + round($mesh_m7_offset * $dbu)}]} {$centre < [[$block getCoreArea] xMax]} {incr centre $half_pitch} {
  lappend occupied [list [lindex {VSS VDD} [expr {[llength $occupied] % 2}]] [expr {$centre - $half_width}] [expr {$centre + $half_width}]]
}
lappend occupied [list spine [expr {round($spine_west * $dbu)}] [expr {round($spine_east * $dbu)}]]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend occupied [list reserve [$box xMin] [$box xMax]]
  }
}

set midpoint_straps {}
set counts {}
foreach net {VDD VSS} {
  set positions {}
  foreach x [lsort -integer -unique [dict get $midpoints $net]] {
    set nearest $half_pitch
    foreach strap $occupied {
      if {[lindex $strap 0] eq $net} {
        set nearest [expr {min($nearest, abs(([lindex $strap 1] + [lindex $strap 2]) / 2 - $x))}]
      }
    }
    if {$nearest <= $half_width} continue

    set first [expr {round(double($x - $track_origin) / $track_step)}]
    set candidates {}
    for {set track [expr {$first - $half_pitch / $track_step}]} {$track <= $first + $half_pitch / $track_step} {incr track} {
      set centre [expr {$track_origin + $track * $track_step}]
      lappend candidates [list [expr {abs($centre - $x)}] $centre]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      set centre [lindex $candidate 1]
      set free 1
      foreach strap $occupied {
        if {$centre - $half_width - $clearance <= [lindex $strap 2] && [lindex $strap 1] <= $centre + $half_width + $clearance} {
          set free 0
        }
      }
      if {$free} break
    }
    if {!$free} {
      error [format "floorplan: no free M7 track for a %s strap near x = %.3f um" $net [micron $x]]
    }
    lappend occupied [list $net [expr {$centre - $half_width}] [expr {$centre + $half_width}]]
    lappend midpoint_straps $net [micron $centre]
    lappend positions [format %.3f [micron $centre]]
  }
  lappend counts "[llength $positions] $net ([join $positions {, }] um)"
}
puts "floorplan: M7 straps over the partitions' strap midpoints, [join $counts {, }]"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1/M2 rails feed the top's own rows, in the bands, the spine and the link
# strips, and stop at the partitions. M7 straps cross every partition M6
# strap outside the reserve, and M8 and M9 carry the bump feed.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M7 -width $mesh_m7_width -spacing [expr {$mesh_m7_pitch / 2 - $mesh_m7_width}] \
  -pitch $mesh_m7_pitch -offset $mesh_m7_offset
foreach {net centre} $midpoint_straps {
  add_pdn_stripe -grid top_grid -layer M7 -nets $net -width $mesh_m7_width -pitch $mesh_m7_pitch \
    -offset [expr {$centre - [micron $core_west]}] -number_of_straps 1
}

# M8 and M9 carry no signals, so each is a dense mesh of 1.5 um straps at
# 5 um a rail, which keeps the 1 um spacing of wide straps. With straps at
# 1.6 um every 25 um, sign-off's drop reached 4.80% and 8.00% with the
# partitions' current (run top-10), and a trial analysis of this mesh on
# the same clock tree database read 1.88% and 1.75%. At 5 um a rail, the
# M9 straps put a strap of its rail under every bump of the grids that
# scripts/feed_points.py lays out, among them a VSS strap 1.2 um from the
# spine's centre line for the column of VSS bumps over the spine.
add_pdn_stripe -grid top_grid -layer M8 -width $mesh_upper_width -spacing [expr {$mesh_upper_pitch / 2 - $mesh_upper_width}] \
  -pitch $mesh_upper_pitch -offset $mesh_m8_offset
add_pdn_stripe -grid top_grid -layer M9 -width $mesh_upper_width -spacing [expr {$mesh_upper_pitch / 2 - $mesh_upper_width}] \
  -pitch $mesh_upper_pitch -offset $mesh_m9_offset
add_pdn_connect -grid top_grid -layers {M1 M2}

# The deck wants the cuts of the M6 to M7 via in each stack further apart
# than pdngen's default (V6 spacing, run top-08). Each stack is one cut
# wide: the lane chains cross the select band on M5, and a stack of seven
# cuts under every M7 strap blocked 13 of its M5 tracks, so that the lanes
# there jogged on M4 and M6 through the select logic and the placed top's
# global route overflowed 161 times (run top-29).
add_pdn_connect -grid top_grid -layers {M2 M7} -cut_pitch 0.078 -max_columns 1
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# The deck wants the M6 to M7 cuts further apart than pdngen's default.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells sdu_part
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078

pdngen

# Every rail of the spine reaches each strap over it
set spine_stacks {}
set spine_strap_x {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x > round($spine_west * $dbu) && $x < round($spine_east * $dbu)} {
        set strap "$net [expr {round($x / double($half_pitch))}]"
        dict incr spine_stacks $strap
        dict set spine_strap_x $strap $x
      }
    }
  }
}
set spine_rows [expr {int(($band_south - $south) / $row_height)}]
dict for {strap count} $spine_stacks {
  if {$count < $spine_rows / 2} {
    error "floorplan: the spine's [lindex $strap 0] strap at x = [micron [dict get $spine_strap_x $strap]] um has $count rail vias"
  }
}
puts "floorplan: [dict size $spine_stacks] M7 straps over the spine, [join [dict values $spine_stacks] {, }] rail vias"

# Lanes clear of the power stacks
# A lane that lies on a stack's M5 pad cannot cross the select band on M5.
# The pad of a one-cut stack is 0.046 um wide, and M5 wants 0.072 um beside
# it.
set stack_x {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne $pin_layer_vertical && [[$via getTopLayer] getName] ne $pin_layer_vertical} continue
      dict set stack_x [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
}
set stack_x      [lsort -integer [dict keys $stack_x]]
set lane_reach   [expr {round((0.046 / 2 + 0.072 + $pin_width / 2) * $dbu)}]
set blocked_lanes {}
foreach name $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![string match lane_* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach pad $stack_x {
      if {abs($pad - $x) < $lane_reach} {
        lappend blocked_lanes "$name/[[$iterm getMTerm] getName]"
        break
      }
    }
  }
}
if {![llength $stack_x]} {
  error "floorplan: no $pin_layer_vertical pad of a power stack found"
}
if {[llength $blocked_lanes]} {
  error "floorplan: [llength $blocked_lanes] lane pins lie on power stack pads, first [lindex $blocked_lanes 0]"
}
puts "floorplan: every lane pin clears the [llength $stack_x] columns of power stack pads"

# Midpoint straps kept by pdngen
foreach {net centre} $midpoint_straps {
  set found 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box xMin] + $half_width == round($centre * $dbu)} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "floorplan: pdngen dropped the $net M7 strap at x = $centre um"
  }
}
