# ============================================================================
# power_rules.mk : idle power ratio, IR drop sum and layout rules
# ============================================================================
# Included by the top-level Makefile and run from the repository root.

POWER_TOP_NETLIST   ?= build/sdu_top/6_final.v
POWER_TOP_SPEF      ?= build/sdu_top/6_final.spef
POWER_PART_NETLIST  ?= build/sdu_part/6_final.v
POWER_PART_SPEF     ?= build/sdu_part/6_final.spef
POWER_BUILD         ?= build/power
POWER_THREADS       ?= 3
POWER_KIT_LIB       ?= build/kit/lib

# Development only: the top from its clock tree database, with placement
# parasitics, before it is routed.
POWER_DEV_TOP_ODB   ?= build/sdu_top/4_cts.odb
POWER_DEV_PART_LIB  ?= build/sdu_part/abstract_routed/sdu_part_SS.lib
POWER_BAD_RUNS      ?= $(POWER_BUILD)/final/gate

IR_PART_DIR         ?= build/signoff/sdu_part
IR_TOP_DIR          ?= build/signoff/sdu_top

RULES_PART_ODB      ?= build/sdu_part/6_final.odb
RULES_TOP_ODB       ?= build/sdu_top/6_final.odb
RULES_BUILD         ?= build/rules
RULES_BAD_TOP_ODB   ?= $(RULES_TOP_ODB)

CHECKS_BAD          ?= build/checks_bad

POWER_ARGS = --part-netlist $(POWER_PART_NETLIST) --part-spef $(POWER_PART_SPEF) \
             --lib-dir $(POWER_KIT_LIB) --threads $(POWER_THREADS)

.PHONY: check-power-ratio check-power-ratio-dev check-power-ratio-bad
.PHONY: check-ir-sum check-ir-sum-bad
.PHONY: check-rules check-rules-part check-rules-top check-rules-bad

# ----------------------------------------------------------------------------
# Idle power against load power, whole chip, standard cells at SS
# ----------------------------------------------------------------------------
check-power-ratio: $(FLOW_KIT_DIR)/lib.stamp
	$(PYTHON) scripts/power_ratio.py $(POWER_ARGS) --top-netlist $(POWER_TOP_NETLIST) \
	  --top-spef $(POWER_TOP_SPEF) --build $(POWER_BUILD)/final

# Not a sign-off figure: the top is taken before routing.
check-power-ratio-dev: $(FLOW_KIT_DIR)/lib.stamp
	$(PYTHON) scripts/power_ratio.py $(POWER_ARGS) --development --top-odb $(POWER_DEV_TOP_ODB) \
	  --part-libs $(POWER_DEV_PART_LIB) --build $(POWER_BUILD)/dev

# The idle run's activity replaced by a copy of the load run's, so that idle
# draws load power: the check must fail on the ratio. It reuses the runs of
# the last check-power-ratio (POWER_BAD_RUNS).
check-power-ratio-bad: $(FLOW_KIT_DIR)/lib.stamp
	mkdir -p $(CHECKS_BAD)/power_idle_busy
	ln -sf $(abspath $(POWER_BAD_RUNS))/workload.vcd $(CHECKS_BAD)/power_idle_busy/idle.vcd
	ln -sf $(abspath $(POWER_BAD_RUNS))/workload.vcd $(CHECKS_BAD)/power_idle_busy/workload.vcd
	sed 's/FIGURE load_/FIGURE idle_/' $(POWER_BAD_RUNS)/workload.log > $(CHECKS_BAD)/power_idle_busy/idle.log
	cp $(POWER_BAD_RUNS)/workload.log $(CHECKS_BAD)/power_idle_busy/workload.log
	$(PYTHON) scripts/power_ratio.py $(POWER_ARGS) --top-netlist $(POWER_TOP_NETLIST) \
	  --top-spef $(POWER_TOP_SPEF) --activity $(CHECKS_BAD)/power_idle_busy \
	  --build $(CHECKS_BAD)/power_idle_busy/run > $(CHECKS_BAD)/power_idle_busy/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_BAD)/power_idle_busy/check.log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL idle .* ratio" $(CHECKS_BAD)/power_idle_busy/check.log

# ----------------------------------------------------------------------------
# Static IR drop of the partition and the top, added per rail
# ----------------------------------------------------------------------------
check-ir-sum:
	$(PYTHON) scripts/ir_sum.py --part $(IR_PART_DIR) --top $(IR_TOP_DIR)

# The partition's worst VDD node lowered to 0.61 V (3.2% of the SS supply),
# more than the whole budget alone: the check must fail on VDD.
check-ir-sum-bad:
	rm -rf $(CHECKS_BAD)/power_ir_part
	mkdir -p $(CHECKS_BAD)/power_ir_part/ir
	cp $(IR_PART_DIR)/report.json $(CHECKS_BAD)/power_ir_part/
	cp $(IR_PART_DIR)/ir/VSS.voltage.csv $(CHECKS_BAD)/power_ir_part/ir/
	awk -F, 'BEGIN { OFS = "," } NR == 1 { print; next } \
	  !done && $$6 + 0 < 0.63 - 1e-4 { $$6 = "0.610000"; done = 1 } { print }' \
	  $(IR_PART_DIR)/ir/VDD.voltage.csv > $(CHECKS_BAD)/power_ir_part/ir/VDD.voltage.csv
	$(PYTHON) scripts/ir_sum.py --part $(CHECKS_BAD)/power_ir_part --top $(IR_TOP_DIR) \
	  > $(CHECKS_BAD)/power_ir_part/check.log 2>&1; status=$$?; cat $(CHECKS_BAD)/power_ir_part/check.log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL ir_sum VDD over" $(CHECKS_BAD)/power_ir_part/check.log

# ----------------------------------------------------------------------------
# Manufacturability rules on the final layouts
# ----------------------------------------------------------------------------
check-rules: check-rules-part check-rules-top

check-rules-part:
	$(PYTHON) scripts/rule_report.py --block sdu_part --odb $(RULES_PART_ODB) --build $(RULES_BUILD)

check-rules-top:
	$(PYTHON) scripts/rule_report.py --block sdu_top --odb $(RULES_TOP_ODB) --build $(RULES_BUILD)

# One wide cell pushed against its neighbour in the partition, and an M7
# wire in a reserved stripe of the top: each must fail on its own rule.
check-rules-bad:
	mkdir -p $(CHECKS_BAD)/rules_padding $(CHECKS_BAD)/rules_reserve
	$(PYTHON) scripts/rule_report.py --block sdu_part --odb $(RULES_PART_ODB) --build $(CHECKS_BAD)/rules_padding \
	  --spoil padding $(CHECKS_BAD)/rules_padding/sdu_part.odb
	$(PYTHON) scripts/rule_report.py --block sdu_part --odb $(CHECKS_BAD)/rules_padding/sdu_part.odb \
	  --build $(CHECKS_BAD)/rules_padding > $(CHECKS_BAD)/rules_padding/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_BAD)/rules_padding/check.log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL rule b padding" $(CHECKS_BAD)/rules_padding/check.log
	$(PYTHON) scripts/rule_report.py --block sdu_top --odb $(RULES_BAD_TOP_ODB) --build $(CHECKS_BAD)/rules_reserve \
	  --spoil reserve $(CHECKS_BAD)/rules_reserve/sdu_top.odb
	$(PYTHON) scripts/rule_report.py --block sdu_top --odb $(CHECKS_BAD)/rules_reserve/sdu_top.odb \
	  --build $(CHECKS_BAD)/rules_reserve > $(CHECKS_BAD)/rules_reserve/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_BAD)/rules_reserve/check.log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL rule c M7 reserve" $(CHECKS_BAD)/rules_reserve/check.log
