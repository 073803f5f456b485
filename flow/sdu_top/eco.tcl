# ============================================================================
# eco.tcl : sdu_top timing repair after global placement
# ============================================================================

# ----------------------------------------------------------------------------
# Select region
# ----------------------------------------------------------------------------
# The region has held the select at the middle of the die through global
# placement. The detailed placer crashed on its group once repair had
# changed the group's cells, so the group and its region go here and the
# select's cells are legalized like any other.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# ----------------------------------------------------------------------------
# Row modules
# ----------------------------------------------------------------------------
# Each merge's lane chain passes the rows of partitions from south to north,
# one row module (g_row[r].u_row) a row, and so does the register bus
# (g_bus_row[r].u_bus_row). Global placement gathers a chain's rows in one
# place, so each row's cells move into the spine beside their own row of
# partitions, and legalization settles them. The last lane select register
# of each partition goes with the row that it drives, where its 48 loads
# are. Fences for them left the rest of the spine too little room, and
# global placement diverged.
set block        [ord::get_db_block]
set dbu          [[ord::get_db_tech] getDbUnitsPerMicron]
set partitions   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdu_part"} {
    lappend partitions $inst
  }
}
set west_column  [lsort -integer -index 1 [lmap inst $partitions {
  expr {[$inst getOrient] eq "R0" ? [list $inst [[$inst getBBox] yMin]] : [continue]}
}]]
set spine_west   [tcl::mathfunc::max {*}[lmap item $west_column {[[lindex $item 0] getBBox] xMax}]]
set spine_east   [tcl::mathfunc::min {*}[lmap inst $partitions {
  expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMin] : [continue]}
}]]
set moved 0
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[regexp {\.stage2_lane[01]_q\[(\d)\]} $plain -> partition]} {
    set row [expr {$partition % 4}]
  } elseif {![regexp {g_(?:bus_)?row\[(\d)\]\.u_(?:bus_)?row} $plain -> row]} {
    continue
  }
  set box  [[lindex $west_column $row 0] getBBox]
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, $spine_west), $spine_east - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "eco: $moved lane chain, lane select and register bus cells moved beside their rows"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port gets its own buffer beside the pin, so that the link inputs are
# buffered in the strips and the partition pins see a known driver.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design -max_utilization $max_repair_util

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_util \
  -repair_tns 100 -max_passes 10
