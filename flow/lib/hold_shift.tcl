# ============================================================================
# hold_shift.tcl : hold repair under the scan shift constraints
# ============================================================================
# In the functional mode a scan path between the link and core clocks is a
# crossing without a hold check, and in shift mode it is an ordinary path
# at 100 MHz. The tree's functional repair therefore leaves these paths,
# and this session repairs them under the shift constraints.

source $::env(FLOW_DIR)/lib/open.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints shift
set_layer_parasitics
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $repair_dont_use]

estimate_parasitics -placement
report_slack_summary cts_shift

# The routing stage repairs hold under the functional constraints only, and
# a shift path lost up to 49 ps there (run part-06), so this pass leaves a
# margin of its own.
set shift_hold_margin [expr {[info exists ::shift_hold_margin] ? $::shift_hold_margin : $cts_hold_margin}]
repair_timing -hold -hold_margin $shift_hold_margin -max_utilization $max_repair_util
global_connect

pad_wide_cells
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies cts_shift

estimate_parasitics -placement
report_slack_summary cts_shift $report_dir/cts_shift_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  > $report_dir/cts_shift_hold_paths.txt

write_db $build_dir/4_cts.odb
