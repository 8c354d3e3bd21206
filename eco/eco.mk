# Release 1.1 is a functional ECO on release 1.0.1's routed top. The released RTL,
# bench and scripts stay as they are; the change is the patch below, applied to a
# copy of the repository, and the ECO script works on the top's released database.
ECO_RESULTS ?= build/eco
ECO_PATCH := eco/rov_1_1.patch
ECO_SOURCE := $(ECO_RESULTS)/source
ECO_STAMPS := $(ECO_RESULTS)/stamps

.PHONY: eco-source eco-synth

# the copy: every tracked file as committed, then the patch
$(ECO_STAMPS)/source.sum: $(ECO_PATCH) FORCE
	@mkdir -p $(@D)
	@{ git ls-tree -r HEAD; sha256sum $(ECO_PATCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_SOURCE)/.patched: $(ECO_STAMPS)/source.sum
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	git archive HEAD | tar -x -C $(ECO_SOURCE)
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@
eco-source: $(ECO_SOURCE)/.patched

# the patched top, synthesized as the release's top was, against the released bank's view
$(ECO_RESULTS)/files.f: $(ECO_SOURCE)/.patched
	python3 -c 'import json,sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/bank/")))' \
	  $(ECO_SOURCE)/designs/rov_top.json $(ECO_SOURCE) > $@
$(ECO_STAMPS)/synth.sum: $(ECO_RESULTS)/files.f tools/synth_top.tcl tools/tools.mk constraints/rov_top/func.sdc $(TOP_STAMPS)/bank.sum FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $$(cat $(ECO_RESULTS)/files.f); echo rov_top; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_RESULTS)/synth.v: $(ECO_STAMPS)/synth.sum
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS=$(BANK_LIB_SS) \
	  $(SYNTH) tools/synth_top.tcl rov_top $(ECO_RESULTS)/files.f constraints/rov_top/func.sdc $@ $(THREADS) \
	  > $(ECO_RESULTS)/synth.log 2>&1 || (tail -20 $(ECO_RESULTS)/synth.log; false)
eco-synth: $(ECO_RESULTS)/synth.v

# the ECO's design description, for its sign-off
$(ECO_RESULTS)/rov_top.json: $(ECO_SOURCE)/.patched eco/design_json.py
	python3 eco/design_json.py $(ECO_SOURCE)/designs/rov_top.json $(ECO_SOURCE) $@

# sign-off of the ECO's top, and the own checks on its database
ECO_RUN := build/signoff/rov_top_eco
ECO_CHECKS := build/checks/eco
eco_bench_files = $$(python3 -c 'import json,sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["bench"]["files"] if not f.startswith("tb/models/")))' \
  $(ECO_SOURCE)/designs/rov_top.json $(ECO_SOURCE))
eco_rtl_files = $$(cat $(ECO_RESULTS)/files.f)

.PHONY: eco-checks eco-checks-layouts eco-checks-runs eco-flat-timing eco-check-reset eco-check-reset-fails \
  eco-check-scan eco-check-bist

# Release 1.1's own checks: the bank's as in release 1.0.1, and the top's on the ECO's database
# and its sign-off run.
eco-checks: eco-checks-layouts eco-checks-runs
eco-checks-layouts: checks check-floorplan eco-check-scan eco-check-reset eco-check-reset-fails eco-check-bist \
  eco-check-equiv eco-bench-checker-fails
	python3 scripts/slvt_share.py build/bank/final.v
	python3 scripts/slvt_share.py $(ECO_RESULTS)/final.v
eco-checks-runs: eco-flat-timing
	$(MAKE) flat-timing-fails FLAT_TOP_RUN=$(ECO_RUN)
	$(MAKE) ir-reports ir-hotspots IR_RUN_TOP=$(ECO_RUN)

# the ECO's final netlist proved equal to the patched RTL
.PHONY: eco-check-equiv
eco-check-equiv: $(ECO_SOURCE)/.patched
	$(MAKE) check-equiv-top CHECK_TOP=$(ECO_RESULTS) CHECK_TOP_FILES=$(ECO_RESULTS)/files.f CHECKS=$(ECO_CHECKS)

# the released layouts, then the ECO's; the ECO's rules read the released files but never make them
.PHONY: eco-layouts signoff-eco-run eco-checks-beside
eco-layouts:
	$(MAKE) top-layout
	$(MAKE) eco-synth eco-layout $(ECO_RESULTS)/rov_top.json

signoff-eco-run:
	signoff run signoff/rov_top_eco.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

ECO_RUN_MARKER := build/signoff/rov_top_eco.start
eco-checks-beside: eco-checks-layouts
	scripts/await_run.sh $(ECO_RUN_MARKER) $(ECO_RUN) 120 $(TOP_RUN_FILES)
	$(MAKE) eco-checks-runs

eco-check-scan:
	$(MAKE) check-scan-top CHECK_TOP=$(ECO_RESULTS) CHECKS=$(ECO_CHECKS)

# memory BIST of the bench of release 1.1 on the ECO's final netlist with the banks' netlists
eco-check-bist:
	$(MAKE) check-bist-top CHECK_TOP=$(ECO_RESULTS) CHECKS=$(ECO_CHECKS) BENCH_FILES="$(eco_bench_files)"

# the four-state reset of the patched RTL, which also reads ERROR once the core is ready
eco-check-reset: $(ECO_SOURCE)/.patched
	scripts/run_check.sh $(ECO_CHECKS)/reset/run.log $(SIM_SECONDS) '^RESET PASS' \
	  $(call simulate,reset_x_tb,$(eco_rtl_files) $(addprefix $(ECO_SOURCE)/,$(filter rtl/bank/%,$(call design_files,rov_top,["files"]))) \
	  $(RESET_MODELS) $(ECO_SOURCE)/tests/reset/reset_x_tb.sv)

# ERROR[18] without its reset must read unknown
eco-check-reset-fails: $(ECO_SOURCE)/.patched
	@mkdir -p $(ECO_CHECKS)/reset_bad
	sed -f tests/cases/reset_unreset_no_bank.sed $(ECO_SOURCE)/rtl/top/rov_regs.sv > $(ECO_CHECKS)/reset_bad/rov_regs.sv
	! cmp -s $(ECO_SOURCE)/rtl/top/rov_regs.sv $(ECO_CHECKS)/reset_bad/rov_regs.sv
	! scripts/run_check.sh $(ECO_CHECKS)/reset_bad/run.log $(SIM_SECONDS) '^RESET PASS' \
	  $(call simulate,reset_x_tb,$$(sed 's|.*/rtl/top/rov_regs.sv$$|$(ECO_CHECKS)/reset_bad/rov_regs.sv|' $(ECO_RESULTS)/files.f) \
	  $(addprefix $(ECO_SOURCE)/,$(filter rtl/bank/%,$(call design_files,rov_top,["files"]))) \
	  $(RESET_MODELS) $(ECO_SOURCE)/tests/reset/reset_x_tb.sv)
	grep -q '^ERROR after reset: ack 1, read [0-9a-fA-F]*[xX]' $(ECO_CHECKS)/reset_bad/run.log

# Flat timing of the ECO's top with the six routed banks. Each mode keeps release 1.0.1's
# figures less 5 ps (run R6): func +33.8 ps of setup at SS and +9.5 ps of hold at FF, shift
# +528.4 and +9.5 ps.
ECO_FLAT_FLOORS_func := FLAT_SETUP_FLOOR_PS=28.8 FLAT_HOLD_FLOOR_PS=4.5
ECO_FLAT_FLOORS_shift := FLAT_SETUP_FLOOR_PS=523.4 FLAT_HOLD_FLOOR_PS=4.5
eco-flat-timing:
	for mode in func shift; do for corner in SS FF; do \
	  if [ $$mode = func ]; then floors="$(ECO_FLAT_FLOORS_func)"; else floors="$(ECO_FLAT_FLOORS_shift)"; fi; \
	  env $$floors FLAT_TOP=$(ECO_RUN) FLAT_BANK=build/signoff/rov_bank FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit scripts/flat_timing.tcl > $(ECO_RUN)_flat_$${mode}_$${corner}.log 2>&1; \
	  grep -E '^(PASS|FAIL|flat|unconstrained|floors)' $(ECO_RUN)_flat_$${mode}_$${corner}.log; \
	done; done
	for mode in func shift; do for corner in SS FF; do \
	  grep -q '^PASS' $(ECO_RUN)_flat_$${mode}_$${corner}.log || { echo "flat $$mode $$corner did not pass"; exit 1; }; \
	done; done

# the layout of release 1.1
# The functional ECO starts from the released top with its fill, so that every filler that no new
# cell needs keeps its name and place. Its database takes the name of the routed stage, and the
# release's own stages follow on it: the timing ECO, which must find nothing to change, fill and
# the final files, the GDS with the banks and the hand-off views. The released databases are read
# and never made here: their content enters the stamps, not the prerequisites, so that no ECO
# target can start the top's or the bank's flow.
ECO_START := $(TOP_RESULTS)/final.odb
ECO_RELEASED := $(ECO_START) $(TOP_RESULTS)/scan_chains.txt $(TOP_NETLIST) $(BANK_VIEWS)
ECO_COMMON := flow/platform.tcl $(TOP_SDC)
ECO_ENV = $(TOP_ENV) RESULTS=$(ECO_RESULTS)
ECO_FUNCTION_FILES := flow/function_eco.tcl flow/function_eco_procs.tcl flow/function_eco_cones.py flow/function_eco_critical.tcl

# as top_stamp, with inputs that are hashed but not made
define eco_stamp
$(ECO_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3) && echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: eco-route eco-eco eco-final eco-views eco-layout eco-picture

# the start's near-critical cells in each mode, then one session a step;
# FUNCTION_ECO_STEPS="routed filled" goes on from a saved step
FUNCTION_ECO_STEPS ?= netlist placed repaired routed filled
$(eval $(call eco_stamp,route,$(ECO_RESULTS)/synth.v $(ECO_COMMON) $(ECO_FUNCTION_FILES),$(ECO_RELEASED),$(ECO_HOLD_MARGIN) $(HOLD_REPAIR_OPTIONS)))
$(ECO_RESULTS)/7_route.odb: $(ECO_STAMPS)/route.sum
	@mkdir -p $(ECO_RESULTS)/function_eco
	$(if $(filter netlist,$(FUNCTION_ECO_STEPS)),for mode in func shift; do \
	  $(ECO_ENV) ECO_START=$(ECO_START) MODE=$$mode $(ROUTER) $(ROUTER_FLAGS) -log $(ECO_RESULTS)/function_eco/critical_$$mode.log \
	    flow/function_eco_critical.tcl > /dev/null || { tail -20 $(ECO_RESULTS)/function_eco/critical_$$mode.log; exit 1; }; \
	done)
	for step in $(FUNCTION_ECO_STEPS); do \
	  $(ECO_ENV) ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_RESULTS)/synth.v FUNCTION_ECO_STEP=$$step \
	    $(ROUTER) $(ROUTER_FLAGS) -log $(ECO_RESULTS)/function_eco/$$step.log flow/function_eco.tcl > /dev/null \
	    || { tail -20 $(ECO_RESULTS)/function_eco/$$step.log; exit 1; }; \
	done
	@head -5 $(ECO_RESULTS)/function_eco/changes.txt

$(eval $(call eco_stamp,eco,$(ECO_RESULTS)/7_route.odb $(ECO_COMMON) $(ECO_FILES),$(BANK_VIEWS),$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(HOLD_REPAIR_OPTIONS)))
$(ECO_RESULTS)/8_eco.odb: $(ECO_STAMPS)/eco.sum
	$(ECO_ENV) ROUTER="$(ROUTER)" ROUTER_FLAGS="$(ROUTER_FLAGS)" flow/eco.sh
	@grep -q 'no change made' $(ECO_RESULTS)/eco/changes.txt \
	  || { cat $(ECO_RESULTS)/eco/summary.txt; echo "the timing ECO changed the functional ECO's layout"; rm -f $@; false; }

$(eval $(call eco_stamp,final,$(ECO_RESULTS)/8_eco.odb $(ECO_COMMON) flow/finish.tcl flow/gds_merge.py,$(BANK_VIEWS) $(BANK_GDS),))
$(ECO_RESULTS)/final.odb: $(ECO_STAMPS)/final.sum
	$(ECO_ENV) $(ROUTER) $(ROUTER_FLAGS) -log $(ECO_RESULTS)/final.log flow/finish.tcl
	rm -f $(ECO_RESULTS)/final.gds
	klayout -zz -r flow/gds_merge.py -rd source_def=$(ECO_RESULTS)/final.def -rd target_gds=$(ECO_RESULTS)/final.gds \
	  -rd kit=$(PLATFORM_DIR) -rd lefs="$(abspath $(BANK_LEF))" -rd layouts="$(abspath $(BANK_GDS))" > $(ECO_RESULTS)/gds.log 2>&1
	@test -s $(ECO_RESULTS)/final.gds || (grep -v 'No mapping' $(ECO_RESULTS)/gds.log | tail -20; false)

$(eval $(call eco_stamp,views,$(ECO_RESULTS)/final.odb $(ECO_COMMON) flow/views.tcl,$(BANK_VIEWS),))
$(ECO_RESULTS)/rov_top.lef: $(ECO_STAMPS)/views.sum
	$(foreach corner,SS TT FF,$(ECO_ENV) CORNER=$(corner) $(ROUTER) $(ROUTER_FLAGS) -log $(ECO_RESULTS)/views_$(corner).log flow/views.tcl &&) true

eco-route: $(ECO_RESULTS)/7_route.odb
eco-eco: $(ECO_RESULTS)/8_eco.odb
eco-final: $(ECO_RESULTS)/final.odb
eco-views: $(ECO_RESULTS)/rov_top.lef
eco-layout: eco-views eco-final

# The checker that the bench binds into the register block must catch a clearing write of ERROR
# that wins over a request naming bank 6 or 7 in its own cycle.
ECO_CLEAR_WINS := $(ECO_CHECKS)/clear_wins
.PHONY: eco-bench-checker-fails
eco-bench-checker-fails: $(ECO_SOURCE)/.patched
	rm -rf $(ECO_CLEAR_WINS) && mkdir -p $(ECO_CLEAR_WINS)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/scripts $(ECO_CLEAR_WINS)/
	sed -f tests/cases/no_bank_clear_wins.sed $(ECO_SOURCE)/rtl/top/rov_regs.sv > $(ECO_CLEAR_WINS)/rtl/top/rov_regs.sv
	! cmp -s $(ECO_SOURCE)/rtl/top/rov_regs.sv $(ECO_CLEAR_WINS)/rtl/top/rov_regs.sv
	! $(ECO_CLEAR_WINS)/scripts/run_bench.sh $(abspath $(ECO_CLEAR_WINS))/bench > $(ECO_CLEAR_WINS)/bench.log 2>&1
	grep -q '^MISMATCH .*were set and not cleared by a write' $(ECO_CLEAR_WINS)/bench/test=no_bank.log

# the ECO's cells and rerouted nets over the released layout, from OpenROAD's own viewer
doc/pictures/rov_top_eco.png: $(ECO_RESULTS)/final.odb flow/eco_picture.tcl
	@mkdir -p $(ECO_RESULTS)/picture
	$(ECO_ENV) PICTURE_PNG=$(abspath $(ECO_RESULTS))/picture/full.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/eco_picture.tcl > $(ECO_RESULTS)/picture/picture.log 2>&1
	convert $(ECO_RESULTS)/picture/full.png -resize 1200x -colors 32 -strip $@
eco-picture: doc/pictures/rov_top_eco.png
