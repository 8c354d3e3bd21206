LEVEL ?= rov_bank
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RESULTS_rov_bank := build/bank
RESULTS ?= $(RESULTS_$(LEVEL))
STAMPS := $(RESULTS)/stamps

FILE_LIST ?= $(RESULTS)/files.f
SDC_FUNC ?= constraints/$(LEVEL)/func.sdc
SDC_SHIFT ?= constraints/$(LEVEL)/shift.sdc

MACROS := fakeram7_128x64 fakeregfile_128x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),build/lib/$(macro).lib)

# floorplan and scan settings of the bank
UTILIZATION ?= 0.54
PLACE_DENSITY ?= 0.62
CLOCK_PORT ?= clk_core
RESET_PORT ?= rst_core_n
SCAN_ENABLE ?= scan_en
SCAN_CHAINS ?= clk_core:4

export PLATFORM_DIR LEVEL RESULTS SDC_FUNC SDC_SHIFT MACRO_LEFS MACRO_LIBS THREADS
SCAN_FIRST ?= 0
# the ECO stage restores the 10 ps of hold that the tree's repair aimed for
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 5
CLOCK_MAX_SKEW ?= 40

export UTILIZATION PLACE_DENSITY CLOCK_PORT RESET_PORT SCAN_ENABLE SCAN_CHAINS SCAN_FIRST ECO_HOLD_MARGIN ECO_SETUP_MARGIN CLOCK_MAX_SKEW
export NETLIST := $(RESULTS)/synth.v

.PHONY: FORCE synth floorplan scan place stitch placed cts route eco final views layout

# A stage runs again only when the content of one of its inputs changed: its
# stamp holds their checksums and is rewritten only when these differ.
define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run-time macro Liberty
build/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/macro_liberty.tcl
	tclsh flow/macro_liberty.tcl $< $@

# sources from the design's own list
$(RESULTS)/files.f: designs/$(LEVEL).json
	@mkdir -p $(@D)
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

# the sources are read from the list when the stamp is made, not when make starts
$(STAMPS)/synth.sum: $(FILE_LIST) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FUNC) $(MACRO_LIBS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $$(grep -v '^#' $(FILE_LIST)); echo '$(LEVEL)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(RESULTS)/synth.v: $(STAMPS)/synth.sum
	$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) $(LEVEL) $(FILE_LIST) $(SDC_FUNC) $@ $(THREADS) > $(RESULTS)/synth.log 2>&1 || (tail -20 $(RESULTS)/synth.log; false)
	python3 scripts/slvt_share.py $@ > $(RESULTS)/synth_slvt.txt || (cat $(RESULTS)/synth_slvt.txt; false)
	tail -2 $(RESULTS)/synth_slvt.txt

LAYOUT_COMMON := flow/platform.tcl $(MACRO_LIBS) $(SDC_FUNC)

$(eval $(call stamp,floorplan,$(RESULTS)/synth.v $(LAYOUT_COMMON) flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/power_grid.tcl,$(UTILIZATION)))
$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ROUTER) $(ROUTER_FLAGS) -log $(RESULTS)/floorplan.log flow/$(LEVEL)/floorplan.tcl

$(eval $(call stamp,scan,$(RESULTS)/1_floorplan.odb $(LAYOUT_COMMON) flow/scan_swap.tcl,$(SCAN_ENABLE)))
$(RESULTS)/2_scan.odb: $(STAMPS)/scan.sum
	$(ROUTER) $(ROUTER_FLAGS) -log $(RESULTS)/scan.log flow/scan_swap.tcl

$(eval $(call stamp,place,$(RESULTS)/2_scan.odb $(LAYOUT_COMMON) flow/place_global.tcl,$(PLACE_DENSITY)))
$(RESULTS)/3_global.odb: $(STAMPS)/place.sum
	$(ROUTER) $(ROUTER_FLAGS) -log $(RESULTS)/place.log flow/place_global.tcl

$(eval $(call stamp,stitch,$(RESULTS)/3_global.odb $(LAYOUT_COMMON) flow/scan_stitch.tcl,$(SCAN_CHAINS) $(SCAN_FIRST)))
$(RESULTS)/4_stitch.odb: $(STAMPS)/stitch.sum
	$(ROUTER) $(ROUTER_FLAGS) -log $(RESULTS)/stitch.log flow/scan_stitch.tcl

$(eval $(call stamp,placed,$(RESULTS)/4_stitch.odb $(LAYOUT_COMMON) flow/place_detail.tcl,))
$(RESULTS)/5_placed.odb: $(STAMPS)/placed.sum
	$(ROUTER) $(ROUTER_FLAGS) -log $(RESULTS)/placed.log flow/place_detail.tcl

$(eval $(call stamp,cts,$(RESULTS)/5_placed.odb $(LAYOUT_COMMON) flow/cts.tcl,$(CLOCK_PORT) $(CLOCK_MAX_SKEW) $(CTS_SKEW_OPTION)))
$(RESULTS)/6_cts.odb: $(STAMPS)/cts.sum
	$(ROUTER) $(ROUTER_FLAGS) -log $(RESULTS)/cts.log flow/cts.tcl

$(eval $(call stamp,route,$(RESULTS)/6_cts.odb $(LAYOUT_COMMON) flow/route.tcl,))
$(RESULTS)/7_route.odb: $(STAMPS)/route.sum
	$(ROUTER) $(ROUTER_FLAGS) -log $(RESULTS)/route.log flow/route.tcl

# ECO on the routed database, from extracted wires: see flow/eco.tcl
ECO_FILES := flow/eco.sh flow/eco.tcl flow/eco_repair.tcl flow/eco_extract.tcl flow/eco_report.tcl flow/eco_summary.py
$(eval $(call stamp,eco,$(RESULTS)/7_route.odb $(LAYOUT_COMMON) $(SDC_SHIFT) $(ECO_FILES),$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(HOLD_REPAIR_OPTIONS)))
$(RESULTS)/8_eco.odb: $(STAMPS)/eco.sum
	ROUTER="$(ROUTER)" ROUTER_FLAGS="$(ROUTER_FLAGS)" flow/eco.sh

$(eval $(call stamp,final,$(RESULTS)/8_eco.odb $(LAYOUT_COMMON) flow/finish.tcl flow/gds_merge.py,))
$(RESULTS)/final.odb: $(STAMPS)/final.sum
	$(ROUTER) $(ROUTER_FLAGS) -log $(RESULTS)/final.log flow/finish.tcl
	klayout -zz -r flow/gds_merge.py -rd source_def=$(RESULTS)/final.def -rd target_gds=$(RESULTS)/final.gds -rd kit=$(PLATFORM_DIR) -rd lefs="$(MACRO_LEFS)"

$(eval $(call stamp,views,$(RESULTS)/final.odb $(LAYOUT_COMMON) flow/views.tcl,))
$(RESULTS)/$(LEVEL).lef: $(STAMPS)/views.sum
	$(foreach corner,SS TT FF,CORNER=$(corner) $(ROUTER) $(ROUTER_FLAGS) -log $(RESULTS)/views_$(corner).log flow/views.tcl &&) true

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/1_floorplan.odb
scan: $(RESULTS)/2_scan.odb
place: $(RESULTS)/3_global.odb
stitch: $(RESULTS)/4_stitch.odb
placed: $(RESULTS)/5_placed.odb
cts: $(RESULTS)/6_cts.odb
route: $(RESULTS)/7_route.odb
eco: $(RESULTS)/8_eco.odb
final: $(RESULTS)/final.odb
views: $(RESULTS)/$(LEVEL).lef
layout: views

# timing of a saved stage, as the mode's SDC reads
timing-%: $(RESULTS)/%.odb
	STAGE=$* $(ROUTER) $(ROUTER_FLAGS) -log $(RESULTS)/timing_$*.log flow/report_timing.tcl

# floorplan and scan targets, on the floorplan and on the stitched placement
.PHONY: check-floorplan check-floorplan-fails slvt-share pictures signoff-early
check-floorplan: $(RESULTS)/1_floorplan.odb $(RESULTS)/4_stitch.odb
	CHECK_DB=$(RESULTS)/1_floorplan.odb CHECK_STAGE=floorplan $(ROUTER) $(ROUTER_FLAGS) scripts/check_floorplan.tcl
	CHECK_DB=$(RESULTS)/4_stitch.odb CHECK_STAGE=placed $(ROUTER) $(ROUTER_FLAGS) scripts/check_floorplan.tcl

# the check must fail on a spoiled copy
check-floorplan-fails: $(RESULTS)/4_stitch.odb
	GOOD_DB=$< BAD_DB=$(RESULTS)/bad_floorplan.odb $(ROUTER) $(ROUTER_FLAGS) tests/cases/bad_floorplan.tcl
	! CHECK_DB=$(RESULTS)/bad_floorplan.odb CHECK_STAGE=placed $(ROUTER) $(ROUTER_FLAGS) scripts/check_floorplan.tcl

slvt-share: $(RESULTS)/placed.def
	python3 scripts/slvt_share.py $<

pictures: doc/pictures/$(LEVEL)_placed.png doc/pictures/$(LEVEL)_placed_cells.png
doc/pictures/$(LEVEL)_placed.png: $(RESULTS)/placed.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$(RESULTS)/placed_full.png openroad -gui -no_init -no_splash scripts/layout_picture.tcl
	convert $(RESULTS)/placed_full.png -colors 16 -strip $@
doc/pictures/$(LEVEL)_placed_cells.png: $(RESULTS)/placed.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_VIEW=cells PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$(RESULTS)/placed_cells_full.png openroad -gui -no_init -no_splash scripts/layout_picture.tcl
	convert $(RESULTS)/placed_cells_full.png -colors 16 -strip $@

signoff-early: $(RESULTS)/placed.def
	signoff run signoff/$(LEVEL).toml --early $< --out $(RESULTS)/signoff_early

# the routed bank from OpenROAD's own viewer, signal wiring without the supply meshes
doc/pictures/rov_bank_routed.png: $(RESULTS)/final.odb flow/routed_picture.tcl
	@mkdir -p $(@D)
	PICTURE_PNG=$(abspath $(RESULTS))/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/routed_picture.tcl > $(RESULTS)/routed_picture.log 2>&1
	convert $(RESULTS)/routed_full.png -colors 32 -strip $@
bank-routed-picture: doc/pictures/rov_bank_routed.png
