# ============================================================================
# abstract.tcl : partition LEF and Liberty for one corner
# ============================================================================
# One corner a session: with several loaded, every view would carry the slow
# corner's clock-to-output. The constraints are read without input drivers,
# which the top adds itself.

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/corridor.tcl

set corner        [lindex $flow_corners 0]
set abstract_dir  $build_dir/abstract
file mkdir $abstract_dir

read_db $build_dir/3_place.odb
set ::sdc_drivers 0
read_constraints func 0
set_layer_parasitics
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set note "estimate: written from the placed $design_name with ideal clocks and placement parasitics"

set liberty $abstract_dir/${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $liberty.body
set body [open $liberty.body]
set model [read $body]
close $body
file delete $liberty.body

# Clock tree paths of a placed block
# Before the tree is built each clock gate drives its whole branch, and the
# model takes that unbuffered delay (about 1.7 ns) as the block's insertion
# delay. The top is timed with ideal clocks at this stage, so the insertion
# is set to 0 to match it; the routed block's views carry the real tree.
set tree_path {(timing_type : (?:max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\);)}
set zeroed [regsub -all $tree_path $model {\10.00000\20.00000\3} model]
puts "abstract: $zeroed clock tree path arcs set to 0"

set handle [open $liberty w]
puts $handle "/* $note, corner $corner */"
puts -nonewline $handle $model
close $handle

if {$corner eq "SS"} {
  write_abstract $abstract_dir/$design_name.lef
}
puts "abstract: $design_name views written for $corner"
