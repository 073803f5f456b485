# ============================================================================
# Makefile : builds, tests and signs off Oskaloosa-SDU
# ============================================================================

SHELL        := /bin/bash
PYTHON       ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
FLOW_THREADS ?= 4
export FLOW_THREADS

.PHONY: all test ci model signoff signoff-part signoff-top docs clean

all: place-part

# ---------------------------------------------------------------------------
# Implementation flow (synthesis to placement, abstract, routing)
# ---------------------------------------------------------------------------
-include flow/flow.mk

# ---------------------------------------------------------------------------
# Own checks of what sign-off does not measure
# ---------------------------------------------------------------------------
include scripts/checks.mk
include scripts/power_rules.mk

.PHONY: check-vt-part check-vt-top check-vt-bad

check-vt-part: build/sdu_part/3_place.odb
	$(PYTHON) scripts/vt_share.py build/sdu_part/3_place.v

check-vt-top: build/sdu_top/3_place.odb
	$(PYTHON) scripts/vt_share.py build/sdu_top/3_place.v

# The placed partition with every RVT cell turned SLVT: the check must fail.
check-vt-bad: build/sdu_part/3_place.odb
	mkdir -p build/checks_bad
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/sdu_part/3_place.v > build/checks_bad/all_slvt.v
	$(PYTHON) scripts/vt_share.py build/checks_bad/all_slvt.v

# ---------------------------------------------------------------------------
# Continuous integration: the checks of every landing
# ---------------------------------------------------------------------------
test ci:
	bash scripts/ci_checks.sh

# ---------------------------------------------------------------------------
# Protocol models (outside CI)
# ---------------------------------------------------------------------------
model:
	bash model/protocol/run.sh

# ---------------------------------------------------------------------------
# Full sign-off of both levels (hours, outside CI)
# ---------------------------------------------------------------------------
signoff: signoff-part signoff-top

signoff-part:
	$(SIGNOFF) run signoff/sdu_part.toml -j $(SIGNOFF_JOBS) --out build/signoff/sdu_part

signoff-top: signoff-part
	$(SIGNOFF) run signoff/sdu_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/sdu_top

# ---------------------------------------------------------------------------
# Documents
# ---------------------------------------------------------------------------
docs:
	mkdir -p build/doc
	for f in doc/*.rst; do $(PYTHON) -m docutils --halt=warning $$f build/doc/$$(basename $$f .rst).html || exit 1; done

clean:
	rm -rf build/*
