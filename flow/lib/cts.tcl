# ============================================================================
# cts.tcl : clock trees and timing repair on propagated clocks
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/clock_tree.tcl

read_db $build_dir/3_place.odb
read_constraints
set_layer_parasitics
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $repair_dont_use]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Root gates beside the clock pin
# ----------------------------------------------------------------------------
set row 0
foreach port $clock_root_gate_ports {
  set pin_box [[$block findBTerm $port] getBBox]
  set core    [$block getCoreArea]
  foreach gate [clock_gates_on [[$block findBTerm $port] getNet]] {
    set width [[$gate getMaster] getWidth]
    set x [expr {[$core xMax] - round($clock_gate_offset_um * $dbu) - $width}]
    set y [expr {[$pin_box yMin] + $row * round($row_height * $dbu)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: root gate %s at %.2f %.2f um" [$gate getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr row
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the nets
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, whose
# arrivals drift apart from the registers'. They rejoin at a leaf below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $clock_macro_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------------
pad_wide_cells
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_um \
  -repair_clock_nets

foreach entry $macro_clocks {
  lassign $entry iterm root_net
  set leaf [nearest_leaf_net $root_net $iterm]
  $iterm connect $leaf
}
puts "cts: SRAM clock pins hung on the register tree"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
pad_wide_cells
detailed_placement
check_placement -verbose
write_db $build_dir/4_1_tree.odb

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------
# Port delays follow the mean clock arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree cts_tree $report_dir/cts_tree.txt
report_slack_summary cts_tree

repair_design -max_utilization $max_repair_util
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_repair_util \
  -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_repair_util
global_connect

pad_wide_cells
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros cts
check_supplies cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_tree cts $report_dir/cts_clock.txt
report_slack_summary cts $report_dir/cts_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pin fanout} -format full_clock_expanded > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 30 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/cts_hold_paths.txt
report_design_area

write_db  $build_dir/4_cts.odb
