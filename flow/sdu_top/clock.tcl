# ============================================================================
# clock.tcl : sdu_top clock wiring estimate
# ============================================================================

# The trunk runs up the spine on M6 and M7, far below the platform's clock
# resistance, so the clock nets are estimated on M6.
set_wire_rc -clock -layer M6
