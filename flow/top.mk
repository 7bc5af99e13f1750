TOP := $(BUILD)/macsec_top
TOP_DESIGN ?= design.json
TOP_RTL := $(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN))
TOP_COMMON := flow/common/asap7.tcl flow/common/openroad.tcl flow/top/views.tcl
TOP_SDC := $(wildcard constraints/macsec_top_*.sdc)
TOP_MODES := func shift capture bist tap
TOP_CORNERS := slow typical fast
TOP_SLICE_VIEWS := $(TOP)/slice/macsec_slice.lef $(foreach corner,$(TOP_CORNERS),$(TOP)/slice/macsec_slice_$(corner).lib \
  $(TOP)/slice/macsec_slice_$(corner)_ideal.lib)

.PHONY: top top-synth top-slice top-floorplan top-pdn top-place top-check top-modes top-ir top-picture

top: top-place
top-synth: $(TOP)/synth.v
top-slice: $(TOP_SLICE_VIEWS)
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-modes: $(TOP)/reports/modes.rpt
top-ir: $(TOP)/reports/ir.rpt
top-check: top-modes top-ir $(TOP)/reports/floorplan_check.rpt
top-picture: runs/macsec_top_place.png

$(TOP)/synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/reports $(TOP)/logs
	FLOW_DESIGN_JSON=$(TOP_DESIGN) $(YOSYS) -l $(TOP)/logs/synth.log -c flow/top/synth.tcl

$(TOP)/stamps/synth: $(TOP_DESIGN) $(TOP_RTL) flow/top/synth.tcl flow/common/asap7.tcl FORCE
	$(stamp) --settings flow/top/settings.tcl:synth

# the slice as the top sees it, from the slice with its chains and tree, one corner a session,
# with an ideal clock for the stages before the top's tree and with its own tree after
$(TOP)/slice/macsec_slice.lef: $(TOP)/slice/macsec_slice_slow.lib
$(TOP)/slice/macsec_slice_%_ideal.lib: $(TOP)/slice/macsec_slice_%.lib ;
$(TOP)/slice/macsec_slice_%.lib: $(TOP)/stamps/slice
	@mkdir -p $(TOP)/logs
	FLOW_CORNER=$* $(OPENROAD) -log $(TOP)/logs/slice_$*.log flow/top/abstract.tcl

$(TOP)/stamps/slice: $(SLICE)/cts.odb flow/top/abstract.tcl flow/common/liberty.tcl $(TOP_COMMON) $(SLICE_SDC) FORCE
	$(stamp) --settings flow/top/settings.tcl:synth

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan
	$(OPENROAD) -log $(TOP)/logs/floorplan.log flow/top/floorplan.tcl

$(TOP)/stamps/floorplan: $(TOP)/synth.v $(TOP_SLICE_VIEWS) flow/top/floorplan.tcl $(TOP_COMMON) FORCE
	$(stamp) --settings flow/top/settings.tcl:floorplan

$(TOP)/pdn.odb: $(TOP)/stamps/pdn
	$(OPENROAD) -log $(TOP)/logs/pdn.log flow/top/pdn.tcl

$(TOP)/stamps/pdn: $(TOP)/floorplan.odb flow/top/pdn.tcl $(TOP_COMMON) FORCE
	$(stamp) --settings flow/top/settings.tcl:pdn

$(TOP)/place.odb: $(TOP)/stamps/place
	$(OPENROAD) -log $(TOP)/logs/place.log flow/top/place.tcl

$(TOP)/stamps/place: $(TOP)/pdn.odb flow/top/place.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(stamp) --settings flow/top/settings.tcl:place

# every mode's constraints read on the placed top
$(TOP)/reports/modes.rpt: $(TOP)/stamps/modes
	rm -f $@.part
	for mode in $(TOP_MODES); do \
	  FLOW_MODE=$$mode $(OPENROAD) -log $(TOP)/logs/mode_$$mode.log flow/top/check_mode.tcl; \
	  cat $(TOP)/reports/mode_$$mode.rpt >> $@.part; \
	done
	mv $@.part $@

$(TOP)/stamps/modes: $(TOP)/place.odb flow/top/check_mode.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(stamp) --settings flow/top/settings.tcl:place

$(TOP)/reports/floorplan_check.rpt: $(TOP)/stamps/floorplan_check
	openroad -python -exit -no_init -no_splash -threads 1 scripts/check_top_floorplan.py \
	  $(TOP)/place.odb flow/top/settings.tcl $(TOP)/bumps.txt 2>&1 | tee $@.part
	mv $@.part $@

$(TOP)/stamps/floorplan_check: $(TOP)/place.odb scripts/check_top_floorplan.py flow/top/settings.tcl FORCE
	$(stamp)

# static drop of the top's grid at the specification's load, fed at the bumps
$(TOP)/reports/ir.rpt: $(TOP)/stamps/ir
	$(OPENROAD) -log $(TOP)/logs/ir.log flow/top/ir.tcl

$(TOP)/stamps/ir: $(TOP)/place.odb flow/top/ir.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(stamp) --settings flow/top/settings.tcl:pdn

runs/macsec_top_place.png: $(TOP)/place.odb flow/top/picture.tcl
	FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1

# back end after placement
TOP_SLICE_FINAL_VIEWS := $(foreach corner,$(TOP_CORNERS),$(TOP)/slice_final/macsec_slice_$(corner).lib)

.PHONY: top-scan top-cts top-route-global top-route top-eco top-final top-slice-final top-gds top-final-picture

top-scan: $(TOP)/scan.odb
top-cts: $(TOP)/cts.odb
top-route-global: $(TOP)/route_global.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.odb $(TOP)/reports/final_timing.rpt
top-slice-final: $(TOP_SLICE_FINAL_VIEWS)
top-gds: $(TOP)/final.gds
top-final-picture: runs/macsec_top_final.png

# The slice's chain report and GDS are hashed into the stamps but are no prerequisites, so that
# a top target never starts a slice stage.
TOP_SLICE_CHAINS := $(SLICE)/reports/scan_chains.rpt
TOP_SLICE_GDS := $(SLICE)/final.gds

$(TOP)/scan.odb: $(TOP)/stamps/scan
	$(OPENROAD) -log $(TOP)/logs/scan.log flow/top/scan.tcl

$(TOP)/stamps/scan: $(TOP)/place.odb flow/top/scan.tcl flow/common/scan.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(TOP_SLICE_CHAINS) --value "$(TOOL_VERSIONS)" \
	  --settings flow/top/settings.tcl:scan

$(TOP)/cts.odb: $(TOP)/stamps/cts
	$(OPENROAD) -log $(TOP)/logs/cts.log flow/top/cts.tcl

$(TOP)/stamps/cts: $(TOP)/scan.odb flow/top/cts.tcl flow/slice/reports.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(stamp) --settings flow/top/settings.tcl:cts

# Global route and its repair at THREADS, saved with the routing guides, and detailed routing
# at the pinned ROUTE_THREADS, so that the router restarts alone when only it is to be repeated.
$(TOP)/route_global.odb: $(TOP)/stamps/route_global
	$(OPENROAD) -log $(TOP)/logs/route_global.log flow/top/route_global.tcl

$(TOP)/stamps/route_global: $(TOP)/cts.odb flow/top/route_global.tcl flow/slice/reports.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(stamp) --settings flow/top/settings.tcl:route

$(TOP)/route.odb: $(TOP)/stamps/route
	$(OPENROAD_ROUTE) -log $(TOP)/logs/route.log flow/top/route.tcl

$(TOP)/stamps/route: $(TOP)/route_global.odb flow/top/route.tcl flow/common/asap7.tcl flow/common/openroad.tcl FORCE
	$(stamp) --settings flow/top/settings.tcl:route

# timing repair on the routed top from its extracted parasitics, on the routed slice's views
$(TOP)/eco.odb: $(TOP)/stamps/eco
	$(call eco_recipe,top,$(TOP),. flow/top/clock_trim.sh,$(OPENROAD) -log $(TOP)/logs/eco_tap.log flow/top/eco_tap.tcl,FLOW_ECO_TAP_MODE=capture $(OPENROAD) -log $(TOP)/logs/eco_tap_capture.log flow/top/eco_tap.tcl)

$(TOP)/stamps/eco: $(TOP)/route.odb $(ECO_SCRIPTS) flow/top/clock_trim.sh flow/top/clock_trim.tcl flow/top/eco.tcl flow/top/eco_hold.tcl flow/top/eco_tap.tcl flow/top/eco_load.tcl flow/slice/reports.tcl $(TOP_COMMON) $(TOP_SDC) \
  $(TOP_SLICE_FINAL_VIEWS) FORCE
	$(stamp) --settings flow/top/settings.tcl:eco

$(TOP)/final.odb: $(TOP)/stamps/final
	$(OPENROAD) -log $(TOP)/logs/final.log flow/top/final.tcl

$(TOP)/stamps/final: $(TOP)/eco.odb flow/top/final.tcl flow/common/names.tcl flow/common/asap7.tcl flow/common/openroad.tcl FORCE
	$(stamp) --settings flow/top/settings.tcl:route

# The routed slice as the final timing sees it, one corner a session. Its outline and pins are
# those of its tree, so only the timing is redone when it changes. The slice's final database and
# parasitics are hashed, not prerequisites, so that no slice stage is started from here.
$(TOP)/slice_final/macsec_slice.lef: $(TOP)/slice_final/macsec_slice_slow.lib
$(TOP)/slice_final/macsec_slice_%.lib: $(TOP)/stamps/slice_final
	@mkdir -p $(TOP)/logs
	FLOW_CORNER=$* FLOW_SLICE_STAGE=final $(OPENROAD) -log $(TOP)/logs/slice_final_$*.log flow/top/abstract.tcl

$(TOP)/stamps/slice_final: flow/top/abstract.tcl flow/common/liberty.tcl $(TOP_COMMON) $(SLICE_SDC) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(SLICE)/final.odb $(SLICE)/final.spef \
	  --value "$(TOOL_VERSIONS)" --settings flow/top/settings.tcl

$(TOP)/reports/final_timing.rpt: $(TOP)/stamps/final_timing
	$(OPENROAD) -log $(TOP)/logs/final_timing.log flow/top/final_timing.tcl

$(TOP)/stamps/final_timing: $(TOP)/final.odb $(TOP_SLICE_FINAL_VIEWS) flow/top/final_timing.tcl flow/slice/reports.tcl \
  $(TOP_COMMON) $(TOP_SDC) FORCE
	$(stamp) --settings flow/top/settings.tcl

# GDS with the platform's layer map, the slices from their own GDS
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP)/slice/macsec_slice.lef
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP)/final.gds: $(TOP)/stamps/gds
	klayout -zz -r flow/top/gds.py -rd design=$(TOP)/final.def -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_CELL_GDS)" -rd blocks=$(TOP_SLICE_GDS) \
	  -rd top=macsec_top -rd empty='fake.*' -rd out=$@

$(TOP)/stamps/gds: $(TOP)/final.odb flow/top/gds.py FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(TOP_SLICE_GDS) $(TOP)/slice/macsec_slice.lef --value "$(TOOL_VERSIONS)"

# picture of the routed top
runs/macsec_top_final.png: $(TOP)/final.odb flow/top/picture.tcl
	FLOW_PICTURE=$@ FLOW_PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/top/picture.tcl > $(TOP)/logs/picture_final.log 2>&1
