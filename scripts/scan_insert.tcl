# ============================================================================
# scan_insert.tcl : swap flip-flops for their scan twins
# ============================================================================
# SI stays open here; scan_stitch.tcl connects it after global placement.

set block        [ord::get_db_block]
set scan_enable  [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_insert: no scan_en net"
}

# ----------------------------------------------------------------------------
# Twin masters
# ----------------------------------------------------------------------------
set twins {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
      set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
      if {$twin eq "NULL"} {
        error "scan_insert: $name has no scan twin"
      }
      dict set twins $name $twin
    }
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [dict get $twins $master_name] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain} {
  error "scan_insert: $plain flip-flops have no scan twin"
}
puts "scan_insert: $swapped flip-flops swapped to scan flip-flops"
