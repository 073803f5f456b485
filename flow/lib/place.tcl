# ============================================================================
# place.tcl : global placement and scan stitch
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl

read_db $build_dir/2_floorplan.odb
read_constraints
set_layer_parasitics
# M1 serves pin access only, so estimates route from M2 up
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
set_dont_use [get_lib_cells $repair_dont_use]

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
puts "place: [pad_wide_cells] masters padded"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set place_modes {-timing_driven}
if {$place_routability} {
  lappend place_modes -routability_driven
}
global_placement {*}$place_modes -density $place_density

# A block that moves cells of its own after global placement does so ahead
# of the stitch, which orders the chains by place.
if {[llength [info procs arrange_placement]]} {
  arrange_placement
}
source scripts/scan_stitch.tcl
global_connect

check_constrained place_global
check_macros place_global
check_supplies place_global 0
write_db $build_dir/3_1_global.odb
