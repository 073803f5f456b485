# ============================================================================
# floorplan.tcl : sdu_part outline, SRAMs, pins and power grid
# ============================================================================
# In the partition's own frame the west edge takes the links and the east
# edge faces the top's spine.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Sized for the target utilization at the planned aspect ratio, never lower
# than two stacked 128x64 SRAMs.
set core_target  [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height  [expr {max($min_core_height, sqrt($core_target / $core_aspect))}]
set core_height  [expr {ceil($core_height / $row_height + 1) * $row_height}]
set core_width   [expr {ceil($core_target / $core_height / (4 * $site_width)) * 4 * $site_width}]
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# The core snaps to whole rows and sites
set dbu          [[ord::get_db_tech] getDbUnitsPerMicron]
set core_box     [[ord::get_db_block] getCoreArea]
set core_west    [expr {[$core_box xMin] / double($dbu)}]
set core_east    [expr {[$core_box xMax] / double($dbu)}]
set core_south   [expr {[$core_box yMin] / double($dbu)}]
set core_north   [expr {[$core_box yMax] / double($dbu)}]
set core_width   [expr {$core_east - $core_west}]
set core_height  [expr {$core_north - $core_south}]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# Deskew SRAMs: two stacks of two, pin edges facing the pointer channel.
# Route queues: two stacks at the east side, pin edges facing the heads.
# Every strip of rows between macros keeps at least 14 um after halos.
set unpacker_width   [expr {0.20 * $core_width}]
set deskew_channel   18.0
set queue_channel    17.0
# The head strip east of the queue stack carries the top's M6 corridor,
# with 1 um to spare beside the stack.
set east_strip       [expr {$corridor_width + 1.0}]

proc snap {value} {
  global site_width
  return [expr {round($value / $site_width) * $site_width}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Macro k goes to column k modulo the column count, the first row of
# columns flush with the south core edge and the second with the north.
proc stack_macros {names columns orientations} {
  global core_south core_north
  set count [llength $columns]
  set index 0
  foreach name $names {
    set inst   [[ord::get_db_block] findInst $name]
    set height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set column [expr {$index % $count}]
    # place_macro snaps the pins onto M4 tracks, up to one pitch upwards
    if {$index < $count} {
      set y $core_south
    } else {
      set y [expr {$core_north - $height - 0.048}]
    }
    place_macro -macro_name $name -location [list [lindex $columns $column] $y] \
      -orientation [lindex $orientations $column]
    $inst setPlacementStatus FIRM
    incr index
  }
}

set deskew_macros [macros_of fakeregfile_128x64]
set queue_macros  [macros_of fakeregfile_64x64]
set links         [llength $deskew_macros]
set sram_width    [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set deskew_west   [snap [expr {$core_west + $unpacker_width}]]
set deskew_east   [snap [expr {$deskew_west + $sram_width + $deskew_channel}]]
set queue_east    [snap [expr {$core_east - $east_strip - $sram_width}]]
set queue_west    [snap [expr {$queue_east - $queue_channel - $sram_width}]]

# Two stacks hold up to four links. A fifth link opens a third stack back
# to back with the second one, its pins facing the aligner.
set deskew_columns [list $deskew_west $deskew_east]
set deskew_orients {MY R0}
if {$links > 4} {
  lappend deskew_columns [snap [expr {$deskew_east + $sram_width}]]
  lappend deskew_orients MY
}
stack_macros $deskew_macros $deskew_columns $deskew_orients
stack_macros $queue_macros  [list $queue_west $queue_east] {MY R0}
puts "floorplan: $links deskew macros in [llength $deskew_columns] stacks"

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_length
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc edge_band {edge low high} {
  global core_south core_height
  return [format "%s:%.3f-%.3f" $edge [expr {$core_south + $low * $core_height}] [expr {$core_south + $high * $core_height}]]
}

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Clocks at mid-height of the east edge, ten tracks apart
set pin_depth    0.240
set pin_width    0.024
set clock_y      [expr {$core_south + $core_height / 2}]
place_pin -pin_name clk_core -layer $pin_layer_horizontal -location [list $die_width [expr {$clock_y - 0.240}]] \
  -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
place_pin -pin_name clk_link -layer $pin_layer_horizontal -location [list $die_width [expr {$clock_y + 0.240}]] \
  -pin_size [list $pin_depth $pin_width] -force_to_die_boundary

# Links on the west edge, an equal band each, link 0 at the south
set band [expr {1.0 / $links}]
for {set link 0} {$link < $links} {incr link} {
  set pins [concat "link_valid\[$link\]" [bus_bits link_data [expr {32 * $link}] [expr {32 * $link + 31}]]]
  set_io_pin_constraint -pin_names $pins -region [edge_band left [expr {$band * $link + 0.02}] [expr {$band * ($link + 1) - 0.02}]]
}

# Queue heads on the east edge, regions 0 and 1 south and 2 and 3 north of
# the control band, each region in one ordered group
set head_bands {{0.02 0.20} {0.21 0.39} {0.61 0.79} {0.80 0.98}}
for {set region 0} {$region < 4} {incr region} {
  set pins [list "head_valid\[$region\]" "head_eoc\[$region\]" "head_next_valid\[$region\]" \
    "head_next_eoc\[$region\]" "head_pop\[$region\]"]
  set pins [concat $pins [bus_bits head_data [expr {48 * $region}] [expr {48 * $region + 47}]]]
  set_io_pin_constraint -pin_names $pins -region [edge_band right {*}[lindex $head_bands $region]]
}

# Register bus, fast control, resets and scan around the clocks
set control_pins [concat cfg_valid cfg_write cfg_done [bus_bits cfg_addr 0 11] [bus_bits cfg_wdata 0 31] \
  [bus_bits cfg_rdata 0 31] fc_xing_strobe fc_orbit_reset fc_run rst_core_n rst_link_n scan_en \
  [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
set_io_pin_constraint -pin_names $control_pins -region [edge_band right 0.40 0.60]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1/M2 rails, M5 and M6 straps with the M6 straps as the supply pins. The
# top feeds the M6 straps only where its M7 straps cross them, every 10.8 um
# a rail. An SRAM draws up to 9.5 mA through its M4 pins, so the straps are
# dense enough that at least six of each rail cross every SRAM and every
# strap lands fully on the SRAM pins.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.216 -spacing 0.120 -pitch 1.35 -offset 0.300
set m6_strap_pitch 2.70
add_pdn_stripe -grid core_grid -layer M6 -width 0.544 -spacing 0.224 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Top corridor
# ----------------------------------------------------------------------------
# The top's wires leave the spine on M6 over the partition's inner edge and
# climb to M7 there, so the partition keeps its own signals off M6 in that
# strip. The band of the control and clock pins stays open to the partition,
# for the clock trunks, the root gates and the pin buffers, which crowded
# it when M6 was blocked there too. The supply straps are exempt from the
# blockage.
set corridor_west  [expr {$die_width - $corridor_width}]
# Over the SRAMs M6 is the only horizontal layer, so the corridor must
# stay clear of the queue stack beside the head strip.
set queue_clear    [expr {$queue_east + $sram_width + $macro_halo}]
if {$corridor_west < $queue_clear} {
  error "floorplan: the M6 corridor from $corridor_west um reaches over the queue SRAMs, which end at $queue_clear um"
}
set band_south     [expr {$core_south + [lindex $corridor_open_band 0] * $core_height}]
set band_north     [expr {$core_south + [lindex $corridor_open_band 1] * $core_height}]
set m6             [[ord::get_db_tech] findLayer M6]
foreach {south north} [list 0 $band_south $band_north $die_height] {
  set blockage [odb::dbObstruction_create [ord::get_db_block] $m6 \
    [expr {round($corridor_west * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($north * $dbu)}]]
  $blockage setExceptPGNetsObstruction
}
puts [format "floorplan: M6 corridor of %.1f um at the inner edge, open from %.1f to %.1f um" \
  $corridor_width $band_south $band_north]

# Every second pair of M6 straps stops at the corridor, with its M5 vias
# there. The top's wires climb from the spine to M7 over the corridor on
# M6, and with the straps taking half of its tracks those jogs overflowed
# the top's global route (top-12 trials). The top's M7 straps still cross
# a strap of each rail every 5.4 um there.
proc corridor_straps {net_name} {
  global corridor_west dbu
  set net [[ord::get_db_block] findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M6" && [$sbox xMax] > round($corridor_west * $dbu)} {
        lappend straps $sbox
      }
    }
  }
  return $straps
}

proc via_top_layer {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [$via getTopLayer]
}

set corridor_x  [expr {round($corridor_west * $dbu)}]
set strap_pitch [expr {round($m6_strap_pitch * $dbu)}]
set first_strap [tcl::mathfunc::min {*}[lmap sbox [corridor_straps VDD] {$sbox yMin}]]
set shortened   0
set vias        0
foreach net_name {VDD VSS} {
  set ends {}
  foreach sbox [corridor_straps $net_name] {
    if {(([$sbox yMin] - $first_strap) / $strap_pitch) % 2 == 0} continue
    set swire [$sbox getSWire]
    lassign [list [$sbox xMin] [$sbox yMin] [$sbox yMax]] strap_west strap_south strap_north
    foreach via [$swire getWires] {
      if {![$via isVia] || [[via_top_layer $via] getName] ne "M6"} continue
      set x [expr {([$via xMin] + [$via xMax]) / 2}]
      set y [expr {([$via yMin] + [$via yMax]) / 2}]
      if {$x > $corridor_x && $y > $strap_south && $y < $strap_north} {
        odb::dbSBox_destroy $via
        incr vias
      }
    }
    set layer [$sbox getTechLayer]
    set shape [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    if {$strap_west < $corridor_x} {
      odb::dbSBox_create $swire $layer $strap_west $strap_south $corridor_x $strap_north $shape
    }
    lappend ends [list $strap_south $strap_north]
    incr shortened
  }

  # The supply pins copy the straps, so they are drawn again
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set boxes {}
    foreach box [$bpin getBoxes] {
      set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$box getTechLayer] getName] eq "M6" && [$box xMax] > $corridor_x && [list [$box yMin] [$box yMax]] in $ends} {
        lset shape 3 $corridor_x
      }
      if {[lindex $shape 1] < [lindex $shape 3]} {
        lappend boxes $shape
      }
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $boxes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
  }
}
puts "floorplan: $shortened M6 straps stop at the corridor, $vias of their vias removed"
