# ============================================================================
# floorplan.tcl : netlist to floorplan, scan flops and grid
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl

read_verilog $build_dir/1_synth.v
link_design $design_name
read_constraints
check_constrained floorplan_netlist

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
source scripts/scan_insert.tcl

# ----------------------------------------------------------------------------
# Areas for the outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Block floorplan
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/$::env(FLOW_BLOCK)/floorplan.tcl

global_connect
check_macros floorplan
check_supplies floorplan

set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build_dir/2_floorplan.odb
write_verilog $build_dir/2_floorplan.v
