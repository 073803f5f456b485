# ============================================================================
# clock_hierarchy.tcl : clock insertion and skew at every sink
# ============================================================================
# One corner a session in sta, with the inputs of flat_timing.tcl from the
# environment. The latency of a sink is taken midway between its early and
# late arrival, as the flow's clock reports and sign-off's port budgets do.

set ::hier_check     clock_hierarchy
set ::hier_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set clocks           [hier_env HIER_CLOCKS "clk_core clk_link"]
set target_clock     [hier_env HIER_TARGET_CLOCK clk_core]
set insertion_target [hier_env HIER_INSERTION_TARGET 595]
set skew_target      [hier_env HIER_SKEW_TARGET 100]
set sink_allowance   [hier_env HIER_SINK_ALLOWANCE 0]
set judged           [hier_env HIER_JUDGE 1]
set failures         {}

report_worst_slack -max -digits 2 > $out_dir/setup.txt
puts "$::hier_check: timed ([elapsed] s)"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every input pin with the Liberty clock attribute on a register, latch or
# SRAM. all_registers -clock_pins gives only the pins with a clock-to-output
# arc, which leaves out the SRAMs' write clocks.
set clock_ports {}
proc clock_inputs {master} {
  if {![dict exists $::clock_ports $master]} {
    set names {}
    foreach lib_pin [get_lib_pins -quiet */$master/*] {
      if {[get_property $lib_pin is_clock] && [get_property $lib_pin direction] eq "input"} {
        lappend names [get_property $lib_pin name]
      }
    }
    dict set ::clock_ports $master [lsort -unique $names]
  }
  return [dict get $::clock_ports $master]
}

set sink_pins {}
foreach register [all_registers] {
  set name [get_full_name $register]
  foreach port [clock_inputs [get_property $register ref_name]] {
    lappend sink_pins [sta::find_pin $name/$port]
  }
}

# {clock {min max}} in ps for the rising edge of each clock at a pin
proc rising_latencies {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} continue
        if {$edge ne "^"} continue
        set latency [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {![dict exists $found $clock $side]} {
          dict set found $clock $side $latency
        } else {
          dict set found $clock $side [tcl::mathfunc::$side [dict get $found $clock $side] $latency]
        }
      }
      $paths finish
    }
  }
  return $found
}

proc level_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {$head in $::partitions ? $head : "top"}]
}

set arrivals {}
set unclocked {}
set multiple 0
set lines {}
foreach pin $sink_pins {
  set name [get_full_name $pin]
  set latencies [rising_latencies $pin]
  if {![dict size $latencies]} {
    lappend unclocked $name
    continue
  }
  if {[dict size $latencies] > 1} {
    incr multiple
  }
  dict for {clock sides} $latencies {
    if {![dict exists $sides min] || ![dict exists $sides max]} continue
    set early [dict get $sides min]
    set late  [dict get $sides max]
    set mid   [expr {($early + $late) / 2}]
    dict lappend arrivals $clock [list $mid [level_of $name] $name]
    lappend lines [format "%-9s %-9s %8.1f %8.1f %8.1f  %s" $clock [level_of $name] $mid $early $late $name]
  }
}
write_file $out_dir/sinks.txt "[join [lsort -index 2 -real -decreasing $lines] \n]\n"

# Expected sinks from the netlist text
set expected 0
dict for {level counts} $::hier_sequentials {
  set pins [expr {[dict get $counts flops] + [dict get $counts latches] + [dict get $counts sram_clocks]}]
  incr expected [expr {$level eq "partition" ? $pins * [llength $partitions] : $pins}]
}
set clocked [expr {[llength $sink_pins] - [llength $unclocked]}]

# ----------------------------------------------------------------------------
# Partition clock inputs
# ----------------------------------------------------------------------------
# The first cells behind each partition's clock pin, which mark the end of
# the top's own share of the tree.
proc partition_inputs {clock} {
  set found {}
  foreach instance $::partitions {
    set boundary [sta::find_pin $instance/$clock]
    if {$boundary eq "NULL"} continue
    set pins [$boundary connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      set name [get_full_name $pin]
      if {[$pin is_leaf] && [string match $instance/* $name] && [get_property $pin direction] eq "input"} {
        dict for {seen sides} [rising_latencies $pin] {
          if {$seen eq $clock && [dict exists $sides min] && [dict exists $sides max]} {
            lappend found [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
          }
        }
      }
    }
    $pins finish
  }
  return $found
}

# ============================================================================
# Summary
# ============================================================================
proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%6d %9.1f %9.1f %9.1f" [llength $values] $low $high [expr {$high - $low}]]
}

set label [hier_env HIER_LABEL "final databases"]
set table [list \
  "Clock insertion and skew through the hierarchy, $mode mode, $corner, $label" "" \
  "  top netlist        $top_netlist" \
  "  top SPEF           $top_spef" \
  "  partition netlist  $part_netlist" \
  "  partition SPEF     $part_spef" "" \
  "Latency in ps from the clock port to each sink, midway between early and late." ""]
lappend table [format "%-9s %-22s %6s %9s %9s %9s" Clock Level Sinks Min Max Skew]
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    lappend table [format "%-9s %-22s %6d" $clock "all sinks" 0]
    continue
  }
  set entries [dict get $arrivals $clock]
  set groups [list "all sinks" [lmap entry $entries {lindex $entry 0}]]
  set top_values [lmap entry $entries {if {[lindex $entry 1] ne "top"} continue; lindex $entry 0}]
  set part_values [lmap entry $entries {if {[lindex $entry 1] eq "top"} continue; lindex $entry 0}]
  lappend groups "top registers" $top_values "partition sinks" $part_values
  foreach instance $partitions {
    lappend groups "  $instance" [lmap entry $entries {if {[lindex $entry 1] ne $instance} continue; lindex $entry 0}]
  }
  lappend groups "partition clock inputs" [partition_inputs $clock]
  foreach {group values} $groups {
    if {![llength $values]} {
      lappend table [format "%-9s %-22s %6d" $clock $group 0]
      continue
    }
    lappend table [format "%-9s %-22s %s" $clock $group [spread $values]]
  }
}
lappend table "" \
  [format "Sinks: %d clock pins in the netlists, %d on registers and SRAMs found, %d clocked, %d with two clocks" \
    $expected [llength $sink_pins] $clocked $multiple]
foreach name [lrange $unclocked 0 9] {
  lappend table "  unclocked $name"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {abs($expected - $clocked) > $sink_allowance} {
  lappend failures "$clocked clocked sinks against $expected clock pins in the netlists (allowance $sink_allowance)"
}
if {![dict exists $arrivals $target_clock]} {
  lappend failures "no sink of $target_clock found"
} elseif {$judged} {
  set values [lmap entry [dict get $arrivals $target_clock] {lindex $entry 0}]
  set insertion [tcl::mathfunc::max {*}$values]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
  if {$insertion > $insertion_target} {
    lappend failures [format "%s insertion %.1f ps at %s, target %s ps" $target_clock $insertion $corner $insertion_target]
  }
  if {$skew > $skew_target} {
    lappend failures [format "%s skew %.1f ps at %s, target %s ps" $target_clock $skew $corner $skew_target]
  }
  if {![llength $failures]} {
    lappend table [format "ok   clock_hierarchy: %s insertion %.1f ps (target %s), skew %.1f ps (target %s) at %s" \
      $target_clock $insertion $insertion_target $skew $skew_target $corner]
  }
} elseif {![llength $failures]} {
  lappend table "ok   clock_hierarchy: every sink clocked at $corner, targets not judged at this corner"
}
foreach failure $failures {
  lappend table "FAIL clock_hierarchy: $failure"
}
write_file $out_dir/summary.txt "[join $table \n]\n"
puts [join $table \n]
exit [expr {[llength $failures] ? 1 : 0}]
