SHELL := /bin/bash
THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include model/model.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/virus.mk

.PHONY: bench ci ci-function ci-bank ci-equivalence ci-early ci-floorplan check-placed check-placed-fails signoff

# testbench runs on the RTL
bench:
	scripts/run_bench.sh build/bench

# what every landing must pass, in about 20 minutes
ci: ci-function ci-bank ci-equivalence ci-early ci-floorplan ci-own-checks

# the project's own report scripts, each on its bad inputs
.PHONY: ci-own-checks
ci-own-checks: check-eco-fails ir-hotspots-fails virus-report-fails check-handoff-fails clock-latency-fails

ci-function:
	signoff run signoff/rov_bank.toml --only lock,design --out build/ci/bank_design
	signoff run signoff/rov_top.toml --only lock,design,bench --out build/ci/top_function

# the bank through global placement, with its own checks
ci-bank: $(RESULTS)/5_placed.odb check-placed check-placed-fails

check-placed: $(RESULTS)/5_placed.odb
	CHECK_DB=$< $(ROUTER) $(ROUTER_FLAGS) scripts/check_placed.tcl

# the same check must fail on a spoiled copy and on an unmatched constraint
check-placed-fails: $(RESULTS)/5_placed.odb
	GOOD_DB=$< BAD_DB=$(RESULTS)/bad_placed.odb $(ROUTER) $(ROUTER_FLAGS) tests/cases/bad_placed.tcl
	! CHECK_DB=$(RESULTS)/bad_placed.odb $(ROUTER) $(ROUTER_FLAGS) scripts/check_placed.tcl
	! CHECK_DB=$< SDC_FUNC=tests/cases/bad_constraints.sdc $(ROUTER) $(ROUTER_FLAGS) scripts/check_placed.tcl

# the placed bank proved equal to its RTL
ci-equivalence: check-equiv-bank

ci-early: $(RESULTS)/placed.def
	signoff run signoff/rov_bank.toml --early $< --out build/ci/bank_early
	$(MAKE) top-signoff-early

ci-floorplan: check-floorplan check-floorplan-fails

# both levels from a clean checkout to GDS, the whole sign-off of each, and the own checks
.PHONY: layouts signoff-bank signoff-top own-checks flat-timing ir-reports
layouts: views top-layout

# SIGNOFF_FLAGS=--release applies the release bars to both levels' runs
SIGNOFF_FLAGS ?=
SIGNOFF_BANK_CORES ?= 6
SIGNOFF_TOP_CORES ?= 8
signoff-bank: views
	signoff run signoff/rov_bank.toml -j $(SIGNOFF_BANK_CORES) $(SIGNOFF_FLAGS)

signoff-top: layouts signoff-bank
	signoff run signoff/rov_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

# flat timing of the top with the six routed banks, each mode at SS and FF
flat-timing:
	for mode in func shift; do for corner in SS FF; do \
	  FLAT_TOP=build/signoff/rov_top FLAT_BANK=build/signoff/rov_bank FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit scripts/flat_timing.tcl > build/signoff/flat_$${mode}_$${corner}.log 2>&1; \
	  grep -E '^(PASS|FAIL|flat|unconstrained)' build/signoff/flat_$${mode}_$${corner}.log; \
	done; done
	for mode in func shift; do for corner in SS FF; do \
	  grep -q '^PASS' build/signoff/flat_$${mode}_$${corner}.log || { echo "flat $$mode $$corner did not pass"; exit 1; }; \
	done; done

# The flat check must fail, for the reason given, on a bank folder without its netlist, on constraints
# that the routed unit misses at SS, and on outputs left without a delay. The two timing cases run
# side by side.
FLAT_FAILS := build/flat_fails
FLAT_TOP_RUN ?= build/signoff/rov_top
.PHONY: flat-timing-fails
flat-timing-fails:
	rm -rf $(FLAT_FAILS) && mkdir -p $(FLAT_FAILS)/empty_bank
	sed -f tests/cases/flat_unconstrained_func.sed constraints/rov_top/func.sdc > $(FLAT_FAILS)/unconstrained_func.sdc
	! cmp -s constraints/rov_top/func.sdc $(FLAT_FAILS)/unconstrained_func.sdc
	! FLAT_TOP=$(FLAT_TOP_RUN) FLAT_BANK=$(FLAT_FAILS)/empty_bank FLAT_MODE=func FLAT_CORNER=SS \
	  PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_FAILS)/missing.log 2>&1
	grep -q '^FAIL: missing $(FLAT_FAILS)/empty_bank/layout/final.v$$' $(FLAT_FAILS)/missing.log
	for sdc in tests/cases/flat_tight_func.sdc $(FLAT_FAILS)/unconstrained_func.sdc; do \
	  name=$$(basename $$sdc _func.sdc | sed 's/^flat_//'); \
	  ( FLAT_TOP=$(FLAT_TOP_RUN) FLAT_BANK=build/signoff/rov_bank FLAT_MODE=func FLAT_CORNER=SS \
	    FLAT_SDC=$$sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_FAILS)/$$name.log 2>&1; echo $$? > $(FLAT_FAILS)/$$name.status ) & \
	done; wait
	grep -E '^(PASS|FAIL|flat|unconstrained)' $(FLAT_FAILS)/tight.log $(FLAT_FAILS)/unconstrained.log
	test "$$(cat $(FLAT_FAILS)/tight.status)" = 1
	grep -q '^FAIL: flat func SS$$' $(FLAT_FAILS)/tight.log
	grep -Eq '^flat func SS: setup -[0-9.]+ ps, hold -[0-9.]+ ps$$' $(FLAT_FAILS)/tight.log
	grep -q '^unconstrained endpoints: 0$$' $(FLAT_FAILS)/tight.log
	test "$$(cat $(FLAT_FAILS)/unconstrained.status)" = 1
	grep -q '^FAIL: flat func SS$$' $(FLAT_FAILS)/unconstrained.log
	grep -Eq '^flat func SS: setup [0-9.]+ ps, hold [0-9.]+ ps$$' $(FLAT_FAILS)/unconstrained.log
	grep -Eq '^unconstrained endpoints: [1-9][0-9]*$$' $(FLAT_FAILS)/unconstrained.log

# static drop at 1.25 times the virus power, from each level's sign-off run, with the hot spots
# of each level and the unit's figure per rail
IR_RUN_BANK ?= build/signoff/rov_bank
IR_RUN_TOP ?= build/signoff/rov_top
.PHONY: ir-hotspots ir-hotspots-fails
ir-reports:
	python3 scripts/ir_report.py rov_bank VDD=$(IR_RUN_BANK)/ir/VDD.voltage.csv VSS=$(IR_RUN_BANK)/ir/VSS.voltage.csv \
	  --def $(IR_RUN_BANK)/layout/final.def --map build/signoff/rov_bank_ir.png
	python3 scripts/ir_report.py rov_top VDD=$(IR_RUN_TOP)/ir/VDD.voltage.csv VSS=$(IR_RUN_TOP)/ir/VSS.voltage.csv \
	  --def $(IR_RUN_TOP)/layout/final.def --map build/signoff/rov_top_ir.png

ir-hotspots: ir-hotspots-fails
	python3 scripts/ir_hotspots.py rov_bank --voltage VDD=$(IR_RUN_BANK)/ir/VDD.voltage.csv VSS=$(IR_RUN_BANK)/ir/VSS.voltage.csv \
	  --current VDD=$(IR_RUN_BANK)/ir/VDD.current.csv VSS=$(IR_RUN_BANK)/ir/VSS.current.csv \
	  --power $(IR_RUN_BANK)/power/instances.tsv --def $(IR_RUN_BANK)/layout/final.def --setup $(IR_RUN_BANK)/ir/VDD.tcl \
	  --out build/signoff/hotspots/rov_bank
	python3 scripts/ir_hotspots.py rov_top --voltage VDD=$(IR_RUN_TOP)/ir/VDD.voltage.csv VSS=$(IR_RUN_TOP)/ir/VSS.voltage.csv \
	  --current VDD=$(IR_RUN_TOP)/ir/VDD.current.csv VSS=$(IR_RUN_TOP)/ir/VSS.current.csv \
	  --power $(IR_RUN_TOP)/power/instances.tsv --def $(IR_RUN_TOP)/layout/final.def --setup $(IR_RUN_TOP)/ir/VDD.tcl \
	  --sources signoff/rov_top.sources.toml --bank-report build/signoff/hotspots/rov_bank/summary.json \
	  --out build/signoff/hotspots/rov_top

# the hot-spot report must fail on a layout without macros and on an unreadable voltage
ir-hotspots-fails:
	! python3 scripts/ir_hotspots.py rov_bank --voltage VDD=tests/cases/ir_hotspots/VDD.voltage.csv VSS=tests/cases/ir_hotspots/VSS.voltage.csv \
	  --current VDD=tests/cases/ir_hotspots/VDD.current.csv VSS=tests/cases/ir_hotspots/VSS.current.csv \
	  --power tests/cases/ir_hotspots/instances.tsv --def tests/cases/ir_hotspots/no_macro.def --out build/hotspots_fails/no_macro
	! python3 scripts/ir_hotspots.py rov_bank --voltage VDD=tests/cases/ir_hotspots/bad_row.voltage.csv VSS=tests/cases/ir_hotspots/VSS.voltage.csv \
	  --current VDD=tests/cases/ir_hotspots/VDD.current.csv VSS=tests/cases/ir_hotspots/VSS.current.csv \
	  --power tests/cases/ir_hotspots/instances.tsv --def tests/cases/ir_hotspots/no_macro.def --out build/hotspots_fails/bad_row

own-checks: own-checks-layouts own-checks-runs

# the own checks that read only the layouts
.PHONY: own-checks-layouts own-checks-runs own-checks-beside
own-checks-layouts: checks checks-top check-floorplan check-reset-error-fails check-bench-checker-fails
	python3 scripts/slvt_share.py build/bank/final.v
	python3 scripts/slvt_share.py build/top/final.v

# those that read the sign-off runs' parasitics, drop and power
own-checks-runs: flat-timing flat-timing-fails ir-reports ir-hotspots

# The files of the top's run that the own checks read, and the marker made just before it starts;
# the run empties its folder, so only files newer than the marker count.
TOP_RUN_MARKER := build/signoff/rov_top.start
TOP_RUN_FILES := layout/final.v parasitics/SS.spef parasitics/FF.spef power/instances.tsv \
  ir/VDD.voltage.csv ir/VSS.voltage.csv ir/VDD.current.csv ir/VSS.current.csv ir/VDD.tcl
own-checks-beside: own-checks-layouts
	scripts/await_run.sh $(TOP_RUN_MARKER) build/signoff/rov_top 120 $(TOP_RUN_FILES)
	$(MAKE) own-checks-runs

# A whole sign-off in three steps: the bank's layout and views; the bank's run beside the top's
# layout; the top's run beside the own checks, each of which starts once the files that it reads
# exist. The top's run and the checks beside it share the cores as SIGNOFF_TOP_CORES and
# CHECK_THREADS give them.
.PHONY: signoff-top-run
signoff-top-run:
	signoff run signoff/rov_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) views
	$(MAKE) -j 2 signoff-bank top-layout
	@mkdir -p build/signoff && touch $(TOP_RUN_MARKER)
	$(MAKE) -j 2 signoff-top-run own-checks-beside

# The ECO stage's repair, run on a copy of the routed bank under constraints
# with 20 ps more uncertainty, must end with nothing failing; its summary
# must fail on an unreadable report.
.PHONY: check-eco check-eco-repair check-eco-fails
check-eco: check-eco-repair check-eco-fails
check-eco-repair: $(RESULTS)/7_route.odb
	rm -rf build/eco_check && mkdir -p build/eco_check && cp $< build/eco_check/
	RESULTS=build/eco_check SDC_FUNC=tests/cases/eco_tight_func.sdc ROUTER="$(ROUTER)" ROUTER_FLAGS="$(ROUTER_FLAGS)" flow/eco.sh
	grep -q 'cells added' build/eco_check/eco/changes.txt
check-eco-fails:
	! python3 flow/eco_summary.py tests/cases/eco_summary
