CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
ODB_PYTHON := openroad -python -exit -no_init -no_splash -threads $(CHECK_THREADS)

# release runs of sign-off, a folder for each level
SIGNOFF_SLICE_THREADS := 4
SIGNOFF_TOP_THREADS := 8
SIGNOFF_SLICE_OUT := $(BUILD)/signoff/macsec_slice
SIGNOFF_TOP_OUT := $(BUILD)/signoff/macsec_top
SIGNOFF_CORES := 15

# inputs of the project's own checks, the final layouts and what sign-off extracted from them
CHECK_SLICE_DB ?= $(SLICE)/final.odb
CHECK_TOP_DB ?= $(TOP)/final.odb
CHECK_TOP_REPORTS ?= $(TOP)/reports
CHECK_SLICE_SIGNOFF ?= $(SIGNOFF_SLICE_OUT)
CHECK_SLICE_NETLIST ?= $(SIGNOFF_SLICE_OUT)/layout/final.v
CHECK_TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
CHECK_SLICE_SPEF ?= $(SIGNOFF_SLICE_OUT)/parasitics/{tag}.spef
CHECK_TOP_SPEF ?= $(SIGNOFF_TOP_OUT)/parasitics/{tag}.spef
CHECK_SLICE_SPEFS := $(foreach index,0 1 2 3 4 5 6 7,--spef 'u_slice_$(index)=$(CHECK_SLICE_SPEF)')

.PHONY: check-slvt-share check-scan-chains check-slice-utilization check-clock-tree check-ir-drop check-flat-timing

check-slvt-share:
	$(ODB_PYTHON) scripts/check_slvt_share.py $(CHECK_SLICE_DB) $(CHECK_TOP_DB)

check-scan-chains:
	$(ODB_PYTHON) scripts/check_scan_chains.py $(CHECK_SLICE_DB) $(CHECK_TOP_DB)

check-slice-utilization:
	$(ODB_PYTHON) scripts/check_slice_utilization.py $(CHECK_SLICE_DB) flow/slice/settings.tcl

check-clock-tree:
	$(PYTHON) scripts/check_clock_tree.py --threads $(CHECK_THREADS) --work $(CHECKS)/clock \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --slice-spef '$(CHECK_SLICE_SPEF)' \
	  --top-netlist $(CHECK_TOP_NETLIST) --top-spef '$(CHECK_TOP_SPEF)'

check-ir-drop:
	env FLOW_THREADS=$(CHECK_THREADS) CHECK_WORK=$(CHECKS)/ir CHECK_SLICE_DB=$(CHECK_SLICE_DB) CHECK_TOP_REPORTS=$(CHECK_TOP_REPORTS) \
	  CHECK_SLICE_SIGNOFF=$(CHECK_SLICE_SIGNOFF) \
	  openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_ir_drop.tcl

check-flat-timing:
	$(PYTHON) scripts/check_flat_timing.py --threads $(CHECK_THREADS) --jobs 2 --work $(CHECKS)/flat \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST) --spef '.=$(CHECK_TOP_SPEF)' $(CHECK_SLICE_SPEFS)

# The top's worst register-to-register setup slack in each mode at the slow corner, a report of
# the routed top beside sign-off's slack, which counts the lockup latches' borrowing (no check).
.PHONY: report-reg2reg
report-reg2reg:
	@mkdir -p $(CHECKS); for mode in func shift capture bist tap; do \
	  env FLOW_THREADS=1 FLOW_MODE=$$mode TOP_BUILD=$(TOP) openroad -exit -no_init -no_splash -threads 1 scripts/report_reg2reg.tcl \
	    > $(CHECKS)/reg2reg_$$mode.log 2>&1 || { tail -n 3 $(CHECKS)/reg2reg_$$mode.log; exit 1; }; \
	  grep '^REG2REG' $(CHECKS)/reg2reg_$$mode.log; \
	done

.PHONY: signoff signoff-checks

# the release run, both levels through GDS, sign-off of each, the project's own checks, the netlist
# simulations and the hand-off, side by side where their inputs allow
signoff:
	@MAKE='$(MAKE)' CHECKS=$(CHECKS) SLICE_TREE=$(SLICE)/cts.odb SIGNOFF_CORES=$(SIGNOFF_CORES) \
	  THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) CHECK_THREADS=$(CHECK_THREADS) \
	  SIGNOFF_SLICE_THREADS=$(SIGNOFF_SLICE_THREADS) SIGNOFF_TOP_THREADS=$(SIGNOFF_TOP_THREADS) \
	  SIGNOFF_SLICE_OUT=$(SIGNOFF_SLICE_OUT) SIGNOFF_TOP_OUT=$(SIGNOFF_TOP_OUT) scripts/signoff.sh

# the checks alone, one after another, on whatever the build holds
signoff-checks:
	@mkdir -p $(CHECKS)/logs; \
	passed=0; failed=0; \
	for check in slvt_share scan_chains slice_utilization clock_tree ir_drop flat_timing; do \
	  log=$(CHECKS)/logs/$$check.log; \
	  if $(MAKE) --no-print-directory check-$${check//_/-} > $$log 2>&1; then \
	    echo "PASS  $$check"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$check ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	  grep -Ev '^make(\[[0-9]+\])?: \*\*\* ' $$log | tail -n 1 | sed 's/^/      /' || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
