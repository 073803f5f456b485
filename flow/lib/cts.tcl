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
# A block whose clock.tcl builds its own trunks hands the tree builder only
# the nets below them, or the trunks would be buffered again.
set tree_net_options {}
if {[llength [info procs build_clock_trunks]]} {
  set tree_net_options [list -clk_nets [build_clock_trunks]]
}

pad_wide_cells
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_um \
  -repair_clock_nets \
  {*}$tree_net_options

# Each SRAM clock pin gets a buffer of its own beside the nearest leaf
# buffer, on the same parent net, so that the SRAM sees the registers'
# latency without loading their leaf net. Hung straight on the leaf, the
# SRAM pin pushed its registers' clock slew to 76 ps at TT.
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root_net
  set leaf   [nearest_leaf_net $root_net $iterm]
  set driver [net_driver_inst $leaf]
  if {$driver eq "" || ![is_tree_cell $driver]} {
    $iterm connect $leaf
    continue
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_macro_$index"]
  set net    [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: SRAM clock pins on $index buffers of their own"
puts "cts: [lower_stray_sinks] registers moved from trunk nets to leaf nets"

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------
# The clock pins are on M4, and the router lets a net with a port use the
# port's layer, so a long port net runs on M4 below the trunk layers. A
# buffer beside each clock pin keeps the port net to pin access; every
# sink of the clock gains the same delay. A block that builds its own
# trunks has its root buffers at the pins already.
set port_clocks [expr {[llength [info procs build_clock_trunks]] ? {} : [clock_ports]}]
foreach bterm $port_clocks {
  set port_net [$bterm getNet]
  set name     [$bterm getName]
  set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] "clkbuf_port_$name"]
  set net      [odb::dbNet_create $block "clknet_port_$name"]
  $net setSigType CLOCK
  foreach load [$port_net getITerms] {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin_box [$bterm getBBox]
  set core    [$block getCoreArea]
  set master  [$buffer getMaster]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: clock port $name buffered at its pin"
}

if {[info exists ::clock_delay_link]} {
  shrink_delay_chains $::clock_delay_link
}

if {[llength [info procs balance_clock_branches]]} {
  balance_clock_branches
}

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
if {[llength [info procs report_clock_hierarchy]]} {
  report_clock_hierarchy cts $report_dir/cts_hierarchy.txt
}
report_slack_summary cts $report_dir/cts_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pin fanout} -format full_clock_expanded > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 30 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/cts_hold_paths.txt
report_design_area

write_db  $build_dir/4_cts.odb
