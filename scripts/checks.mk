# ============================================================================
# checks.mk : scan shift and reset X checks of both levels
# ============================================================================
# Included by the top-level Makefile and run from the repository root.

CHECK_BUILD      ?= build/checks
CHECK_MODELS     := models/fakeregfile_128x64.v models/fakeregfile_64x64.v
SCAN_SIM_PART    ?= icarus
SCAN_SIM_TOP     ?= verilator
# The netlists that the scan checks read: the placed ones in CI, the final
# ones in make signoff.
CHECK_STAGE      ?= 3_place

.PHONY: check-scan-part check-scan-top check-scan-bad
.PHONY: check-reset-part check-reset-top check-reset-bad

# ----------------------------------------------------------------------------
# Scan shift through every chain of the placed netlists
# ----------------------------------------------------------------------------
check-scan-part: build/sdu_part/3_place.odb
	$(PYTHON) scripts/scan_flush.py build/sdu_part/$(CHECK_STAGE).v build/sdu_part/sdu_part.scandef \
	  --models $(CHECK_MODELS) --simulator $(SCAN_SIM_PART) --build $(CHECK_BUILD)/scan_part

# Every top chain runs through the placed partition netlist of all eight
# instances, so its length is the top's own cells and eight partition chains.
check-scan-top: build/sdu_top/3_place.odb build/sdu_part/3_place.odb
	$(PYTHON) scripts/scan_flush.py build/sdu_top/$(CHECK_STAGE).v build/sdu_top/sdu_top.scandef \
	  --part-netlist build/sdu_part/$(CHECK_STAGE).v --part-scandef build/sdu_part/sdu_part.scandef \
	  --models $(CHECK_MODELS) --simulator $(SCAN_SIM_TOP) --build $(CHECK_BUILD)/scan_top

# The placed partition with chain 3 cut at its 200th cell: the check must fail.
check-scan-bad: build/sdu_part/3_place.odb
	mkdir -p build/checks_bad
	$(PYTHON) scripts/scan_flush.py build/sdu_part/3_place.v build/sdu_part/sdu_part.scandef \
	  --break-chain 3 200 build/checks_bad/scan_cut_part.v --build $(CHECK_BUILD)/scan_bad
	$(PYTHON) scripts/scan_flush.py build/checks_bad/scan_cut_part.v build/sdu_part/sdu_part.scandef \
	  --models $(CHECK_MODELS) --simulator $(SCAN_SIM_PART) --build $(CHECK_BUILD)/scan_bad

# ----------------------------------------------------------------------------
# Control outputs known after reset, synthesized netlists from an all-X start
# ----------------------------------------------------------------------------
check-reset-part: build/sdu_part/1_synth.v
	$(PYTHON) scripts/reset_xcheck.py build/sdu_part/1_synth.v --top sdu_part \
	  --models $(CHECK_MODELS) --build $(CHECK_BUILD)/reset_part

check-reset-top: build/sdu_top/1_synth.v build/sdu_part/1_synth.v
	$(PYTHON) scripts/reset_xcheck.py build/sdu_part/1_synth.v build/sdu_top/1_synth.v --top sdu_top \
	  --models $(CHECK_MODELS) --build $(CHECK_BUILD)/reset_top

# The synthesized partition with X on the D pin of the flop behind
# head_valid[0]: the check must fail.
check-reset-bad: build/sdu_part/1_synth.v
	mkdir -p build/checks_bad
	$(PYTHON) scripts/reset_xcheck.py build/sdu_part/1_synth.v --top sdu_part \
	  --spoil "head_valid[0]" build/checks_bad/reset_x_part.v --build $(CHECK_BUILD)/reset_bad
	$(PYTHON) scripts/reset_xcheck.py build/checks_bad/reset_x_part.v --top sdu_part \
	  --models $(CHECK_MODELS) --build $(CHECK_BUILD)/reset_bad
