EQUIV := eqcheck
EQUIV_REFERENCE := gatesyn ref
EQUIV_JOB := tools/equivalence.yaml.in
EQUIV_SECONDS ?= 540
EQUIV_TOP_SECONDS ?= 900
EQUIV_PASS := Verdict: EQUIVALENT
EQUIV_DIFFERS := (exit 1)
ROUTER_CHECK_FLAGS := -exit -no_init -no_splash -threads $(CHECK_THREADS)

# slow corner of the three thresholds, then the macros given
equiv_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(realpath $(1))

# equivalence(folder, top, file list, SDC, flow's netlist, clocks, resets, synthesis script, macro libraries[, !])
# With ! the proof must find a difference. The control rule is turned off
# where there are several clocks, since the top's proof stays undecided under
# it. Crossings between the clocks are then left to the crossing check.
# Synthesis runs again only for its stages, the hints of the proof, which fit
# only while its netlist is the flow's. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real path with the
# inputs one level below.
define equivalence
	rm -rf $(1)/report.json $(1)/equivalence.log $(1)/job.yaml $(1)/in/stages
	EQUIV_STAGES=$(1)/in/stages EQUIV_SCRIPT=$(8) PLATFORM_DIR=$(CHECK_KIT) MACRO_LIBS="$(9)" RESET_PORT="$(7)" \
	  $(SYNTH) tools/synth_stages.tcl $(2) $(3) $(4) $(1)/synth.v $(CHECK_THREADS) > $(1)/synth.log 2>&1 \
	  || (tail -20 $(1)/synth.log; false)
	cmp -s $(1)/synth.v $(5) || (echo "$(5) is not the synthesis of the current sources"; false)
	$(EQUIV_REFERENCE) --top $(2) $(foreach lib,$(call equiv_libs,$(9)),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $$(grep -v '^#' $(3)) > $(1)/reference.log 2>&1 \
	  || (tail -20 $(1)/reference.log; false)
	sed -e 's|@TOP@|$(2)|' -e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@SECONDS@|$(EQUIV_SECONDS)|' \
	  -e "s|@CLOCKS@|$$(printf '%s, ' $(6) | sed 's/, $$//')|" -e "s|@RESETS@|$$(printf '%s: 0, ' $(7) | sed 's/, $$//')|" \
	  -e 's|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|' \
	  -e "s|@LIBS@|$$(printf "'%s', " $(call equiv_libs,$(9)) | sed 's/, $$//')|" \
	  -e "s|@GOLDEN_X@|$$(grep -q '^x ' $(1)/in/findings.txt && echo dont_care || echo free)|" \
	  $(EQUIV_JOB) > $(1)/job.yaml
	$(10) ( cd "$$(readlink -f $(1))" && $(CURDIR)/scripts/run_check.sh run.log $$(($(EQUIV_SECONDS) + 120)) '$(EQUIV_PASS)' \
	  $(EQUIV) --config job.yaml )
	$(if $(10),grep -q '$(EQUIV_DIFFERS)' $(1)/run.log || (echo "no difference found"; false))
endef
