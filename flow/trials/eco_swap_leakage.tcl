# ============================================================================
# eco_swap_leakage.tcl : Vt swaps with leakage recovery, not in the build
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

proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return [[ord::get_db] findMaster $slower]
  }
  return NULL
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
# A swap drops the parasitics of the cell's nets in this session, so the
# routed parasitics are read again after each pass, and every figure below
# is on the extracted wires.
proc read_routed_parasitics {} {
  global flow_corners build_dir swap_input
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/$swap_input.spef
  }
}

proc path_instances {paths} {
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL"} {
        lappend names [$inst getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Every logic cell on every path under the margin goes to SLVT, all such
# paths in each pass, until no path under the margin has a cell left to
# swap. A path whose cells are all SLVT already (the partition's lane
# feedthroughs) is left as it is and does not stop the others.
set swap_setup_margin 3.0
read_routed_parasitics
for {set pass 0} {$pass < 10} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $swap_setup_margin -sort_by_slack]
  if {![llength $paths]} break
  set count [llength $paths]
  set names [path_instances $paths]
  set swaps 0
  foreach name $names {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} {
      incr swaps [swap_instance $inst]
    }
  }
  read_routed_parasitics
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts [format "swap: setup pass %d, %d paths under %.1f ps, %d swapped, worst setup now %.1f ps at %s" \
    $pass $count $swap_setup_margin $swaps [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  if {!$swaps} break
}

# ----------------------------------------------------------------------------
# Leakage
# ----------------------------------------------------------------------------
# At SS the standard cells' leakage is about 40% of the block's idle power,
# and most of it is in SLVT cells. Every logic cell whose outputs keep at
# least the leakage margin of setup slack goes one flavour slower (SLVT to
# LVT, LVT to RVT). Registers, clock gates and clock buffers keep their
# flavour, so the tree is unchanged, and so do the cells that this stage
# has just made faster and cells without a timed path. So do the cells of
# any path from or to a port: its slack is taken against the port's budget,
# and the level above may use the rest (the lane chain through the
# partitions is timed flat, where it misses). A cell of a path that then
# falls under the leakage floor goes back, and so does the driver of a pin
# over the slew limit, so that sign-off's extraction keeps some margin.
set swap_leakage_margin 80.0
set swap_leakage_floor  25.0
set recovered {}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc output_setup_slack {inst} {
  set worst ""
  foreach pin [output_pins $inst] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cells of port paths, traced through the netlist: forward from every
# input port that is not a clock and backward from every output port,
# through logic cells only, so that registers, clock gates and macros end
# the trace.
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential]}]
}

proc port_path_cells {} {
  set block [ord::get_db_block]
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward $net
    }
  }
  set visited {}
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![logic_cell $inst] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend forward $next
        }
      }
    }
  }
  set visited {}
  set traced {}
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![logic_cell $inst] || [dict exists $traced [$inst getName]]} continue
      dict set traced [$inst getName] 1
      dict set seen [$inst getName] 1
      foreach in [$inst getITerms] {
        set next [$in getNet]
        if {[$in isInputSignal] && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend backward $next
        }
      }
    }
  }
  return $seen
}

set port_cells [port_path_cells]
puts "swap leakage: [dict size $port_cells] logic cells on port paths keep their flavour"

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {[dict exists $swapped [$inst getName]] || [on_clock_net $inst]} continue
  if {[slower_master $inst] eq "NULL"} continue
  set slack [output_setup_slack $inst]
  if {$slack ne "" && $slack >= $swap_leakage_margin && ![dict exists $port_cells [$inst getName]]} {
    lappend candidates $inst
  }
}
foreach inst $candidates {
  dict set recovered [$inst getName] [[$inst getMaster] getName]
  $inst swapMaster [slower_master $inst]
}
read_routed_parasitics
for {set pass 0} {$pass < 6} {incr pass} {
  set back {}
  foreach name [path_instances [find_timing_paths -path_delay max -group_path_count 1000 \
                                  -endpoint_path_count 1 -slack_max $swap_leakage_floor -sort_by_slack]] {
    if {[dict exists $recovered $name]} {
      lappend back $name
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set inst [driver_instance $pin]
    if {$inst ne "NULL" && [dict exists $recovered [$inst getName]]} {
      lappend back [$inst getName]
    }
  }
  set back [lsort -unique $back]
  foreach name $back {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster [dict get $recovered $name]]
    dict unset recovered $name
  }
  read_routed_parasitics
  puts [format "swap: leakage pass %d, %d cells one flavour slower, %d put back" \
    $pass [dict size $recovered] [llength $back]]
  if {![llength $back]} break
}
puts "swap leakage: [dict size $recovered] cells one flavour slower, margin $swap_leakage_margin ps, floor $swap_leakage_floor ps"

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
# RVT). The routed parasitics are read again after each pass.
set swap_hold_margin      3.0
set swap_hold_setup_floor 25.0
set slowed {}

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

set handle [open $report_dir/swap_leakage_cells.txt w]
dict for {name master} $recovered {
  puts $handle "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $handle

write_db $build_dir/5_swap.odb
