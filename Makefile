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

# Timing ECO on a routed level (slice or top), with a level's own steps before hold repair if any
# (the third to fifth arguments, each run as a step of its own, so that a failing one stops the
# stage). The shell script runs the sessions, rounds and passes.
ECO_SCRIPTS := flow/common/eco.sh flow/common/extract.tcl flow/common/eco.tcl flow/common/eco_route.tcl \
  flow/common/eco_slew.tcl flow/common/eco_clock.tcl flow/common/eco_clock_check.tcl flow/common/eco_settings.tcl \
  flow/common/unroute.tcl flow/common/names.tcl
define eco_recipe
OPENROAD="$(OPENROAD)" OPENROAD_ROUTE="$(OPENROAD_ROUTE)" flow/common/eco.sh $(1) $(2) $(foreach step,3 4 5,$(if $($(step)),'$($(step))'))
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
