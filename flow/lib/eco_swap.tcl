# ============================================================================
# eco_swap.tcl : Vt swaps on the repaired, routed database
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl

# The full route after the ECO's repair moves slack by up to 20 ps, so a
# few paths and slew pins can miss by little. Each flavour of a cell has the
# same footprint and pins, so a swap to SLVT needs no placement or wire
# change and the ECO's extracted parasitics stay valid. A flop whose QN is
# over the slew limit needs a larger cell, which this stage cannot place.
# A block without a route ECO swaps on the route stage's database, whose
# parasitics the ECO's extraction session writes (FLOW_ECO_EXTRACT=1).
set swap_input 5_eco
if {[info exists ::route_eco_rounds] && $::route_eco_rounds > 1} {
  set swap_input 5_eco2
}
if {![info exists ::route_eco] || !$::route_eco} {
  set swap_input 5_route
}
read_db $build_dir/$swap_input.odb
set ::clock_tree_built 1
read_constraints func 0
set_layer_parasitics
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/$swap_input.spef
}
report_slack_summary "swap routed"

set block [ord::get_db_block]
set swapped {}

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} faster]} {
    return NULL
  }
  return [[ord::get_db] findMaster $faster]
}

proc swap_instance {inst} {
  global swapped
  if {[$inst isDoNotTouch] || [dict exists $swapped [$inst getName]]} {
    return 0
  }
  set master [faster_master $inst]
  if {$master eq "NULL"} {
    return 0
  }
  dict set swapped [$inst getName] [[$inst getMaster] getName]
  $inst swapMaster $master
  return 1
}

proc driver_instance {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
for {set pass 0} {$pass < 3} {incr pass} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set inst [driver_instance $pin]
    if {$inst ne "NULL"} {
      lappend drivers $inst
    }
  }
  if {![llength $drivers]} break
  set count 0
  foreach inst [lsort -unique $drivers] {
    incr count [swap_instance $inst]
  }
  puts "swap: slew pass $pass, [llength [lsort -unique $drivers]] drivers of violating pins, $count swapped"
  if {!$count} break
}
puts "swap slew: [sta::max_slew_violation_count] max slew violations left"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Every cell on a missing path goes to SLVT, worst path first, until the
# path meets the margin or has no cell left to swap.
set swap_setup_margin 3.0
for {set pass 0} {$pass < 20} {incr pass} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || [get_property $path slack] >= $swap_setup_margin} break
  set count 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
      incr count [swap_instance $inst]
    }
  }
  puts [format "swap: setup pass %d, %.1f ps at %s, %d swapped" $pass \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] $count]
  if {!$count} break
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The ECO repairs hold before its full route, and that route can leave
# short paths a few ps under at FF (seven scan inputs at -4.0 ps in run
# part-30). A hold buffer would need a route again, and an incremental
# route of 26 nets around 13 hold buffers stopped on a broken lane net
# (part-31 trial), so hold is repaired here, after the last route, with
# slower flavours of the same footprint: on each path under the margin,
# the first cell from the launching register on whose output the setup
# slack is at least 25 ps goes one flavour slower (SLVT to LVT, LVT to
# RVT). A swap drops the parasitics of the cell's nets in this session, so
# the routed parasitics are read again after each pass, and every figure
# below is on the extracted wires.
set swap_hold_margin      3.0
set swap_hold_setup_floor 25.0
set slowed {}

proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return [[ord::get_db] findMaster $slower]
  }
  return NULL
}

proc read_routed_parasitics {} {
  global flow_corners build_dir swap_input
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/$swap_input.spef
  }
}

read_routed_parasitics
for {set pass 0} {$pass < 4} {incr pass} {
  set plans {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $swap_hold_margin -sort_by_slack] {
    set names {}
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_property $point pin]]
    }
    lappend plans $names
  }
  if {![llength $plans]} break
  set planned {}
  foreach names $plans {
    foreach name $names {
      set pin [sta::find_pin $name]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $swapped [$inst getName]]} continue
      if {[dict exists $planned [$inst getName]]} break
      set slack [get_property $pin slack_max]
      if {[slower_master $inst] eq "NULL" || $slack eq "" || $slack < $swap_hold_setup_floor} continue
      dict set planned [$inst getName] $inst
      break
    }
  }
  dict for {name inst} $planned {
    if {![dict exists $slowed $name]} {
      dict set slowed $name [[$inst getMaster] getName]
    }
    $inst swapMaster [slower_master $inst]
  }
  read_routed_parasitics
  set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  puts [format "swap: hold pass %d, %d paths under %.1f ps, %d cells slowed, worst hold now %.1f ps at %s" \
    $pass [llength $plans] $swap_hold_margin [dict size $planned] [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
  if {![dict size $planned]} break
}
puts "swap hold: [dict size $slowed] cells slowed"

report_slack_summary "swap final" $report_dir/swap_timing.txt
puts "swap final: [sta::max_slew_violation_count] max slew, [sta::max_capacitance_violation_count] max capacitance violations"
set handle [open $report_dir/swap_cells.txt w]
dict for {name master} $swapped {
  puts $handle "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $handle
puts "swap: [dict size $swapped] cells to SLVT"
set handle [open $report_dir/swap_hold_cells.txt w]
dict for {name master} $slowed {
  puts $handle "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $handle

write_db $build_dir/5_swap.odb
