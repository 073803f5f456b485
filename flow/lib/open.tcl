# ============================================================================
# open.tcl : OpenROAD session set-up and stage checks
# ============================================================================

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(FLOW_BLOCK)/setup.tcl

set build_dir   $::env(FLOW_BUILD)
set report_dir  $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Corners and views
# ----------------------------------------------------------------------------
# Setup is repaired at SS; FF is loaded beside it for hold. The abstract
# writes one corner a session, so FLOW_CORNERS can name a single one.
set flow_corners {SS FF}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set flow_corners $::env(FLOW_CORNERS)
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib [concat [kit_corner_libs $corner] [kit_macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
  foreach lib $block_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A pattern in the SDC that matches nothing stops the stage.
rename ::sta::sta_warn ::sta::flow_sta_warn
set ::flow_unmatched {}
proc ::sta::sta_warn {id msg} {
  if {[string match "* not found*" $msg]} {
    lappend ::flow_unmatched "STA-$id $msg"
  }
  ::sta::flow_sta_warn $id $msg
}

# The flow times the functional mode with scan_en free; views for the next
# level are written with it held, as sign-off does.
proc read_constraints {{mode func} {free_scan_en 1}} {
  global sdc_file
  set ::flow_unmatched {}
  set ::SIGNOFF_MODE $mode
  set ::flow_free_scan_en $free_scan_en
  read_sdc $sdc_file
  if {[llength $::flow_unmatched]} {
    error "$sdc_file matches nothing for: [join $::flow_unmatched {; }]"
  }
}

proc set_layer_parasitics {} {
  global clock_layers
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source $::env(FLOW_DIR)/$::env(FLOW_BLOCK)/clock.tcl
}

# ----------------------------------------------------------------------------
# Placement padding
# ----------------------------------------------------------------------------
# Every master with five or more signal pins gets one site on each side.
# The setting lives in the session only, so this runs before every
# legalization of every stage.
proc pad_wide_cells {} {
  global padding_min_pins padding_sites
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= $padding_min_pins} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
  return [llength $padded]
}
# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------
proc check_constrained {stage} {
  global report_dir
  set report $report_dir/${stage}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set faults {}
  foreach pattern {{(\d+) unconstrained endpoints?} {(\d+) unclocked register} {(\d+) register/latch pins? with no clock}} {
    if {[regexp $pattern $text line count] && $count > 0} {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    error "$stage: [join $faults {, }] (see $report)"
  }
  puts "$stage: every endpoint is constrained"
}

proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "$stage: illegal macro placement: [join $faults {; }]"
  }
  puts "$stage: [llength $macros] macros placed legally"
}

# The grid itself is traced only where every cell sits on a row.
proc check_supplies {stage {trace_grid 1}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "$stage: [llength $faults] supply pins are unconnected, first [lrange $faults 0 9]"
  }
  if {!$trace_grid} {
    puts "$stage: every supply pin is on its supply net"
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
      error "$stage: the $net grid does not reach every supply pin"
    }
  }
  puts "$stage: every supply pin reaches the grid"
}

# ----------------------------------------------------------------------------
# Slack summary
# ----------------------------------------------------------------------------
proc report_slack_summary {stage {file ""}} {
  global flow_corners
  set lines {}
  foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s %-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts [join $lines \n]
  if {$file ne ""} {
    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
  }
}
