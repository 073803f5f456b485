# ============================================================================
# final.tcl : fill, final database and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/clock_tree.tcl

read_db $build_dir/5_route.odb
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

report_clock_tree final $report_dir/final_clock.txt
report_slack_summary final $report_dir/final_timing.txt
report_trunk_layers final $report_dir/final_clock_layers.txt
report_checks -path_delay max -scenes SS -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pin fanout} -format full_clock_expanded > $report_dir/final_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 30 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
