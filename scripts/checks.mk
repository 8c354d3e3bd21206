include tools/checks.mk

CHECKS := build/checks
CHECK_BANK ?= build/bank
CHECK_TOP ?= build/top
CHECK_TOP_NETLIST ?= $(CHECK_TOP)/final.v
CHECK_KIT ?= $(FLOW_HOME)/platforms/asap7
CHECK_MACRO_LIBS := build/lib/fakeram7_128x64.lib build/lib/fakeregfile_128x64.lib
SIM_SECONDS ?= 600

# cell and macro models
KIT_MODELS := $(sort $(wildcard $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) $(CHECK_KIT)/verilog/stdcell/empty.v
MACRO_MODELS := tb/models/rov_macro_fault.sv tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv
GATE_MODELS = $(KIT_MODELS) $(CHECKS)/cells/flavours.v $(MACRO_MODELS)

# the design's lists, the top's without the bank RTL
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' designs/$(1).json)
TOP_RTL = $(filter-out rtl/bank/%,$(call design_files,rov_top,["files"]))
BENCH_FILES = $(filter-out $(MACRO_MODELS),$(call design_files,rov_top,["bench"]["files"]))

.PHONY: checks checks-top checks-fails check-scan-bank check-scan-bank-fails check-scan-top check-scan-top-placed \
  check-reset check-reset-fails check-reset-error-fails check-bench-checker-fails check-bist check-bist-fails check-bist-top check-bist-top-placed \
  check-equiv-bank check-equiv-bank-fails check-equiv-top check-equiv-top-fails

checks: check-scan-bank check-reset check-bist check-equiv-bank
checks-top: check-scan-top check-bist-top check-equiv-top
checks-fails: check-scan-bank-fails check-reset-fails check-bist-fails check-equiv-bank-fails check-equiv-top-fails

# The kit models only the RVT cells: the LVT and SLVT cells get wrappers.
$(CHECKS)/cells/flavours.v: scripts/cell_flavours.py $(KIT_MODELS)
	@mkdir -p $(@D)
	python3 scripts/cell_flavours.py $(KIT_MODELS) > $@.new
	mv $@.new $@

# scan shift through every chain of the bank
check-scan-bank: $(CHECK_BANK)/final.v $(CHECK_BANK)/scan_chains.txt $(CHECKS)/cells/flavours.v
	@mkdir -p $(CHECKS)/scan/bank
	python3 scripts/scan_lengths.py $(CHECK_BANK)/scan_chains.txt --width 4 > $(CHECKS)/scan/bank/lengths.args
	scripts/run_check.sh $(CHECKS)/scan/bank/run.log $(SIM_SECONDS) '^SCAN PASS' \
	  $(call simulate,scan_shift_tb,tests/scan/scan_shift_tb.sv $< $(GATE_MODELS) $$(cat $(CHECKS)/scan/bank/lengths.args))

# a flop taken out of chain 1 must show as a short, inverted chain
check-scan-bank-fails: $(CHECK_BANK)/final.v $(CHECK_BANK)/scan_chains.txt $(CHECKS)/cells/flavours.v
	@mkdir -p $(CHECKS)/scan/bank_bad
	python3 tests/cases/spoil_netlist.py skip-flop $< $(CHECKS)/scan/bank_bad/final.v \
	  --chains $(CHECK_BANK)/scan_chains.txt --chain 1 --position 100
	python3 scripts/scan_lengths.py $(CHECK_BANK)/scan_chains.txt --width 4 > $(CHECKS)/scan/bank_bad/lengths.args
	! scripts/run_check.sh $(CHECKS)/scan/bank_bad/run.log $(SIM_SECONDS) '^SCAN PASS' \
	  $(call simulate,scan_shift_tb,tests/scan/scan_shift_tb.sv $(CHECKS)/scan/bank_bad/final.v $(GATE_MODELS) \
	  $$(cat $(CHECKS)/scan/bank_bad/lengths.args))
	grep 'chain 1: expected [0-9]* flops not inverting, measured [0-9]* flops inverting' $(CHECKS)/scan/bank_bad/run.log

# the top's own chains and the banks' chains through the banks' netlists
TOP_SCAN_INPUTS := $(CHECK_TOP)/scan_chains.txt $(CHECK_BANK)/final.v $(CHECK_BANK)/scan_chains.txt $(CHECKS)/cells/flavours.v

define scan_top
	@mkdir -p $(CHECKS)/scan/$(2)
	python3 scripts/scan_lengths.py $(CHECK_TOP)/scan_chains.txt --width 28 --bank $(CHECK_BANK)/scan_chains.txt \
	  > $(CHECKS)/scan/$(2)/lengths.args
	scripts/run_check.sh $(CHECKS)/scan/$(2)/run.log $(SIM_SECONDS) '^SCAN PASS' \
	  $(call simulate,scan_shift_tb,$(call sim_define,SCAN_TOP) tests/scan/scan_shift_tb.sv $(1) \
	  $(CHECK_BANK)/final.v $(GATE_MODELS) $$(cat $(CHECKS)/scan/$(2)/lengths.args))
endef

check-scan-top: $(CHECK_TOP_NETLIST) $(TOP_SCAN_INPUTS)
	$(call scan_top,$(CHECK_TOP_NETLIST),top)

# the same on the top's placed netlist, until the top has a final one
TOP_PLACED := $(CHECKS)/top_placed/placed.v

$(TOP_PLACED): $(CHECK_TOP)/5_placed.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(ROUTER) $(ROUTER_CHECK_FLAGS) scripts/write_netlist.tcl > $(@D)/write.log 2>&1 \
	  || (tail -5 $(@D)/write.log; rm -f $@; false)

check-scan-top-placed: $(TOP_PLACED) $(TOP_SCAN_INPUTS)
	$(call scan_top,$(TOP_PLACED),top_placed)

# control outputs of the top's RTL after reset from an unknown state
RESET_MODELS := $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv

check-reset:
	scripts/run_check.sh $(CHECKS)/reset/run.log $(SIM_SECONDS) '^RESET PASS' \
	  $(call simulate,reset_x_tb,$(call design_files,rov_top,["files"]) $(RESET_MODELS) tests/reset/reset_x_tb.sv)

# cfg_ack without its reset must show as unknown
check-reset-fails:
	@mkdir -p $(CHECKS)/reset_bad
	sed -f tests/cases/reset_unreset_ack.sed rtl/top/rov_cfg_port.sv > $(CHECKS)/reset_bad/rov_cfg_port.sv
	! cmp -s rtl/top/rov_cfg_port.sv $(CHECKS)/reset_bad/rov_cfg_port.sv
	! scripts/run_check.sh $(CHECKS)/reset_bad/run.log $(SIM_SECONDS) '^RESET PASS' \
	  $(call simulate,reset_x_tb,$(subst rtl/top/rov_cfg_port.sv,$(CHECKS)/reset_bad/rov_cfg_port.sv,$(call design_files,rov_top,["files"])) \
	  $(RESET_MODELS) tests/reset/reset_x_tb.sv)
	grep '^cycle [0-9]*: cfg_ack is x' $(CHECKS)/reset_bad/run.log

# ERROR[18] without its reset must read unknown once the core is ready
check-reset-error-fails:
	@mkdir -p $(CHECKS)/reset_error_bad
	sed -f tests/cases/reset_unreset_no_bank.sed rtl/top/rov_regs.sv > $(CHECKS)/reset_error_bad/rov_regs.sv
	! cmp -s rtl/top/rov_regs.sv $(CHECKS)/reset_error_bad/rov_regs.sv
	! scripts/run_check.sh $(CHECKS)/reset_error_bad/run.log $(SIM_SECONDS) '^RESET PASS' \
	  $(call simulate,reset_x_tb,$(subst rtl/top/rov_regs.sv,$(CHECKS)/reset_error_bad/rov_regs.sv,$(call design_files,rov_top,["files"])) \
	  $(RESET_MODELS) tests/reset/reset_x_tb.sv)
	grep -q '^ERROR after reset: ack 1, read [0-9a-fA-F]*[xX]' $(CHECKS)/reset_error_bad/run.log

# The checker that the bench binds into the register block must catch a clearing write of ERROR
# that wins over a request naming bank 6 or 7 in its own cycle.
CLEAR_WINS := $(CHECKS)/clear_wins
check-bench-checker-fails:
	rm -rf $(CLEAR_WINS) && mkdir -p $(CLEAR_WINS)
	cp -r rtl tb scripts $(CLEAR_WINS)/
	sed -f tests/cases/no_bank_clear_wins.sed rtl/top/rov_regs.sv > $(CLEAR_WINS)/rtl/top/rov_regs.sv
	! cmp -s rtl/top/rov_regs.sv $(CLEAR_WINS)/rtl/top/rov_regs.sv
	! $(CLEAR_WINS)/scripts/run_bench.sh $(abspath $(CLEAR_WINS))/bench > $(CLEAR_WINS)/bench.log 2>&1
	grep -q '^MISMATCH .*were set and not cleared by a write' $(CLEAR_WINS)/bench/test=no_bank.log

# memory BIST of the testbench on the bank's final netlist inside the top's RTL
check-bist: $(CHECK_BANK)/final.v $(CHECKS)/cells/flavours.v
	scripts/run_check.sh $(CHECKS)/bist/run.log $(SIM_SECONDS) '^BENCH PASS' \
	  $(call simulate,rov_tb,$(TOP_RTL) $< $(GATE_MODELS) $(BENCH_FILES) +test=bist +period_ns=1.111)

# a write-data pin of one counter macro tied low must fail the clean BIST
check-bist-fails: $(CHECK_BANK)/final.v $(CHECKS)/cells/flavours.v
	@mkdir -p $(CHECKS)/bist_bad
	python3 tests/cases/spoil_netlist.py tie-bit $< $(CHECKS)/bist_bad/final.v \
	  --instance u_serve_counter1.u_macro --pin wdata_in --bit 13 --value "1'b0"
	! scripts/run_check.sh $(CHECKS)/bist_bad/run.log $(SIM_SECONDS) '^BENCH PASS' \
	  $(call simulate,rov_tb,$(TOP_RTL) $(CHECKS)/bist_bad/final.v $(GATE_MODELS) $(BENCH_FILES) +test=bist +period_ns=1.111)
	grep -q 'MISMATCH .*clean BIST' $(CHECKS)/bist_bad/run.log

# the same on the top's final (or placed) netlist with the banks' netlists
define bist_top
	scripts/run_check.sh $(CHECKS)/$(2)/run.log $(SIM_SECONDS) '^BENCH PASS' \
	  $(call simulate,rov_tb,$(1) $(CHECK_BANK)/final.v $(GATE_MODELS) $(BENCH_FILES) +test=bist +period_ns=1.111)
endef

check-bist-top: $(CHECK_TOP_NETLIST) $(CHECK_BANK)/final.v $(CHECKS)/cells/flavours.v
	$(call bist_top,$(CHECK_TOP_NETLIST),bist_top)

check-bist-top-placed: $(TOP_PLACED) $(CHECK_BANK)/final.v $(CHECKS)/cells/flavours.v
	$(call bist_top,$(TOP_PLACED),bist_top_placed)

# the bank's netlist after global placement and scan stitching against its RTL
EQUIV_BANK := $(CHECKS)/equiv/bank
EQUIV_BANK_SDC := constraints/rov_bank/func.sdc
EQUIV_BANK_SYNTH := tools/synth.tcl
EQUIV_BANK_INPUTS := $(CHECK_BANK)/5_placed.odb $(CHECK_BANK)/synth.v $(CHECK_BANK)/files.f $(EQUIV_BANK_SDC) $(CHECK_MACRO_LIBS)

check-equiv-bank: $(EQUIV_BANK_INPUTS)
	@mkdir -p $(EQUIV_BANK)/in
	NETLIST_DB=$< NETLIST_OUT=$(EQUIV_BANK)/placed.v $(ROUTER) $(ROUTER_CHECK_FLAGS) scripts/write_netlist.tcl \
	  > $(EQUIV_BANK)/write.log 2>&1 || (tail -5 $(EQUIV_BANK)/write.log; false)
	python3 scripts/drop_outputs.py $(EQUIV_BANK)/placed.v $(EQUIV_BANK)/in/candidate.v scan_out
	$(call equivalence,$(EQUIV_BANK),rov_bank,$(CHECK_BANK)/files.f,$(EQUIV_BANK_SDC),$(CHECK_BANK)/synth.v,clk_core,rst_core_n,$(EQUIV_BANK_SYNTH),$(CHECK_MACRO_LIBS))

# one gate of another function must be found
check-equiv-bank-fails: $(EQUIV_BANK_INPUTS)
	@mkdir -p $(EQUIV_BANK)_bad/in
	NETLIST_DB=$< NETLIST_OUT=$(EQUIV_BANK)_bad/placed.v $(ROUTER) $(ROUTER_CHECK_FLAGS) scripts/write_netlist.tcl \
	  > $(EQUIV_BANK)_bad/write.log 2>&1 || (tail -5 $(EQUIV_BANK)_bad/write.log; false)
	python3 tests/cases/spoil_netlist.py recell $(EQUIV_BANK)_bad/placed.v $(EQUIV_BANK)_bad/spoiled.v \
	  --cell AND2x2_ASAP7_75t_R --new-cell OR2x2_ASAP7_75t_R --index 40
	python3 scripts/drop_outputs.py $(EQUIV_BANK)_bad/spoiled.v $(EQUIV_BANK)_bad/in/candidate.v scan_out
	$(call equivalence,$(EQUIV_BANK)_bad,rov_bank,$(CHECK_BANK)/files.f,$(EQUIV_BANK_SDC),$(CHECK_BANK)/synth.v,clk_core,rst_core_n,$(EQUIV_BANK_SYNTH),$(CHECK_MACRO_LIBS),!)

# The top's final netlist against its RTL, the six banks compared at their pins. The top holds no
# SRAM of its own, and its synthesis reads only the bank's view. The results are read as they stand
# and are no prerequisites, since make would otherwise synthesize the top again into them.
EQUIV_TOP := $(CHECKS)/equiv/top
CHECK_TOP_FILES ?= $(CHECK_TOP)/files.f
EQUIV_TOP_SDC := constraints/rov_top/func.sdc
EQUIV_TOP_SYNTH := tools/synth_top.tcl
EQUIV_TOP_MACRO_LIBS = $(CHECK_BANK)/rov_bank_SS.lib
EQUIV_TOP_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_TOP)/synth.v $(CHECK_TOP_FILES) $(EQUIV_TOP_MACRO_LIBS)
EQUIV_TOP_CLOCKS := clk_core clk_reg
EQUIV_TOP_RESETS := rst_core_n rst_reg_n

check-equiv-top check-equiv-top-fails: EQUIV_SECONDS = $(EQUIV_TOP_SECONDS)
equivalence_top = $(call equivalence,$(1),rov_top,$(CHECK_TOP_FILES),$(EQUIV_TOP_SDC),$(CHECK_TOP)/synth.v,$(EQUIV_TOP_CLOCKS),$(EQUIV_TOP_RESETS),$(EQUIV_TOP_SYNTH),$(EQUIV_TOP_MACRO_LIBS),$(2))
equivalence_top_inputs = for file in $(EQUIV_TOP_INPUTS); do test -s $$file || { echo "missing $$file"; exit 1; }; done

check-equiv-top:
	@$(equivalence_top_inputs)
	@mkdir -p $(EQUIV_TOP)/in
	python3 scripts/drop_outputs.py $(CHECK_TOP_NETLIST) $(EQUIV_TOP)/in/candidate.v scan_out
	$(call equivalence_top,$(EQUIV_TOP))

# one gate of another function must be found
check-equiv-top-fails:
	@$(equivalence_top_inputs)
	@mkdir -p $(EQUIV_TOP)_bad/in
	python3 tests/cases/spoil_netlist.py recell $(CHECK_TOP_NETLIST) $(EQUIV_TOP)_bad/spoiled.v \
	  --cell AND2x2_ASAP7_75t_R --new-cell OR2x2_ASAP7_75t_R --index 40
	python3 scripts/drop_outputs.py $(EQUIV_TOP)_bad/spoiled.v $(EQUIV_TOP)_bad/in/candidate.v scan_out
	$(call equivalence_top,$(EQUIV_TOP)_bad,!)

# clock latency of each clock's registers, from the two levels' sign-off runs
.PHONY: clock-latency clock-latency-fails
clock-latency:
	python3 scripts/clock_latency.py build/signoff/rov_top
	python3 scripts/clock_latency.py build/signoff/rov_bank

# the same must fail on an unreadable arrival, on facts with no register and on a missing run
clock-latency-fails:
	! python3 scripts/clock_latency.py tests/cases/clock_latency/bad_row
	! python3 scripts/clock_latency.py tests/cases/clock_latency/no_register
	! python3 scripts/clock_latency.py tests/cases/clock_latency/missing
