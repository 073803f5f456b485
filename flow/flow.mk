# ============================================================================
# flow.mk : implementation stages of sdu_part and sdu_top
# ============================================================================
# Included by the top-level Makefile and run from the repository root. Every
# stage reads the previous stage's database under build/BLOCK/ and is redone
# when the content of its committed inputs changes: each stage depends on a
# hash file that is rewritten only when the hashes of its inputs differ.

# The routers' results depend on the thread count, so each level keeps the
# count of its recorded runs. FLOW_THREADS overrides both.
FLOW_THREADS_sdu_part ?= $(or $(FLOW_THREADS),6)
FLOW_THREADS_sdu_top  ?= $(or $(FLOW_THREADS),8)
FLOW_HOME        ?= /opt/orfs/flow
PYTHON_EXE       ?= python3
FLOW_BUILD_ROOT  ?= build
FLOW_KIT_DIR     := $(FLOW_BUILD_ROOT)/kit
# Each level reads the RTL files that its design file lists, so an edit of
# the top alone does not resynthesize the partition.
design_files      = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_FILES_sdu_part := $(call design_files,sdu_part)
RTL_FILES_sdu_top  := $(call design_files,sdu_top)

PART             := $(FLOW_BUILD_ROOT)/sdu_part
TOP              := $(FLOW_BUILD_ROOT)/sdu_top
ABSTRACT         := $(PART)/abstract

OPENROAD         := openroad -no_splash -no_init -exit
YOSYS            := yosys -q -c

KIT_LEF          := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS       := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
FLOW_LIB         := flow/lib/kit.tcl flow/lib/open.tcl
SYNTH_INPUTS      = flow/lib/kit.tcl flow/lib/synth.tcl flow/$(1)/setup.tcl designs/$(1).json $(RTL_FILES_$(1))
FLOORPLAN_INPUTS  = $(FLOW_LIB) flow/lib/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
                    constraints/$(1).sdc scripts/scan_insert.tcl
PLACE_INPUTS      = $(FLOW_LIB) flow/lib/place.tcl flow/lib/repair.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
                    flow/$(1)/eco.tcl constraints/$(1).sdc scripts/scan_stitch.tcl
ABSTRACT_INPUTS   = $(FLOW_LIB) flow/lib/abstract.tcl flow/lib/abstract_routed.tcl flow/lib/corridor.tcl flow/sdu_part/setup.tcl \
                    constraints/sdu_part.sdc

flow_env = FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) FLOW_KIT_DIR=$(FLOW_KIT_DIR) \
           FLOW_THREADS=$(FLOW_THREADS_$(1)) FLOW_BLOCK=$(1) FLOW_BUILD=$(FLOW_BUILD_ROOT)/$(1) \
           FLOW_RTL_FILES="$(RTL_FILES_$(1))" TMPDIR=/tmp

# run_stage BLOCK, LOG, COMMAND: the log is kept, its tail shown on failure
run_stage = mkdir -p $(FLOW_BUILD_ROOT)/$(1)/logs && \
            $(call flow_env,$(1)) $(3) > $(FLOW_BUILD_ROOT)/$(1)/logs/$(2).log 2>&1 || \
            { tail -n 40 $(FLOW_BUILD_ROOT)/$(1)/logs/$(2).log; exit 1; }

# keep_date_before FILE and keep_date_after FILE, HASH wrap a stage's recipe.
# A stage that is run again for a changed input but writes the same database
# keeps the database's old date, and its input hash is dated just before it,
# so that the later stages, whose inputs are unchanged, are not run again.
keep_date_before = if [ -f $(1) ]; then sha256sum < $(1) > $(1).before && touch -r $(1) $(1).before; \
                   else rm -f $(1).before; fi
keep_date_after  = if [ -f $(1).before ] && sha256sum < $(1) | cmp -s - $(1).before; then \
                     touch -r $(1).before $(1) && touch -d @$$(( $$(stat -c %Y $(1)) - 1 )) $(2) && \
                     echo "$(notdir $(1)) unchanged, its earlier date kept"; fi; rm -f $(1).before

# stage_hash BLOCK, STAGE, FILES: rewritten only when the content changes.
# The new sums go to a file of the shell's own, because make signoff runs
# two makes on one build folder at once.
define stage_hash
$(FLOW_BUILD_ROOT)/$(1)/hash/$(2).sha256: flow-hash-check
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.$$$$$$$$ && \
	  if cmp -s $$@.$$$$$$$$ $$@; then rm -f $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef

.PHONY: flow-hash-check
flow-hash-check:

$(foreach block,sdu_part sdu_top,\
  $(eval $(call stage_hash,$(block),synth,$(call SYNTH_INPUTS,$(block)))) \
  $(eval $(call stage_hash,$(block),floorplan,$(call FLOORPLAN_INPUTS,$(block)))) \
  $(eval $(call stage_hash,$(block),place,$(call PLACE_INPUTS,$(block)))))
$(eval $(call stage_hash,sdu_part,abstract,$(ABSTRACT_INPUTS)))

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# Unpacked Liberty of every flavour and corner that the flow reads. The SRAMs'
# typical view is copied once a corner under its own library name, because a
# library of one name is read only once.
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(FLOW_KIT_DIR)/lib.stamp:
	@mkdir -p $(FLOW_KIT_DIR)/lib
	@for group in AO INVBUF OA SIMPLE SEQ; do for vt in L R SL; do \
	  for file in $(KIT_NLDM)/asap7sc7p5t_$${group}_$${vt}VT_*_nldm_*.lib*; do \
	    name=$$(basename $$file .gz); \
	    case $$file in *.gz) gzip -dc $$file > $(FLOW_KIT_DIR)/lib/$$name ;; *) cp $$file $(FLOW_KIT_DIR)/lib/$$name ;; esac; \
	  done; \
	done; done
	@for corner in SS FF TT; do for macro in fakeregfile_128x64 fakeregfile_64x64; do \
	  sed "s/^library *( *$$macro *)/library($${macro}_$$corner)/" $(KIT_NLDM)/$$macro.lib \
	    > $(FLOW_KIT_DIR)/lib/$${macro}_$$corner.lib; \
	done; done
	@touch $@

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
.PHONY: synth-part floorplan-part place-part abstract-part
synth-part:     $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
place-part:     $(PART)/3_place.odb
abstract-part:  $(ABSTRACT)/sdu_part.lef

$(PART)/1_synth.v: $(PART)/hash/synth.sha256 $(FLOW_KIT_DIR)/lib.stamp
	@echo "synth sdu_part"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_part,1_synth,$(YOSYS) flow/lib/synth.tcl)
	@grep -h "^synth:" $(PART)/logs/1_synth.log
	@$(call keep_date_after,$@,$(PART)/hash/synth.sha256)

$(PART)/2_floorplan.odb: $(PART)/1_synth.v $(PART)/hash/floorplan.sha256
	@echo "floorplan sdu_part"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_part,2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)
	@grep -h "^floorplan" $(PART)/logs/2_floorplan.log
	@$(call keep_date_after,$@,$(PART)/hash/floorplan.sha256)

$(PART)/3_place.odb: $(PART)/2_floorplan.odb $(PART)/hash/place.sha256
	@echo "place sdu_part"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_part,3_1_place,$(OPENROAD) flow/lib/place.tcl)
	@$(call run_stage,sdu_part,3_2_repair,$(OPENROAD) flow/lib/repair.tcl)
	@grep -h "^place\|^scan_stitch" $(PART)/logs/3_1_place.log $(PART)/logs/3_2_repair.log
	@cat $(PART)/reports/place_timing.txt
	@$(PYTHON_EXE) scripts/flow_image.py --def $(PART)/3_place.def $(addprefix --lef ,$(IMAGE_LEFS)) \
	  --out $(PART)/3_place.png
	@$(call keep_date_after,$@,$(PART)/hash/place.sha256)

# One corner a session, so that each view has its own corner's arcs
$(ABSTRACT)/sdu_part.lef: $(PART)/3_place.odb $(PART)/hash/abstract.sha256
	@echo "abstract sdu_part"
	@for corner in SS FF TT; do \
	  $(call run_stage,sdu_part,4_abstract_$$corner,FLOW_CORNERS=$$corner $(OPENROAD) flow/lib/abstract.tcl) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
.PHONY: synth-top floorplan-top place-top
synth-top:     $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top:     $(TOP)/3_place.odb

$(TOP)/1_synth.v: $(ABSTRACT)/sdu_part.lef $(TOP)/hash/synth.sha256 $(FLOW_KIT_DIR)/lib.stamp
	@echo "synth sdu_top"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_top,1_synth,$(YOSYS) flow/lib/synth.tcl)
	@grep -h "^synth:" $(TOP)/logs/1_synth.log
	@$(call keep_date_after,$@,$(TOP)/hash/synth.sha256)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(ABSTRACT)/sdu_part.lef $(TOP)/hash/floorplan.sha256
	@echo "floorplan sdu_top"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_top,2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)
	@grep -h "^floorplan" $(TOP)/logs/2_floorplan.log
	@$(call keep_date_after,$@,$(TOP)/hash/floorplan.sha256)

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP)/hash/place.sha256
	@echo "place sdu_top"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_top,3_1_place,$(OPENROAD) flow/lib/place.tcl)
	@$(call run_stage,sdu_top,3_2_repair,$(OPENROAD) flow/lib/repair.tcl)
	@grep -h "^place\|^scan_stitch" $(TOP)/logs/3_1_place.log $(TOP)/logs/3_2_repair.log
	@cat $(TOP)/reports/place_timing.txt
	@$(PYTHON_EXE) scripts/flow_image.py --def $(TOP)/3_place.def $(addprefix --lef ,$(IMAGE_LEFS) $(ABSTRACT)/sdu_part.lef) \
	  --out $(TOP)/3_place.png
	@$(call keep_date_after,$@,$(TOP)/hash/place.sha256)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan-part check-floorplan-top check-floorplan-bad check-floorplan-bad-lane
check-floorplan-part: $(PART)/3_place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py --block sdu_part --def $(PART)/3_place.def \
	  --scandef $(PART)/sdu_part.scandef

check-floorplan-top: $(TOP)/3_place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py --block sdu_top --def $(TOP)/3_place.def \
	  --scandef $(TOP)/sdu_top.scandef --lef $(ABSTRACT)/sdu_part.lef

# The placed partition with link_valid[0] moved to the east edge. The check
# must fail on it; the copy itself stops the target if the pin is not found.
BAD_DEF := $(FLOW_BUILD_ROOT)/floorplan_bad/sdu_part_pin_east.def

check-floorplan-bad: $(PART)/3_place.odb
	@mkdir -p $(dir $(BAD_DEF))
	@$(PYTHON_EXE) -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  east = re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", text).group(1); \
	  text, count = re.subn(r"(- link_valid\\?\[0\\?\] \+ NET[^;]*?(?:PLACED|FIXED) \( )\S+( \S+ \))", r"\g<1>" + east + r"\g<2>", text, count=1); \
	  sys.exit("check-floorplan-bad: link_valid[0] not found") if count != 1 else open(sys.argv[2], "w").write(text)' \
	  $(PART)/3_place.def $(BAD_DEF)
	$(PYTHON_EXE) scripts/check_floorplan.py --block sdu_part --def $(BAD_DEF) --scandef $(PART)/sdu_part.scandef

# The placed partition with lane_in[0] moved to the north edge, for the
# lane pins' sides.
BAD_LANE_DEF := $(FLOW_BUILD_ROOT)/floorplan_bad/sdu_part_lane_north.def

check-floorplan-bad-lane: $(PART)/3_place.odb
	@mkdir -p $(dir $(BAD_LANE_DEF))
	@$(PYTHON_EXE) -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  north = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1); \
	  text, count = re.subn(r"(- lane_in\\?\[0\\?\] \+ NET[^;]*?(?:PLACED|FIXED) \( \S+ )\S+( \))", r"\g<1>" + north + r"\g<2>", text, count=1); \
	  sys.exit("check-floorplan-bad-lane: lane_in[0] not found") if count != 1 else open(sys.argv[2], "w").write(text)' \
	  $(PART)/3_place.def $(BAD_LANE_DEF)
	$(PYTHON_EXE) scripts/check_floorplan.py --block sdu_part --def $(BAD_LANE_DEF) --scandef $(PART)/sdu_part.scandef

# ----------------------------------------------------------------------------
# Partition clock tree, routing and final views
# ----------------------------------------------------------------------------
CTS_INPUTS        = $(FLOW_LIB) flow/lib/cts.tcl flow/lib/hold_shift.tcl flow/lib/clock_tree.tcl flow/$(1)/setup.tcl \
                    flow/$(1)/clock.tcl constraints/$(1).sdc
ROUTE_INPUTS      = $(FLOW_LIB) flow/lib/route.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc
FINAL_INPUTS      = $(FLOW_LIB) flow/lib/final.tcl flow/lib/clock_tree.tcl flow/lib/gds.py flow/$(1)/setup.tcl \
                    flow/$(1)/clock.tcl constraints/$(1).sdc
# The final stage reads the ECO's database when the block's setup sets
# route_eco, that of its second round with route_eco_rounds 2, and the Vt
# swap stage's with route_eco_swap.
has_route_eco     = $(shell grep -Eqs '^set +(::)?route_eco +1' flow/$(1)/setup.tcl && echo eco)
routed_db         = $(FLOW_BUILD_ROOT)/$(1)/$(if $(shell grep -Eqs '^set +(::)?route_eco_swap +1' flow/$(1)/setup.tcl && echo swap),5_swap,$(if $(call has_route_eco,$(1)),$(if $(shell grep -Eqs '^set +(::)?route_eco_rounds +2' flow/$(1)/setup.tcl && echo 2),5_eco2,5_eco),5_route)).odb

$(eval $(call stage_hash,sdu_part,cts,$(call CTS_INPUTS,sdu_part)))
$(eval $(call stage_hash,sdu_part,route,$(call ROUTE_INPUTS,sdu_part)))
$(eval $(call stage_hash,sdu_part,final,$(call FINAL_INPUTS,sdu_part)))

KIT_GDS          := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYOUT_TECH  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: cts-part route-part final-part
cts-part:   $(PART)/4_cts.odb
route-part: $(PART)/5_route.odb
final-part: $(PART)/6_final.gds

$(PART)/4_cts.odb: $(PART)/3_place.odb $(PART)/hash/cts.sha256
	@echo "cts sdu_part"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_part,4_cts,$(OPENROAD) flow/lib/cts.tcl)
	@$(call run_stage,sdu_part,4_cts_shift,$(OPENROAD) flow/lib/hold_shift.tcl)
	@grep -h "^cts" $(PART)/logs/4_cts.log $(PART)/logs/4_cts_shift.log
	@$(call keep_date_after,$@,$(PART)/hash/cts.sha256)

$(PART)/5_route.odb: $(PART)/4_cts.odb $(PART)/hash/route.sha256
	@echo "route sdu_part"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_part,5_route,$(OPENROAD) flow/lib/route.tcl)
	@grep -h "^route\|^Total  \+[0-9]" $(PART)/logs/5_route.log
	@grep -h "Number of violations" $(PART)/logs/5_route.log | tail -n 1
	@$(call keep_date_after,$@,$(PART)/hash/route.sha256)

# The SRAMs have no layout in the kit and stay black boxes in the GDS
$(PART)/6_final.gds: $(call routed_db,sdu_part) $(PART)/hash/final.sha256
	@echo "final sdu_part"
	@$(call run_stage,sdu_part,6_final,$(OPENROAD) flow/lib/final.tcl)
	@grep -h "^final" $(PART)/logs/6_final.log
	@$(call run_stage,sdu_part,6_image,$(PYTHON_EXE) scripts/flow_image.py --def $(PART)/6_final.def \
	  $(addprefix --lef ,$(IMAGE_LEFS)) --out $(PART)/6_final.png)
	@$(call run_stage,sdu_part,6_gds,$(PYTHON_EXE) flow/lib/gds.py --def $(PART)/6_final.def --top sdu_part \
	  --tech $(KIT_LAYOUT_TECH) $(addprefix --lef ,$(IMAGE_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --allow-empty 'fakeregfile_.*' --out $(PART)/6_final.gds.new)
	@mv $(PART)/6_final.gds.new $@
	@cat $(PART)/logs/6_gds.log

# ----------------------------------------------------------------------------
# Routed partition abstract
# ----------------------------------------------------------------------------
# Written from the final database, after the partition's final stage, so
# that a change to its route or final stage reaches the top's views. The
# logs stay beside the views.
ABSTRACT_ROUTED  := $(PART)/abstract_routed

.PHONY: abstract-routed-part
abstract-routed-part: $(ABSTRACT_ROUTED)/sdu_part.lef

$(ABSTRACT_ROUTED)/sdu_part.lef: $(PART)/6_final.gds $(PART)/hash/abstract.sha256
	@echo "abstract_routed sdu_part"
	@mkdir -p $(ABSTRACT_ROUTED)
	@for corner in SS FF TT; do \
	  log=$(ABSTRACT_ROUTED)/abstract_$$corner.log; \
	  $(call flow_env,sdu_part) FLOW_CORNERS=$$corner $(OPENROAD) flow/lib/abstract_routed.tcl > $$log 2>&1 || \
	    { tail -n 40 $$log; exit 1; }; \
	  grep -h "^abstract_routed" $$log; \
	done

# ----------------------------------------------------------------------------
# Top clock tree, routing and final views
# ----------------------------------------------------------------------------
# The top's later stages read the routed partition's views, and the final
# GDS takes the routed partition's layout for its eight instances.
$(eval $(call stage_hash,sdu_top,cts,$(call CTS_INPUTS,sdu_top)))
$(eval $(call stage_hash,sdu_top,route,$(call ROUTE_INPUTS,sdu_top)))
$(eval $(call stage_hash,sdu_top,final,$(call FINAL_INPUTS,sdu_top)))

top_views = FLOW_PARTITION_VIEWS=$(ABSTRACT_ROUTED)

.PHONY: cts-top route-top final-top
cts-top:   $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/6_final.gds

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(ABSTRACT_ROUTED)/sdu_part.lef $(TOP)/hash/cts.sha256
	@echo "cts sdu_top"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_top,4_cts,$(top_views) $(OPENROAD) flow/lib/cts.tcl)
	@$(call run_stage,sdu_top,4_cts_shift,$(top_views) $(OPENROAD) flow/lib/hold_shift.tcl)
	@grep -h "^cts" $(TOP)/logs/4_cts.log $(TOP)/logs/4_cts_shift.log
	@$(call keep_date_after,$@,$(TOP)/hash/cts.sha256)

$(TOP)/5_route.odb: $(TOP)/4_cts.odb $(TOP)/hash/route.sha256
	@echo "route sdu_top"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_top,5_route,$(top_views) $(OPENROAD) flow/lib/route.tcl)
	@grep -h "^route\|^Total  \+[0-9]" $(TOP)/logs/5_route.log
	@grep -h "Number of violations" $(TOP)/logs/5_route.log | tail -n 1
	@$(call keep_date_after,$@,$(TOP)/hash/route.sha256)

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# Extraction rewrites the routed wires, so it runs in a session of its own.
# The final stage reads 5_eco.odb for a block that sets route_eco in its
# setup, and 5_route.odb otherwise.
ECO_INPUTS        = $(FLOW_LIB) flow/lib/eco_route.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc
$(eval $(call stage_hash,sdu_part,eco,$(call ECO_INPUTS,sdu_part)))
$(eval $(call stage_hash,sdu_top,eco,$(call ECO_INPUTS,sdu_top)))

.PHONY: eco-part eco-top
eco-part: $(PART)/5_eco.odb
eco-top:  $(TOP)/5_eco.odb

# A block that sets route_eco_shift repairs shift-mode hold in round 1 too.
eco_shift_round1  = $(shell grep -Eqs '^set +(::)?route_eco_shift +1' flow/$(1)/setup.tcl && echo 1)

$(PART)/5_eco.odb: $(PART)/5_route.odb $(PART)/hash/eco.sha256
	@echo "eco sdu_part"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_part,5_eco_extract,FLOW_ECO_EXTRACT=1 $(OPENROAD) flow/lib/eco_route.tcl)
	$(if $(call eco_shift_round1,sdu_part),@$(call run_stage,sdu_part,5_eco_shift,FLOW_ECO_SHIFT=1 $(OPENROAD) flow/lib/eco_route.tcl))
	@$(call run_stage,sdu_part,5_eco,$(OPENROAD) flow/lib/eco_route.tcl)
	@grep -h "^eco" $(if $(call eco_shift_round1,sdu_part),$(PART)/logs/5_eco_shift.log) $(PART)/logs/5_eco.log
	@$(call keep_date_after,$@,$(PART)/hash/eco.sha256)

# The second round repairs hold under the shift constraints in a session of
# its own, then the functional misses, and routes only the changed nets.
# Vt swaps on the ECO's database, for a block that sets route_eco_swap. The
# ECO's last round precedes it.
$(eval $(call stage_hash,sdu_part,swap,$(FLOW_LIB) flow/lib/eco_swap.tcl flow/sdu_part/setup.tcl flow/sdu_part/clock.tcl constraints/sdu_part.sdc))
eco_last_round    = $(FLOW_BUILD_ROOT)/$(1)/$(if $(shell grep -Eqs '^set +(::)?route_eco_rounds +2' flow/$(1)/setup.tcl && echo 2),5_eco2,5_eco).odb
swap_input_db     = $(if $(call has_route_eco,$(1)),$(call eco_last_round,$(1)),$(FLOW_BUILD_ROOT)/$(1)/5_route.odb)

$(PART)/5_swap.odb: $(call eco_last_round,sdu_part) $(PART)/hash/swap.sha256
	@echo "swap sdu_part"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_part,5_swap,$(OPENROAD) flow/lib/eco_swap.tcl)
	@grep -h "^swap" $(PART)/logs/5_swap.log
	@$(call keep_date_after,$@,$(PART)/hash/swap.sha256)

$(PART)/5_eco2.odb: $(PART)/5_eco.odb $(PART)/hash/eco.sha256
	@echo "eco round 2 sdu_part"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_part,5_eco2_shift,FLOW_ECO_ROUND=2 FLOW_ECO_SHIFT=1 $(OPENROAD) flow/lib/eco_route.tcl)
	@$(call run_stage,sdu_part,5_eco2,FLOW_ECO_ROUND=2 $(OPENROAD) flow/lib/eco_route.tcl)
	@grep -h "^eco" $(PART)/logs/5_eco2_shift.log $(PART)/logs/5_eco2.log
	@$(call keep_date_after,$@,$(PART)/hash/eco.sha256)

$(TOP)/5_eco.odb: $(TOP)/5_route.odb $(TOP)/hash/eco.sha256
	@echo "eco sdu_top"
	@$(call keep_date_before,$@)
	@$(call run_stage,sdu_top,5_eco_extract,$(top_views) FLOW_ECO_EXTRACT=1 $(OPENROAD) flow/lib/eco_route.tcl)
	@$(call run_stage,sdu_top,5_eco,$(top_views) $(OPENROAD) flow/lib/eco_route.tcl)
	@grep -h "^eco" $(TOP)/logs/5_eco.log
	@$(call keep_date_after,$@,$(TOP)/hash/eco.sha256)

# The top's Vt swaps, for a top that sets route_eco_swap: on the route
# stage's database, extracted in a session of its own, unless the top sets
# route_eco too.
$(eval $(call stage_hash,sdu_top,swap,$(FLOW_LIB) flow/lib/eco_swap.tcl flow/lib/eco_route.tcl flow/sdu_top/setup.tcl flow/sdu_top/clock.tcl constraints/sdu_top.sdc))
$(TOP)/5_swap.odb: $(call swap_input_db,sdu_top) $(TOP)/hash/swap.sha256
	@echo "swap sdu_top"
	@$(call keep_date_before,$@)
	$(if $(call has_route_eco,sdu_top),,@$(call run_stage,sdu_top,5_swap_extract,$(top_views) FLOW_ECO_EXTRACT=1 $(OPENROAD) flow/lib/eco_route.tcl))
	@$(call run_stage,sdu_top,5_swap,$(top_views) $(OPENROAD) flow/lib/eco_swap.tcl)
	@grep -h "^swap" $(TOP)/logs/5_swap.log
	@$(call keep_date_after,$@,$(TOP)/hash/swap.sha256)

$(TOP)/6_final.gds: $(call routed_db,sdu_top) $(PART)/6_final.gds $(TOP)/hash/final.sha256
	@echo "final sdu_top"
	@$(call run_stage,sdu_top,6_final,$(top_views) $(OPENROAD) flow/lib/final.tcl)
	@grep -h "^final" $(TOP)/logs/6_final.log
	@$(call run_stage,sdu_top,6_image,$(PYTHON_EXE) scripts/flow_image.py --def $(TOP)/6_final.def \
	  $(addprefix --lef ,$(IMAGE_LEFS) $(ABSTRACT_ROUTED)/sdu_part.lef) --out $(TOP)/6_final.png)
	@$(call run_stage,sdu_top,6_gds,$(PYTHON_EXE) flow/lib/gds.py --def $(TOP)/6_final.def --top sdu_top \
	  --tech $(KIT_LAYOUT_TECH) $(addprefix --lef ,$(IMAGE_LEFS) $(ABSTRACT_ROUTED)/sdu_part.lef) \
	  $(addprefix --gds ,$(KIT_GDS) $(PART)/6_final.gds) --allow-empty 'fakeregfile_.*' --out $(TOP)/6_final.gds.new)
	@mv $(TOP)/6_final.gds.new $@
	@cat $(TOP)/logs/6_gds.log

# ----------------------------------------------------------------------------
# Supply feed points for sign-off
# ----------------------------------------------------------------------------
# The partition is fed where the top's M7 straps cross its M6 straps, the top
# at its bumps. Both files are committed and rewritten by this target when
# either floorplan changes.
.PHONY: feed-points check-feed-points check-feed-points-bad
feed-points: $(PART)/2_floorplan.odb $(TOP)/2_floorplan.odb
	$(PYTHON_EXE) scripts/feed_points.py --top $(TOP)/2_floorplan.odb --part $(PART)/2_floorplan.odb \
	  --instance u_part_0 --out signoff/sdu_part.feed.toml
	$(PYTHON_EXE) scripts/feed_points.py --top $(TOP)/2_floorplan.odb --bumps --out signoff/sdu_top.bumps.toml

# The committed files against the floorplans, without writing them
check-feed-points: $(PART)/2_floorplan.odb $(TOP)/2_floorplan.odb
	$(PYTHON_EXE) scripts/feed_points.py --top $(TOP)/2_floorplan.odb --part $(PART)/2_floorplan.odb \
	  --instance u_part_0 --out signoff/sdu_part.feed.toml --check
	$(PYTHON_EXE) scripts/feed_points.py --top $(TOP)/2_floorplan.odb --bumps --out signoff/sdu_top.bumps.toml --check

# The bump file with a digit put in front of its first x: the check must fail.
check-feed-points-bad: $(TOP)/2_floorplan.odb
	mkdir -p $(FLOW_BUILD_ROOT)/checks_bad
	sed '0,/\["M9", \([0-9.]*\), /s//["M9", 1\1, /' signoff/sdu_top.bumps.toml \
	  > $(FLOW_BUILD_ROOT)/checks_bad/sdu_top.bumps.toml
	! cmp -s signoff/sdu_top.bumps.toml $(FLOW_BUILD_ROOT)/checks_bad/sdu_top.bumps.toml
	$(PYTHON_EXE) scripts/feed_points.py --top $(TOP)/2_floorplan.odb --bumps \
	  --out $(FLOW_BUILD_ROOT)/checks_bad/sdu_top.bumps.toml --check
