# ============================================================================
# clock.tcl : sdu_part clock wiring estimate
# ============================================================================

# The trunks route on M5 and M6, whose resistance is far below the
# platform's clock estimate, so the clock nets are estimated on M5.
set_wire_rc -clock -layer M5
