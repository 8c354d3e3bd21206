include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_RESULTS ?= build/top
TOP_STAMPS := $(TOP_RESULTS)/stamps

BANK_RESULTS ?= build/bank
BANK_LEF ?= $(BANK_RESULTS)/rov_bank.lef
BANK_GDS ?= $(BANK_RESULTS)/final.gds
BANK_LIB_SS := $(BANK_RESULTS)/rov_bank_SS.lib
BANK_LIB_TT := $(BANK_RESULTS)/rov_bank_TT.lib
BANK_LIB_FF := $(BANK_RESULTS)/rov_bank_FF.lib
# the views that the top's stages read; the bank's GDS counts only where it is merged
BANK_VIEWS := $(BANK_LEF) $(BANK_LIB_SS) $(BANK_LIB_TT) $(BANK_LIB_FF)
BANK_POWER_MW ?= 32

TOP_FILE_LIST ?= $(TOP_RESULTS)/files.f
TOP_NETLIST ?= $(TOP_RESULTS)/synth.v
TOP_SDC := constraints/rov_top/func.sdc constraints/rov_top/shift.sdc
TOP_COMMON := flow/platform.tcl $(TOP_SDC) $(TOP_STAMPS)/bank.sum
TOP_SOURCES := signoff/rov_top.sources.toml

# stage settings of the top
TOP_HOLD_MARGIN ?= 10
TOP_CLOCK_MAX_SKEW ?= 40
TOP_BANK_CLOCK_DELAY ?= 40
TOP_TEST_MODE := scan_mode
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=rov_top RESULTS=$(TOP_RESULTS) THREADS=$(THREADS) \
  NETLIST=$(TOP_NETLIST) MACRO_LEFS=$(BANK_LEF) MACRO_LIBS=$(BANK_LIB_SS) \
  MACRO_LIBS_SS=$(BANK_LIB_SS) MACRO_LIBS_TT=$(BANK_LIB_TT) MACRO_LIBS_FF=$(BANK_LIB_FF) \
  SDC_FUNC=constraints/rov_top/func.sdc SDC_SHIFT=constraints/rov_top/shift.sdc \
  CLOCK_PORT=clk_core SCAN_ENABLE=scan_en PLACE_DENSITY=0.6 BANK_POWER_MW=$(BANK_POWER_MW) \
  TEST_MODE=$(TOP_TEST_MODE) TOP_SIGNAL_LAYER=M7 HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  CLOCK_MAX_SKEW=$(TOP_CLOCK_MAX_SKEW) BANK_CLOCK_DELAY=$(TOP_BANK_CLOCK_DELAY)

.PHONY: top-synth top-synth-early top-floorplan top-scan top-place top-stitch top-placed top-cts top-route \
  top-eco top-final top-views top-layout top-ir top-ir-report top-picture top-routed-picture top-signoff-early

# A stage runs again only when the content of one of its inputs or settings changed, as in the bank.
define top_stamp
$(TOP_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The bank's own flow runs only when its views are missing; after that their content counts.
$(TOP_STAMPS)/bank.sum: FORCE
	@mkdir -p $(@D)
	@test -f $(BANK_LEF) || $(MAKE) views LEVEL=rov_bank THREADS=$(THREADS)
	@sha256sum $(BANK_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The banks are macros here, so their RTL stays out of the top's synthesis.
$(TOP_FILE_LIST): designs/rov_top.json
	@mkdir -p $(@D)
	python3 -c 'import json,sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/bank/")))' $< > $@

# the sources are read from the list when the stamp is made
$(TOP_STAMPS)/synth.sum: $(TOP_FILE_LIST) tools/synth_top.tcl tools/tools.mk constraints/rov_top/func.sdc $(TOP_STAMPS)/bank.sum FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $$(grep -v '^#' $(TOP_FILE_LIST)); echo rov_top; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sum
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS=$(BANK_LIB_SS) \
	  $(SYNTH) tools/synth_top.tcl rov_top $(TOP_FILE_LIST) constraints/rov_top/func.sdc $@ $(THREADS) \
	  > $(TOP_RESULTS)/synth.log 2>&1 || (tail -20 $(TOP_RESULTS)/synth.log; false)

# Before any bank layout exists the bank is a black box with the ports of its RTL, so this netlist
# needs no view of it.
TOP_EARLY := $(TOP_RESULTS)/early
$(TOP_EARLY)/files.f: $(TOP_FILE_LIST)
	@mkdir -p $(@D)
	{ cat $<; echo rtl/bank/rov_bank.sv; } > $@
$(TOP_STAMPS)/synth_early.sum: $(TOP_EARLY)/files.f tools/synth_top.tcl tools/tools.mk constraints/rov_top/func.sdc FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $$(grep -v '^#' $(TOP_EARLY)/files.f); echo rov_top; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TOP_EARLY)/synth.v: $(TOP_STAMPS)/synth_early.sum
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS= BLACK_BOXES=rov_bank \
	  $(SYNTH) tools/synth_top.tcl rov_top $(TOP_EARLY)/files.f constraints/rov_top/func.sdc $@ $(THREADS) \
	  > $(TOP_EARLY)/synth.log 2>&1 || (tail -20 $(TOP_EARLY)/synth.log; false)

# layout
$(eval $(call top_stamp,floorplan,$(TOP_NETLIST) $(TOP_COMMON) flow/rov_top/floorplan.tcl flow/rov_top/power_grid.tcl,))
$(TOP_RESULTS)/1_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	$(TOP_ENV) $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/floorplan.log flow/rov_top/floorplan.tcl

# the bump list that sign-off reads is the grid stage's, kept under signoff/
$(TOP_SOURCES): $(TOP_RESULTS)/1_floorplan.odb
	@if cmp -s $(TOP_RESULTS)/sources.toml $@; then true; else cp $(TOP_RESULTS)/sources.toml $@; echo "updated $@"; fi

$(eval $(call top_stamp,scan,$(TOP_RESULTS)/1_floorplan.odb $(TOP_COMMON) flow/rov_top/scan_swap.tcl,$(TOP_TEST_MODE)))
$(TOP_RESULTS)/2_scan.odb: $(TOP_STAMPS)/scan.sum
	$(TOP_ENV) $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/scan.log flow/rov_top/scan_swap.tcl

$(eval $(call top_stamp,place,$(TOP_RESULTS)/2_scan.odb $(TOP_COMMON) flow/place_global.tcl,0.6 $(TOP_TEST_MODE)))
$(TOP_RESULTS)/3_global.odb: $(TOP_STAMPS)/place.sum
	$(TOP_ENV) $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/place.log flow/place_global.tcl

$(eval $(call top_stamp,stitch,$(TOP_RESULTS)/3_global.odb $(TOP_COMMON) flow/rov_top/scan_stitch.tcl,$(TOP_TEST_MODE)))
$(TOP_RESULTS)/4_stitch.odb: $(TOP_STAMPS)/stitch.sum
	$(TOP_ENV) $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/stitch.log flow/rov_top/scan_stitch.tcl

$(eval $(call top_stamp,placed,$(TOP_RESULTS)/4_stitch.odb $(TOP_COMMON) flow/place_detail.tcl,$(TOP_TEST_MODE)))
$(TOP_RESULTS)/5_placed.odb: $(TOP_STAMPS)/placed.sum
	$(TOP_ENV) $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/placed.log flow/place_detail.tcl

$(eval $(call top_stamp,cts,$(TOP_RESULTS)/5_placed.odb $(TOP_COMMON) flow/rov_top/cts.tcl flow/rov_top/hold_shift.tcl,$(TOP_TEST_MODE) $(TOP_HOLD_MARGIN) $(TOP_CLOCK_MAX_SKEW) $(TOP_BANK_CLOCK_DELAY)))
$(TOP_RESULTS)/6_cts.odb: $(TOP_STAMPS)/cts.sum
	$(TOP_ENV) $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/cts.log flow/rov_top/cts.tcl
	$(TOP_ENV) $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/hold_shift.log flow/rov_top/hold_shift.tcl

$(eval $(call top_stamp,route,$(TOP_RESULTS)/6_cts.odb $(TOP_COMMON) flow/route.tcl,$(TOP_TEST_MODE) M7 $(TOP_HOLD_MARGIN)))
$(TOP_RESULTS)/7_route.odb: $(TOP_STAMPS)/route.sum
	$(TOP_ENV) $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/route.log flow/route.tcl

# fill, the final database, DEF, netlists and the GDS with the six banks' own layout
# ECO on the routed database, as in the bank
$(eval $(call top_stamp,eco,$(TOP_RESULTS)/7_route.odb $(TOP_COMMON) $(ECO_FILES),$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(HOLD_REPAIR_OPTIONS)))
$(TOP_RESULTS)/8_eco.odb: $(TOP_STAMPS)/eco.sum
	$(TOP_ENV) ROUTER="$(ROUTER)" ROUTER_FLAGS="$(ROUTER_FLAGS)" flow/eco.sh

$(eval $(call top_stamp,final,$(TOP_RESULTS)/8_eco.odb $(TOP_COMMON) $(BANK_GDS) flow/finish.tcl flow/gds_merge.py,))
$(TOP_RESULTS)/final.odb: $(TOP_STAMPS)/final.sum
	$(TOP_ENV) $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/final.log flow/finish.tcl
	rm -f $(TOP_RESULTS)/final.gds
	klayout -zz -r flow/gds_merge.py -rd source_def=$(TOP_RESULTS)/final.def -rd target_gds=$(TOP_RESULTS)/final.gds \
	  -rd kit=$(PLATFORM_DIR) -rd lefs="$(abspath $(BANK_LEF))" -rd layouts="$(abspath $(BANK_GDS))" > $(TOP_RESULTS)/gds.log 2>&1
	@test -s $(TOP_RESULTS)/final.gds || (grep -v 'No mapping' $(TOP_RESULTS)/gds.log | tail -20; false)

# hand-off views, one corner a session
$(eval $(call top_stamp,views,$(TOP_RESULTS)/final.odb $(TOP_COMMON) flow/views.tcl,))
$(TOP_RESULTS)/rov_top.lef: $(TOP_STAMPS)/views.sum
	$(foreach corner,SS TT FF,$(TOP_ENV) CORNER=$(corner) $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/views_$(corner).log flow/views.tcl &&) true

$(eval $(call top_stamp,ir,$(TOP_RESULTS)/5_placed.odb $(TOP_COMMON) flow/rov_top/ir.tcl,$(BANK_POWER_MW)))
$(TOP_RESULTS)/ir_VDD.csv: $(TOP_STAMPS)/ir.sum
	$(TOP_ENV) $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/ir.log flow/rov_top/ir.tcl

top-synth: $(TOP_NETLIST)
top-synth-early: $(TOP_EARLY)/synth.v
top-floorplan: $(TOP_RESULTS)/1_floorplan.odb $(TOP_SOURCES)
top-scan: $(TOP_RESULTS)/2_scan.odb
top-place: $(TOP_RESULTS)/3_global.odb
top-stitch: $(TOP_RESULTS)/4_stitch.odb
top-placed: $(TOP_RESULTS)/5_placed.odb
top-cts: $(TOP_RESULTS)/6_cts.odb
top-route: $(TOP_RESULTS)/7_route.odb
top-eco: $(TOP_RESULTS)/8_eco.odb
top-final: $(TOP_RESULTS)/final.odb $(TOP_SOURCES)
top-views: $(TOP_RESULTS)/rov_top.lef
top-layout: top-views top-final
top-ir: $(TOP_RESULTS)/ir_VDD.csv

# timing of a saved stage at one corner, as sign-off reads the mode
top-timing-%: $(TOP_RESULTS)/%.odb
	$(TOP_ENV) STAGE=$* $(ROUTER) $(ROUTER_FLAGS) -log $(TOP_RESULTS)/timing_$*_$(or $(CORNER),SS).log flow/report_timing.tcl

# the early sign-off run that CI makes before any bank layout exists, with no bank views at all
top-signoff-early: $(TOP_EARLY)/synth.v
	signoff run signoff/rov_top.toml --early $< -D bank=$(TOP_EARLY)/no_bank -j $(THREADS) --out $(TOP_EARLY)/signoff

# pictures from OpenROAD's own viewer, which reads the DEF
doc/pictures/rov_top_floorplan.png: $(TOP_RESULTS)/1_floorplan.odb flow/rov_top/picture.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) PICTURE_DIR=$(abspath $(@D)) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/rov_top/picture.tcl > $(TOP_RESULTS)/picture.log 2>&1
doc/pictures/rov_top_routed.png: $(TOP_RESULTS)/final.odb flow/routed_picture.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) PICTURE_PNG=$(abspath $(TOP_RESULTS))/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/routed_picture.tcl > $(TOP_RESULTS)/routed_picture.log 2>&1
	convert $(TOP_RESULTS)/routed_full.png -colors 32 -strip $@
top-picture: doc/pictures/rov_top_floorplan.png
top-routed-picture: doc/pictures/rov_top_routed.png

# drop at 1.25 times the virus power against the top's share, and its map
top-ir-report: $(TOP_RESULTS)/ir_VDD.csv scripts/ir_report.py
	python3 scripts/ir_report.py rov_top VDD=$(TOP_RESULTS)/ir_VDD.csv VSS=$(TOP_RESULTS)/ir_VSS.csv --map $(TOP_RESULTS)/ir_map.png

# a routed stage from extracted wires, at one corner (CORNER=FF for hold)
top-routed-timing-%: $(TOP_RESULTS)/%.odb
	$(TOP_ENV) STAGE=$* $(if $(CORNER),CORNER=$(CORNER)) $(ROUTER) $(ROUTER_FLAGS) \
	  -log $(TOP_RESULTS)/timing_$*_$(or $(CORNER),SS).log flow/rov_top/report_routed.tcl
