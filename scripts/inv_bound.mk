# ======================================================================
# inv_bound.mk  Invalidation bound of the testbench on spoiled RTL
# ======================================================================

# The invalidate run of the top testbench passes on the RTL and must
# fail on two spoiled copies of dcu_part.sv, with its latency message:
# one clears the valid bits and marks the entries two edges late, the
# other marks the entries alone two edges late.
INV_DIR      := $(SIMCHECKS)/inv_bound
INV_ARGS     ?= +test=invalidate +release=1.2 +period_ns=1.111
INV_MESSAGE  := edges from the return pins to its valid bits and marks
INV_PART_RTL  = $(filter %/dcu_part.sv,$(TOP_FILES))

.PHONY: inv-bound r12-inv-bound

inv-bound: $(INV_DIR)/rtl/verdict $(INV_DIR)/clear_late/verdict $(INV_DIR)/marks_late/verdict
	@$(call verdict,inv-bound,PASS $(foreach run,rtl clear_late marks_late,[$(run): $(shell cat $(INV_DIR)/$(run)/verdict)]))

r12-inv-bound: r12-rtl
	$(R12_CHECK_MAKE) inv-bound

# ----------------------------------------------------------------------
# RTL as released
# ----------------------------------------------------------------------

$(INV_DIR)/rtl/verdict: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(SIM_DEFINES) $(TOP_FILES) tb/dcu_tb_pkg.sv tb/dcu_tb.sv > $(@D)/files.f
	@$(call bench_run,inv-bound,$(@D),dcu_tb,$(call SIM_TIMESCALE,1ns/1ps) $(INV_ARGS))
	@grep -o 'inv_latency_max_cycles [0-9]*' $(@D)/sim.log > $@

# ----------------------------------------------------------------------
# Spoiled copies
# ----------------------------------------------------------------------

$(INV_DIR)/clear_late/verdict: INV_CASE = tests/cases/inv_late.py
$(INV_DIR)/marks_late/verdict: INV_CASE = tests/cases/inv_marks_late.py

# A spoil that leaves dcu_part.sv as it was, or a run that passes or
# ends without the latency message, fails the check.
$(INV_DIR)/%_late/verdict: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(SIM_DEFINES) $(TOP_FILES) tb/dcu_tb_pkg.sv tb/dcu_tb.sv > $(@D)/files.f
	python3 $(INV_CASE) $(@D)/files.f || { $(call verdict,inv-bound,FAIL $*_late spoil not applied); exit 1; }
	@! cmp -s $(INV_PART_RTL) $(@D)/dcu_part.sv || { $(call verdict,inv-bound,FAIL $*_late dcu_part.sv unchanged); exit 1; }
	@timeout $(SIM_TIMEOUT) $(call SIM_RUN,$(@D)/files.f,dcu_tb,$(@D)/sim.log,$(call SIM_TIMESCALE,1ns/1ps) $(INV_ARGS)); \
	if grep -q '^BENCH PASS' $(@D)/sim.log || ! grep -q '^BENCH FAIL' $(@D)/sim.log \
	    || ! grep -q '$(INV_MESSAGE)' $(@D)/sim.log; then \
	    grep -E '^ERROR|FIGURE inv_latency|BENCH' $(@D)/sim.log | tail -n 5; \
	    $(call verdict,inv-bound,FAIL $*_late spoil not caught in $(@D)); exit 1; \
	fi
	@grep 'ERROR.*$(INV_MESSAGE)' $(@D)/sim.log
	@grep -o 'inv_latency_max_cycles [0-9]*' $(@D)/sim.log | sed 's/$$/, caught/' > $@
