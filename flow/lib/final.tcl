# ============================================================================
# final.tcl : fill, final database and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/clock_tree.tcl

# A block that repairs its routed database (route_eco) finishes the ECO's
# database instead of the route stage's, and one with Vt swaps after its
# last route (route_eco_swap) the swap stage's.
set routed_db $build_dir/5_route.odb
if {[info exists ::route_eco] && $::route_eco} {
  set routed_db $build_dir/5_eco.odb
  if {[info exists ::route_eco_rounds] && $::route_eco_rounds > 1} {
    set routed_db $build_dir/5_eco2.odb
  }
}
if {[info exists ::route_eco_swap] && $::route_eco_swap} {
  set routed_db $build_dir/5_swap.odb
}
puts "final: from [file tail $routed_db]"
read_db $routed_db
set ::clock_tree_built 1
read_constraints
set_layer_parasitics

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
report_design_area
# Plain fillers only: decap cells dropped into a routed block can break
# spacing to the wires beside them. Each flavour has its own implant, so
# each gets its own fillers.
set fill_cells {}
foreach vt $vt_list {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_macros final
check_supplies final

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# One set of extraction rules serves both corners; the SPEF is read for
# each of them, or the fast corner keeps the slow corner's parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Routing obstructions
# ----------------------------------------------------------------------------
# Every wire and via is held against the routing blockages of its layer,
# such as a reserve of tracks kept for the next level.
proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc wires_in_obstructions {} {
  set block [ord::get_db_block]
  set blocked {}
  set supply_blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    dict lappend blocked [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$obstruction isExceptPGNetsObstruction]} {
      dict lappend supply_blocked [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $blocked]} {
    return
  }
  set crossings {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set last {}
      while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
          set last {}
          continue
        }
        if {$op ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT \
                      $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_JUNCTION]} continue
        set layer [$decoder getLayer]
        lassign [$decoder getPoint] x y
        set half [expr {[$layer getWidth] / 2}]
        set shape [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] && [llength $last] &&
            [lindex $last 2] eq [$layer getName]} {
          lassign $last lx ly
          set shape [list [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
            [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}]]
        }
        if {[dict exists $blocked [$layer getName]]} {
          foreach box [dict get $blocked [$layer getName]] {
            if {[boxes_overlap $shape $box]} {
              dict set crossings [$net getName] [$layer getName]
            }
          }
        }
        set last [list $x $y [$layer getName]]
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {![dict exists $supply_blocked [$layer getName]]} continue
        foreach blocked_box [dict get $supply_blocked [$layer getName]] {
          if {[boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $blocked_box]} {
            dict set crossings [$net getName] [$layer getName]
          }
        }
      }
    }
  }
  set counts [lmap layer [dict keys $blocked] {format "%s %d" $layer [llength [dict get $blocked $layer]]}]
  if {[dict size $crossings]} {
    set message "[dict size $crossings] nets cross a routing blockage, first [lrange [dict keys $crossings] 0 9]"
    # A block routed with violations kept (route_keep_violations) lists them
    # and goes on to its views, since its sign-off fails on them anyway.
    if {![info exists ::route_keep_violations] || !$::route_keep_violations} {
      error "final: $message"
    }
    set handle [open $::report_dir/final_blockage_crossings.txt w]
    dict for {net layer} $crossings {
      puts $handle "$net $layer"
    }
    close $handle
    puts "final: $message, listed in final_blockage_crossings.txt"
    return
  }
  puts "final: no wire in the routing blockages ([join $counts {, }])"
}
wires_in_obstructions

report_clock_tree final $report_dir/final_clock.txt
if {[llength [info procs report_clock_hierarchy]]} {
  report_clock_hierarchy final $report_dir/final_hierarchy.txt
}
report_slack_summary final $report_dir/final_timing.txt
report_trunk_layers final $report_dir/final_clock_layers.txt
report_checks -path_delay max -scenes SS -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pin fanout} -format full_clock_expanded > $report_dir/final_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 30 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
