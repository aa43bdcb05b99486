# ======================================================================
# reg_handshake.mk  Register handshake of the testbench on spoiled RTL
# ======================================================================

# The top testbench checks on every clk_reg edge that reg_ack falls only
# after reg_req has fallen (Clamper-DCU interface, section 6). One run of
# it passes on the RTL and must fail on a spoiled copy of top_regs.sv
# whose DONE state takes the request's level inverted, with the
# handshake message and no other error.
REGS_HS_DIR     := $(SIMCHECKS)/reg_handshake
REGS_HS_ARGS    ?= +test=workload +release=1.2.1 +period_ns=1.111
REGS_HS_MESSAGE := reg_ack fell while reg_req was high
REGS_HS_RTL      = $(filter %/top_regs.sv,$(TOP_FILES))

.PHONY: reg-handshake r121-reg-handshake

reg-handshake: $(REGS_HS_DIR)/rtl/verdict $(REGS_HS_DIR)/ack_early/verdict
	@$(call verdict,reg-handshake,PASS [rtl: $(shell cat $(REGS_HS_DIR)/rtl/verdict)] [ack_early: $(shell cat $(REGS_HS_DIR)/ack_early/verdict)])

# The run needs only the 1.2.1 RTL, so the top's flow settings stay at
# the source tree's, which exist before the 1.2.1 top is laid out.
r121-reg-handshake: r121-rtl
	$(R121_CHECK_MAKE) TOP_SETTINGS=$(TOP_SETTINGS) reg-handshake

# ----------------------------------------------------------------------
# RTL as released
# ----------------------------------------------------------------------

$(REGS_HS_DIR)/rtl/verdict: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(SIM_DEFINES) $(TOP_FILES) tb/dcu_tb_pkg.sv tb/dcu_tb.sv > $(@D)/files.f
	@$(call bench_run,reg-handshake,$(@D),dcu_tb,$(call SIM_TIMESCALE,1ns/1ps) $(REGS_HS_ARGS))
	@echo passed > $@

# ----------------------------------------------------------------------
# Spoiled copy
# ----------------------------------------------------------------------

# A spoil that leaves top_regs.sv as it was, a run that passes or ends
# without its verdict, or any error besides the handshake message fails
# the check.
$(REGS_HS_DIR)/ack_early/verdict: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(SIM_DEFINES) $(TOP_FILES) tb/dcu_tb_pkg.sv tb/dcu_tb.sv > $(@D)/files.f
	python3 tests/cases/reg_ack_early.py $(@D)/files.f || { $(call verdict,reg-handshake,FAIL ack_early spoil not applied); exit 1; }
	@! cmp -s $(REGS_HS_RTL) $(@D)/top_regs.sv || { $(call verdict,reg-handshake,FAIL ack_early top_regs.sv unchanged); exit 1; }
	@timeout $(SIM_TIMEOUT) $(call SIM_RUN,$(@D)/files.f,dcu_tb,$(@D)/sim.log,$(call SIM_TIMESCALE,1ns/1ps) $(REGS_HS_ARGS)); \
	if grep -q '^BENCH PASS' $(@D)/sim.log || ! grep -q '^BENCH FAIL' $(@D)/sim.log \
	    || ! grep -q '^ERROR.*$(REGS_HS_MESSAGE)' $(@D)/sim.log \
	    || grep '^ERROR' $(@D)/sim.log | grep -v -q '$(REGS_HS_MESSAGE)'; then \
	    grep -E '^ERROR|BENCH' $(@D)/sim.log | head -n 10; \
	    $(call verdict,reg-handshake,FAIL ack_early spoil not caught alone in $(@D)); exit 1; \
	fi
	@grep -m 1 '^ERROR.*$(REGS_HS_MESSAGE)' $(@D)/sim.log
	@echo "caught, $$(grep -c '^ERROR.*$(REGS_HS_MESSAGE)' $(@D)/sim.log) times" > $@
