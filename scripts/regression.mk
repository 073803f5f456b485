# ============================================================================
# regression.mk : route outputs of the frozen RTL against the working tree
# ============================================================================
# Included by the top-level Makefile and run from the repository root.

PYTHON            ?= python3
REGRESSION_BUILD  ?= build/regression
REGRESSION_FROZEN ?= 8b93cc7
REGRESSION_JOBS   ?= 4
# The repairs of the merge age flag and of the timeout release change the
# route outputs on purpose, so the frozen side carries them too.
REGRESSION_PATCH  ?= tests/cases/regression/repairs_after_freeze.patch

.PHONY: check-route-regression check-route-regression-bad

# Every bench run on the frozen RTL and on the working tree's, with the
# current bench: the ROUTE lines of each pair must be equal.
check-route-regression:
	$(PYTHON) scripts/route_regression.py --frozen $(REGRESSION_FROZEN) --frozen-patch $(REGRESSION_PATCH) \
	  --build $(REGRESSION_BUILD)/route --jobs $(REGRESSION_JOBS)

# The same comparison against a copy of the working tree's RTL with one lane
# bit of sdu_lane_pass inverted: passes only if the comparison finds it.
check-route-regression-bad:
	$(PYTHON) scripts/route_regression.py --frozen $(REGRESSION_FROZEN) --frozen-patch $(REGRESSION_PATCH) \
	  --build $(REGRESSION_BUILD)/route_bad --jobs $(REGRESSION_JOBS) --bad
