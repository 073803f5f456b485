# ============================================================================
# synth.tcl : Yosys synthesis at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(FLOW_BLOCK)/setup.tcl

set build_dir   $::env(FLOW_BUILD)
set report_dir  $build_dir/reports
file mkdir $report_dir

set slow_libs   [kit_corner_libs SS]
set sram_libs   [kit_macro_libs SS]
set seq_lib     $kit_lib_dir/asap7sc7p5t_SEQ_${vt_primary}VT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach lib [concat $slow_libs $sram_libs $synth_black_box_libs] {
  yosys read_liberty -lib $lib
}

# Parameters keep their RTL defaults, as sign-off elaborates them. A
# hardened block enters as the cell of its Liberty view: its own source file
# is left out, so that slang takes the cell read above.
set slang_args [list --top $design_name -D SYNTHESIS --ignore-assertions]
set rtl_files {}
foreach file $::env(FLOW_RTL_FILES) {
  if {[file rootname [file tail $file]] ni $synth_black_boxes} {
    lappend rtl_files $file
  }
}
# A block that keeps some modules whole reads its hierarchy as written, and
# synthesis then flattens every other module.
if {[info exists synth_keep_modules] && [llength $synth_keep_modules]} {
  lappend slang_args --keep-hierarchy
}
yosys read_slang {*}$slang_args {*}$rtl_files
yosys setattr -unset init
yosys hierarchy -check -top $design_name
# Modules that stay whole, so that ABC cannot restructure across them
if {![info exists synth_keep_modules]} {
  set synth_keep_modules {}
}
# slang names each instance's module apart (NAME$path), hence the pattern.
foreach module $synth_keep_modules {
  yosys setattr -mod -set keep_hierarchy 1 "${module}*"
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No adder map and no ABC here: the full adders of the stock map are slow at
# this clock, and ABC maps the whole design once, below.
yosys synth -flatten -top $design_name -noabc
yosys opt_clean -purge

# Registers take the name of their output wire, so that sign-off and scan
# find the RTL's register names.
yosys splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt

set abc_constraints $build_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
yosys setundef -zero
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $abc_constraints -D $synth_period

yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
yosys insbuf -buf $buffer_cell A Y
yosys opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
yosys tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_args $liberty_args
foreach lib [concat $sram_libs $synth_black_box_libs] {
  lappend stat_args -liberty $lib
}
yosys tee -o $report_dir/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

set handle [open $report_dir/synth_stat.txt]
set stat [read $handle]
close $handle
if {[regexp {\n\s*(\d+)\s+\S+\s+cells\n} $stat -> cell_count]} {
  puts "synth: $design_name has $cell_count cells"
}
if {[regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat -> chip_area]} {
  puts "synth: $design_name chip area $chip_area um2"
}
