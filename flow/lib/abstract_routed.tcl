# ============================================================================
# abstract_routed.tcl : routed partition LEF and Liberty for one corner
# ============================================================================
# One corner a session, as for the placed views. The clocks are propagated
# through the routed tree with extracted wires, so the clock tree path arcs
# carry the real insertion delay. The constraints are read without input
# drivers, because write_timing_model counts the clock port's driver into
# every arc, and without the tree's reference pins, whose input delays
# the model would replace.

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/corridor.tcl

set corner        [lindex $flow_corners 0]
set abstract_dir  $build_dir/abstract_routed
file mkdir $abstract_dir

read_db $build_dir/6_final.odb
set ::sdc_drivers 0
read_constraints func 0
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
set note "written from the routed $design_name with propagated clocks and extracted parasitics"

set liberty $abstract_dir/${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $liberty.body
set handle [open $liberty w]
puts $handle "/* $note, corner $corner */"
set body [open $liberty.body]
fcopy $body $handle
close $body
close $handle
file delete $liberty.body

# Tree arcs, in the library's time unit
set body [open $liberty]
set model [read $body]
close $body
set tree_path {timing_type : (max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\)}
foreach {match side value} [regexp -all -inline -- $tree_path $model] {
  puts "abstract_routed: $corner $side clock tree path $value"
}

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract $abstract_dir/$design_name.lef
}
puts "abstract_routed: $design_name views written for $corner"
