# ============================================================================
# eco.tcl : sdu_top timing repair after global placement
# ============================================================================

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
