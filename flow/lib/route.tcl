# ============================================================================
# route.tcl : global route, antennas and detailed route
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set_dont_use [get_lib_cells $repair_dont_use]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# M1 serves pin access only. The clock layers bind only the nets above the
# last buffer level: the router counts a net with a register clock pin as a
# leaf, which routes on the signal layers.
set bottom_layer   M2
set top_layer      [lindex $signal_layers 1]
set layer_adjust   0.25

set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjust
if {[info exists top_layer_adjust]} {
  set_global_routing_layer_adjustment $top_layer $top_layer_adjust
}
puts "route: signals on $bottom_layer-$top_layer, clock trunks on [join $clock_layers -]"

# A block whose hardened blocks route closer to their edges than their
# floorplan views show blocks those edges itself.
if {[llength [info procs guard_partition_edges]]} {
  guard_partition_edges
}

# Clock port stubs
# A clock port's net runs only from its pin to the port buffer beside it.
# The tree's double spacing cannot be met there with signal pins on the
# next tracks (four M4 spacing markers that the detailed router never
# cleared, run part-29), so these nets take the default rule.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  puts "route: [$net getName] routed with the default rule from its pin"
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow stops the stage, and the congestion report shows where, unless
# the block leaves the rest to the detailed router (route_allow_congestion)
# after a number of overflow iterations of its own.
set global_route_options {}
if {[info exists ::route_congestion_iterations]} {
  lappend global_route_options -congestion_iterations $::route_congestion_iterations
}
if {[info exists ::route_allow_congestion] && $::route_allow_congestion} {
  lappend global_route_options -allow_congestion
}
# The critical nets' layers are chosen by resistance, not by via count
if {[info exists ::route_critical_nets] && $::route_critical_nets > 0} {
  lappend global_route_options -resistance_aware -critical_nets_percentage $::route_critical_nets
}
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose {*}$global_route_options

estimate_parasitics -global_routing
report_slack_summary route_global

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# Only paths that the global route made worse are touched. Each move is
# legalized with the padding and its nets are routed again. Hold is
# repaired a second time because the first round's buffers were timed on
# estimated wires, and lost up to 9 ps of margin once routed.
# A block whose repairs land where the incremental router finds no room
# (route_incremental 0) is routed again in full after each round.
proc route_after_repair {} {
  global report_dir route_incremental global_route_options
  if {$route_incremental} {
    global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt {*}$global_route_options
  } else {
    global_route -congestion_report_file $report_dir/route_congestion_repair.rpt {*}$global_route_options
  }
}
if {$route_incremental} {
  global_route -start_incremental
}
repair_design -max_utilization $max_repair_util
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_repair_util \
  -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_repair_util
pad_wide_cells
detailed_placement
route_after_repair

estimate_parasitics -global_routing
if {$route_incremental} {
  global_route -start_incremental
}
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_repair_util
pad_wide_cells
detailed_placement
route_after_repair
global_connect

estimate_parasitics -global_routing
report_slack_summary route_repair $report_dir/route_global_timing.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The layer range is the one set above, with M1 for pin access. A block
# that the router cannot finish clean stops after route_drc_iterations and,
# with route_keep_violations, goes on to its final views, where sign-off
# counts what is left.
set detailed_route_options {}
if {[info exists ::route_drc_iterations]} {
  lappend detailed_route_options -droute_end_iter $::route_drc_iterations
}
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1 {*}$detailed_route_options

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_db $build_dir/5_route_failed.odb
  if {![info exists ::route_keep_violations] || !$::route_keep_violations} {
    error "route: detailed routing ended with $violations violations (see $report_dir/route_drc.rpt)"
  }
  puts "route: detailed routing ended with $violations violations, kept for sign-off (see $report_dir/route_drc.rpt)"
}

check_antennas -report_file $report_dir/route_antennas.txt
if {![design_is_routed -verbose]} {
  error "route: some nets are not routed"
}
report_design_area

write_db $build_dir/5_route.odb
