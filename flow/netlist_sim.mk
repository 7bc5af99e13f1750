NETSIM ?= $(BUILD)/netsim
NETSIM_THREADS := 2
SLICE_NETLIST ?= $(BUILD)/macsec_slice/final.v
TOP_NETLIST ?= $(BUILD)/macsec_top/final.v
netsim = SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) NETSIM_DIR=$(NETSIM) scripts/netlist_sim.sh

.PHONY: sim-shift-slice sim-shift-top sim-bist-slice sim-bist-top sim-four-state netsim-netlist

# The netlists are not prerequisites, so these never start the back end and a missing one fails.
sim-shift-slice:
	@$(netsim) shift-slice

sim-shift-top:
	@$(netsim) shift-top

sim-bist-slice:
	@$(netsim) bist-slice

sim-bist-top:
	@$(netsim) bist-top

sim-four-state:
	@$(netsim) four-state

# netlist of an earlier stage for bring-up, written from its database alone
netsim-netlist:
	@test -s "$(NETSIM_DB)" || (echo "netsim-netlist: no database '$(NETSIM_DB)'"; exit 1)
	@test -n "$(NETSIM_NETLIST)" || (echo "netsim-netlist: NETSIM_NETLIST is not set"; exit 1)
	@mkdir -p $(dir $(NETSIM_NETLIST))
	NETSIM_DB=$(NETSIM_DB) NETSIM_NETLIST=$(NETSIM_NETLIST) env TMPDIR=/tmp openroad -exit -no_init -no_splash \
	  -threads $(NETSIM_THREADS) -log $(NETSIM_NETLIST:.v=.log) scripts/netlist_write.tcl
