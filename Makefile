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
