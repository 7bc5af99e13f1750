SLICE := $(BUILD)/macsec_slice
SLICE_DESIGN ?= designs/macsec_slice.json
SLICE_RTL := $(shell $(PYTHON) scripts/design_files.py $(SLICE_DESIGN))
SLICE_COMMON := flow/common/asap7.tcl flow/common/openroad.tcl
SLICE_SDC := $(wildcard constraints/macsec_slice_*.sdc)
SLICE_MODES := func shift capture bist

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-check ci-slice

slice: slice-final
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-place: $(SLICE)/place.odb
slice-check: $(SLICE)/reports/modes.rpt $(SLICE)/reports/floorplan_check.rpt
ci-slice: slice-check

$(SLICE)/synth.v: $(SLICE)/stamps/synth
	@mkdir -p $(SLICE)/reports $(SLICE)/logs
	FLOW_DESIGN_JSON=$(SLICE_DESIGN) $(YOSYS) -l $(SLICE)/logs/synth.log -c flow/slice/synth.tcl

$(SLICE)/stamps/synth: $(SLICE_DESIGN) $(SLICE_RTL) flow/slice/synth.tcl flow/common/asap7.tcl FORCE
	$(stamp) --settings flow/slice/settings.tcl:synth

$(SLICE)/floorplan.odb: $(SLICE)/stamps/floorplan
	$(OPENROAD) -log $(SLICE)/logs/floorplan.log flow/slice/floorplan.tcl

$(SLICE)/stamps/floorplan: $(SLICE)/synth.v flow/slice/floorplan.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(stamp) --settings flow/slice/settings.tcl:floorplan

$(SLICE)/pdn.odb: $(SLICE)/stamps/pdn
	$(OPENROAD) -log $(SLICE)/logs/pdn.log flow/slice/pdn.tcl

$(SLICE)/stamps/pdn: $(SLICE)/floorplan.odb flow/slice/pdn.tcl $(SLICE_COMMON) FORCE
	$(stamp) --settings flow/slice/settings.tcl:pdn

$(SLICE)/place.odb: $(SLICE)/stamps/place
	$(OPENROAD) -log $(SLICE)/logs/place.log flow/slice/place.tcl

$(SLICE)/stamps/place: $(SLICE)/pdn.odb flow/slice/place.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(stamp) --settings flow/slice/settings.tcl:place

# every mode's constraints read on the placed slice
$(SLICE)/reports/modes.rpt: $(SLICE)/stamps/modes
	rm -f $@.part
	for mode in $(SLICE_MODES); do \
	  FLOW_MODE=$$mode $(OPENROAD) -log $(SLICE)/logs/mode_$$mode.log flow/slice/check_mode.tcl; \
	  cat $(SLICE)/reports/mode_$$mode.rpt >> $@.part; \
	done
	mv $@.part $@

$(SLICE)/stamps/modes: $(SLICE)/place.odb flow/slice/check_mode.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(stamp) --settings flow/slice/settings.tcl:place

$(SLICE)/reports/floorplan_check.rpt: $(SLICE)/stamps/floorplan_check
	openroad -python -exit -no_init -no_splash -threads 1 scripts/check_floorplan.py \
	  $(SLICE)/place.odb flow/slice/settings.tcl 2>&1 | tee $@.part
	mv $@.part $@

$(SLICE)/stamps/floorplan_check: $(SLICE)/place.odb scripts/check_floorplan.py flow/slice/settings.tcl FORCE
	$(stamp)

# placement picture
SLICE_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(memory).lef)

.PHONY: slice-picture
slice-picture: $(SLICE)/reports/place.png

$(SLICE)/reports/place.png: $(SLICE)/place.odb scripts/layout_png.py
	klayout -zz -r scripts/layout_png.py -rd placed=$(SLICE)/place.def -rd lefs="$(SLICE_LEFS)" -rd png=$@

# back end after placement
.PHONY: slice-scan slice-cts slice-route slice-eco slice-final

slice-scan: $(SLICE)/scan.odb
slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/route.odb
slice-eco: $(SLICE)/eco.odb
slice-final: $(SLICE)/final.odb $(SLICE)/final.gds

$(SLICE)/scan.odb: $(SLICE)/stamps/scan
	$(OPENROAD) -log $(SLICE)/logs/scan.log flow/slice/scan.tcl

$(SLICE)/stamps/scan: $(SLICE)/place.odb flow/slice/scan.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(stamp) --settings flow/slice/settings.tcl:scan

$(SLICE)/cts.odb: $(SLICE)/stamps/cts
	$(OPENROAD) -log $(SLICE)/logs/cts.log flow/slice/cts.tcl

$(SLICE)/stamps/cts: $(SLICE)/scan.odb flow/slice/cts.tcl flow/slice/reports.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(stamp) --settings flow/slice/settings.tcl:cts

$(SLICE)/route.odb: $(SLICE)/stamps/route
	$(OPENROAD_ROUTE) -log $(SLICE)/logs/route.log flow/slice/route.tcl

$(SLICE)/stamps/route: $(SLICE)/cts.odb flow/slice/route.tcl flow/slice/reports.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(stamp) --settings flow/slice/settings.tcl:route

# timing repair on the routed slice from its extracted parasitics
$(SLICE)/eco.odb: $(SLICE)/stamps/eco
	$(call eco_recipe,slice,$(SLICE))

$(SLICE)/stamps/eco: $(SLICE)/route.odb $(ECO_SCRIPTS) flow/slice/eco.tcl flow/slice/eco_hold.tcl flow/slice/eco_load.tcl flow/slice/reports.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(stamp) --settings flow/slice/settings.tcl:eco

$(SLICE)/final.odb: $(SLICE)/stamps/final
	$(OPENROAD) -log $(SLICE)/logs/final.log flow/slice/final.tcl

$(SLICE)/stamps/final: $(SLICE)/eco.odb flow/slice/final.tcl flow/common/names.tcl flow/slice/reports.tcl $(SLICE_COMMON) $(SLICE_SDC) FORCE
	$(stamp) --settings flow/slice/settings.tcl

# GDS with the platform's layer map, the memories as black boxes
SLICE_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/final.gds: $(SLICE)/final.odb flow/slice/gds.py
	klayout -zz -r flow/slice/gds.py -rd design=$(SLICE)/final.def -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEFS)" -rd cells="$(SLICE_GDS)" \
	  -rd top=macsec_slice -rd empty='fake.*' -rd out=$@

# picture of the routed slice
.PHONY: slice-final-picture
slice-final-picture: runs/macsec_slice_final.png

runs/macsec_slice_final.png: $(SLICE)/final.odb flow/slice/picture.tcl
	FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/slice/picture.tcl > $(SLICE)/logs/picture.log 2>&1
