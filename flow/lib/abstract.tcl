# ============================================================================
# abstract.tcl : partition LEF and Liberty for one corner
# ============================================================================
# One corner a session: with several loaded, every view would carry the slow
# corner's clock-to-output. The constraints are read without input drivers,
# which the top adds itself.

source $::env(FLOW_DIR)/lib/open.tcl

set corner        [lindex $flow_corners 0]
set abstract_dir  $build_dir/abstract
file mkdir $abstract_dir

read_db $build_dir/3_place.odb
set ::sdc_drivers 0
read_constraints
set_layer_parasitics
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set note "estimate: written from the placed $design_name with ideal clocks and placement parasitics"

set liberty $abstract_dir/${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $liberty.body
set handle [open $liberty w]
puts $handle "/* $note, corner $corner */"
set body [open $liberty.body]
fcopy $body $handle
close $body
close $handle
file delete $liberty.body

if {$corner eq "SS"} {
  set lef $abstract_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef.body
  set handle [open $lef w]
  puts $handle "# $note"
  set body [open $lef.body]
  fcopy $body $handle
  close $body
  close $handle
  file delete $lef.body
}
puts "abstract: $design_name views written for $corner"
