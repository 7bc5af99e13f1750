SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
PYTHON := python3
THREADS := 4
# detailed routing runs at a pinned 8 threads, every other stage at THREADS
ROUTE_THREADS := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

YOSYS := env TMPDIR=/tmp yosys -q
OPENROAD := env TMPDIR=/tmp FLOW_THREADS=$(THREADS) openroad -exit -no_init -no_splash -threads $(THREADS)
OPENROAD_ROUTE := env TMPDIR=/tmp FLOW_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS)

# a stage reruns when the content of its inputs or the tools change, never for a date alone
TOOL_VERSIONS := $(shell yosys -V 2>&1; openroad -version 2>&1)
stamp = @$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) --value "$(TOOL_VERSIONS)"

# Timing ECO on a routed level (slice or top): extraction in a session of its own, a level's own
# step after it if any (the third argument), the edits,
# and detailed routing of what they touched. The router can stop on a pin without an access
# point (DRT-1231) on a net that the edits never touched; the pin's cell is then listed and the
# routing starts again with the wires around every listed cell removed.
ECO_SCRIPTS := flow/common/extract.tcl flow/common/eco.tcl flow/common/eco_route.tcl flow/common/unroute.tcl \
  flow/common/names.tcl
define eco_recipe
FLOW_LEVEL=$(1) FLOW_EXTRACT_STAGE=route $(OPENROAD) -log $(2)/logs/extract_route.log flow/common/extract.tcl
$(3)
$(OPENROAD_ROUTE) -log $(2)/logs/eco.log flow/$(1)/eco.tcl
rm -f $(2)/eco_access.txt
for attempt in 1 2 3 4 5 6; do \
  if FLOW_LEVEL=$(1) $(OPENROAD_ROUTE) -log $(2)/logs/eco_route_$$attempt.log flow/common/eco_route.tcl \
    > $(2)/logs/eco_route_$$attempt.out 2>&1; then exit 0; fi; \
  pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\)\/[^/ ]* does not have access point.*/\1/p' $(2)/logs/eco_route_$$attempt.out); \
  if [ -z "$$pins" ]; then exit 1; fi; \
  echo "$$pins" >> $(2)/eco_access.txt; \
done; exit 1
endef

.PHONY: all ci model status-crossing FORCE
all: slice

# the hand-off names the levels' folders and modes in its prerequisites, so it is read after them
include $(sort $(filter-out flow/handoff.mk,$(wildcard flow/*.mk))) flow/handoff.mk

ci:
	THREADS=$(THREADS) scripts/ci.sh

# BIST status into tck, each synchronizer bit in turn one tck edge late
status-crossing:
	tests/status_crossing/run.sh

FORCE:

# protocol models, outside CI (Debian package rumur)
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	model/run_models.sh
