# ============================================================================
# repair.tcl : timing repair and legalization after global placement
# ============================================================================
# A session of its own: the stitch destroys and creates instances, and a
# timer that saw the netlist before it has failed in repair_design on stale
# pins (ORD-2018).

source $::env(FLOW_DIR)/lib/open.tcl

read_db $build_dir/3_1_global.odb
read_constraints
set_layer_parasitics
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
set_dont_use [get_lib_cells $repair_dont_use]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack_summary place_global
source $::env(FLOW_DIR)/$::env(FLOW_BLOCK)/eco.tcl
global_connect
write_db $build_dir/3_2_repair.odb

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
pad_wide_cells
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros place
check_supplies place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack_summary place $report_dir/place_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pin fanout} -format full_clock_expanded > $report_dir/place_setup_paths.txt
report_checks -path_delay max -scenes SS -group_path_count 200 -format end > $report_dir/place_setup_endpoints.txt
report_checks -path_delay min -scenes FF -group_path_count 10 > $report_dir/place_hold_paths.txt
report_design_area

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
