# ======================================================================
# checks.mk  Project simulation checks of netlists and RTL
# ======================================================================

include tools/sim.mk

SIMCHECKS   := $(BUILD)/simchecks
STATUS_FILE := $(SIMCHECKS)/STATUS.txt
SIM_TIMEOUT ?= 300

# Defines of the top benches, such as the width of the top's scan ports
# (DCU_SCAN_CHAINS, 35 up to release 1.1 and 41 from 1.2)
SIM_DEFINES ?=

# ----------------------------------------------------------------------
# Models and netlists
# ----------------------------------------------------------------------

# The kit's cell models hold RVT cells only. The netlist copies name the
# RVT cell for every Vt, which has the same function.
CELL_MODELS  := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS := $(MACROS:%=sim/macros/%.sv)
GATE_MODELS  := $(CELL_MODELS) $(MACRO_MODELS)
RTL_MODELS   := $(MACRO_MODELS) $(wildcard sim/cells/*.sv)
PART_FILES   := $(PART_RTL) $(RTL_MODELS)
TOP_FILES    := $(TOP_RTL) $(RTL_MODELS)

# Newest existing file of a list
newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))

PART_PLACED_NETLIST ?= $(PART)/4_place.v
PART_ROUTED_NETLIST ?= $(PART)/8_final.v
PART_NETLIST        ?= $(call newest,$(PART_ROUTED_NETLIST) $(PART_PLACED_NETLIST))
TOP_SCAN_NETLIST    ?= $(call newest,$(TOP)/8_final.v $(TOP)/4_place.v)
TOP_NETLIST         ?= $(call newest,$(TOP)/8_final.v $(TOP)/4_place.v $(TOP)/synth.v)

# One line for the report and the status file, then the exit status
# $(call verdict,check,text)
verdict = echo "$(1): $(2)" | tee -a $(STATUS_FILE)

# Runs a bench, and fails unless it exits 0 and prints its PASS line.
# A time-out or a crash is a failure as well.
# $(call bench_run,check,dir,top,options)
define bench_run
	timeout $(SIM_TIMEOUT) $(call SIM_RUN,$(2)/files.f,$(3),$(2)/sim.log,$(4)); status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^[A-Z-]* PASS' $(2)/sim.log; then \
	    grep -E '^(ERROR|FATAL)|FAIL|unknown|error:' $(2)/sim.log | head -n 30; \
	    $(call verdict,$(1),FAIL in $(2) with status $$status); exit 1; \
	fi; grep '^[A-Z-]* PASS' $(2)/sim.log
endef

.PHONY: simchecks scan-flush xprop-reset off-state parity-test

simchecks: scan-flush xprop-reset off-state parity-test

# ======================================================================
# Scan flush
# ======================================================================

# Every chain of a netlist shifts a pattern from an unknown start. The
# chains are traced from scan_out back to scan_in, counting flops and
# inversions, and the flush must show exactly that length and polarity.
# The top runs with the routed partition netlist in all eight places, so
# its 35 chains are flushed end to end with test_mode high. SCAN_CASE
# names a script of tests/cases that spoils each flushed netlist first.
SCAN_RUNS ?= part_placed part_routed top

# Most flops that a chain may hold, or empty for no limit
SCAN_LONGEST ?=

scan-flush: $(SCAN_RUNS:%=$(SIMCHECKS)/scan/%/verdict)
	@$(call verdict,scan-flush,PASS $(foreach run,$(SCAN_RUNS),[$(run): $(shell cat $(SIMCHECKS)/scan/$(run)/verdict)]))

$(SIMCHECKS)/scan/part_placed/verdict: SCAN_NETLIST = $(PART_PLACED_NETLIST)
$(SIMCHECKS)/scan/part_routed/verdict: SCAN_NETLIST = $(PART_ROUTED_NETLIST)
$(SIMCHECKS)/scan/part_%/verdict:      SCAN_TOP     = $(PART_TOP)
$(SIMCHECKS)/scan/top/verdict:         SCAN_NETLIST = $(TOP_SCAN_NETLIST)
$(SIMCHECKS)/scan/top/verdict:         SCAN_TOP     = $(TOP_TOP)
$(SIMCHECKS)/scan/top/verdict:         SCAN_BLOCK   = $(PART_ROUTED_NETLIST)

$(SIMCHECKS)/scan/%/verdict: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@test -f "$(SCAN_NETLIST)" || { $(call verdict,scan-flush,FAIL $* netlist '$(SCAN_NETLIST)' missing); exit 1; }
	$(if $(SCAN_CASE),python3 $(SCAN_CASE) $(SCAN_NETLIST) $(@D)/spoiled.v && \
	    python3 scripts/gate_netlist.py prepare $(@D)/spoiled.v $(@D)/netlist.v, \
	    python3 scripts/gate_netlist.py prepare $(SCAN_NETLIST) $(@D)/netlist.v)
	$(if $(SCAN_BLOCK),python3 scripts/gate_netlist.py prepare $(SCAN_BLOCK) $(@D)/block.v)
	python3 scripts/gate_netlist.py chains $(@D)/netlist.v $(if $(SCAN_BLOCK),--block $(@D)/block.v) \
	    --top $(SCAN_TOP) --models $(GATE_MODELS) \
	    --svh $(@D)/chains.svh --harness $(@D)/harness.sv --report $(@D)/chains.rpt \
	    $(if $(SCAN_LONGEST),--longest $(SCAN_LONGEST)) \
	    || { $(call verdict,scan-flush,FAIL $* chains not traced); exit 1; }
	@cat $(@D)/chains.rpt
	printf '%s\n' tests/scan/scan_tb.sv $(@D)/harness.sv $(@D)/netlist.v \
	    $(if $(SCAN_BLOCK),$(@D)/block.v) $(GATE_MODELS) > $(@D)/files.f
	@$(call bench_run,scan-flush,$(@D),scan_tb,$(SIM_GATE) $(call SIM_INCLUDE,$(@D)))
	@awk 'NR > 1 { count[$$3]++ } END { for (length_ in count) printf "%d x %d flops ", count[length_], length_ }' \
	    $(@D)/chains.rpt | sed 's/ $$//' > $@.new
	@echo " ($(notdir $(SCAN_NETLIST)))" >> $@.new && tr -d '\n' < $@.new > $@ && rm $@.new

# ======================================================================
# Four-state reset
# ======================================================================

# The top starts from unknown values everywhere, both resets act with
# both clocks running, and no control output may be unknown from then
# on, idle and with a few loads, stores and invalidations. The RTL run
# is optimistic where an unknown reset picks the else branch, so the
# same bench also runs on the top netlist with the partition netlist.
# XPROP_CASE names a script that spoils the RTL file list, and
# XPROP_NETLIST_CASE one that spoils the top netlist.
XPROP_RUNS ?= rtl gate

xprop-reset: $(XPROP_RUNS:%=$(SIMCHECKS)/xprop/%/verdict)
	@$(call verdict,xprop-reset,PASS $(foreach run,$(XPROP_RUNS),[$(run): $(shell cat $(SIMCHECKS)/xprop/$(run)/verdict)]))

$(SIMCHECKS)/xprop/rtl/verdict: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(SIM_DEFINES) $(TOP_FILES) tests/xprop/xprop_tb.sv $(call SIM_INCLUDE,tests/common) > $(@D)/files.f
	$(if $(XPROP_CASE),python3 $(XPROP_CASE) $(@D)/files.f)
	@$(call bench_run,xprop-reset,$(@D),xprop_tb,)
	@grep -o '[0-9]* loads.*' $(@D)/sim.log > $@

$(SIMCHECKS)/xprop/gate/verdict: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@test -f "$(TOP_NETLIST)" -a -f "$(PART_NETLIST)" || \
	    { $(call verdict,xprop-reset,FAIL netlist '$(TOP_NETLIST)' or '$(PART_NETLIST)' missing); exit 1; }
	$(if $(XPROP_NETLIST_CASE),python3 $(XPROP_NETLIST_CASE) $(TOP_NETLIST) $(@D)/spoiled.v && \
	    python3 scripts/gate_netlist.py prepare $(@D)/spoiled.v $(@D)/top.v, \
	    python3 scripts/gate_netlist.py prepare $(TOP_NETLIST) $(@D)/top.v)
	python3 scripts/gate_netlist.py prepare $(PART_NETLIST) $(@D)/part.v
	printf '%s\n' $(SIM_DEFINES) $(firstword $(COMMON_RTL)) tests/xprop/xprop_tb.sv $(@D)/top.v $(@D)/part.v $(GATE_MODELS) \
	    $(call SIM_INCLUDE,tests/common) > $(@D)/files.f
	@$(call bench_run,xprop-reset,$(@D),xprop_tb,$(SIM_GATE))
	@echo "$$(grep -o '[0-9]* loads.*' $(@D)/sim.log) ($(notdir $(TOP_NETLIST)), $(notdir $(PART_NETLIST)))" > $@

# ======================================================================
# Off state
# ======================================================================

# The top netlist runs with every partition replaced by a model whose
# outputs are all unknown. Control outputs are watched from the time
# reset acts. After the power-off writes every output and every flop of
# the netlist must be known, while invalidations keep being
# acknowledged. OFF_CASE names a script that spoils the top netlist.
OFF_DIR := $(SIMCHECKS)/offstate

off-state:
	@rm -rf $(OFF_DIR) && mkdir -p $(OFF_DIR)
	@test -f "$(TOP_NETLIST)" || { $(call verdict,off-state,FAIL netlist '$(TOP_NETLIST)' missing); exit 1; }
	$(if $(OFF_CASE),python3 $(OFF_CASE) $(TOP_NETLIST) $(OFF_DIR)/spoiled.v && \
	    python3 scripts/gate_netlist.py prepare $(OFF_DIR)/spoiled.v $(OFF_DIR)/top.v, \
	    python3 scripts/gate_netlist.py prepare $(TOP_NETLIST) $(OFF_DIR)/top.v)
	python3 scripts/gate_netlist.py flops $(OFF_DIR)/top.v --top $(TOP_TOP) \
	    --models $(GATE_MODELS) tests/offstate/dcu_part_off.sv --svh $(OFF_DIR)/flops.svh \
	    || { $(call verdict,off-state,FAIL flops not listed); exit 1; }
	printf '%s\n' $(SIM_DEFINES) $(firstword $(COMMON_RTL)) tests/offstate/offstate_tb.sv tests/offstate/dcu_part_off.sv \
	    $(OFF_DIR)/top.v $(GATE_MODELS) $(call SIM_INCLUDE,tests/common) $(call SIM_INCLUDE,$(OFF_DIR)) > $(OFF_DIR)/files.f
	@$(call bench_run,off-state,$(OFF_DIR),offstate_tb,$(SIM_GATE))
	@$(call verdict,off-state,PASS $$(grep -o '[0-9]* of [0-9]* invalidations.*' $(OFF_DIR)/sim.log) ($(notdir $(TOP_NETLIST))))

# ======================================================================
# Tag parity error
# ======================================================================

# A partition bench writes a bad parity bit into an installed tag and
# loads from that set. PARITY_CASE names a script that spoils the RTL
# file list.
PARITY_DIR := $(SIMCHECKS)/parity

parity-test:
	@rm -rf $(PARITY_DIR) && mkdir -p $(PARITY_DIR)
	printf '%s\n' $(PART_FILES) tests/parity/parity_tb.sv > $(PARITY_DIR)/files.f
	$(if $(PARITY_CASE),python3 $(PARITY_CASE) $(PARITY_DIR)/files.f)
	@$(call bench_run,parity-test,$(PARITY_DIR),parity_tb,)
	@$(call verdict,parity-test,PASS $$(grep -o 'set [0-9]* way.*' $(PARITY_DIR)/sim.log))

# ======================================================================
# Invalidation bound
# ======================================================================

include scripts/inv_bound.mk
include scripts/reg_handshake.mk

# ======================================================================
# Register read data across a clk_core reset
# ======================================================================

# tests/regs/regs_tb.sv runs top_regs alone, with clk_reg at 10 ns and
# clk_core at 1.111 ns, and cuts reads of CLAMP and STATUS with clk_core
# resets of 1 to 20 cycles, from the cycle in which reg_req rises to 36
# cycles later, at six phases of clk_core against clk_reg. It fails when
# core_rdata changes less than one clk_core period before the clk_reg
# edge that loads reg_rdata, or after the acknowledge level was seen
# (Clamper-DCU specification, section 5.2), and when a read returns a
# value that the register did not hold during the access. Release 1.2
# must FAIL with late changes and no other error, and release 1.2.1
# must PASS. The target rebuilds neither copy of the RTL, so make
# r12-rtl and r121-rtl first.
.PHONY: regs-bench

REGS_BENCH      := $(SIMCHECKS)/regs
REGS_BENCH_RUNS := r12 r121
REGS_UNIT       := rtl/common/dcu_pkg.sv rtl/common/sync_bit.sv rtl/top/top_regs.sv
REGS_SRC_r12     = $(R12_SRC)
REGS_SRC_r121    = $(R121_SRC)

# Outcome that each run must have
REGS_EXPECT_r12  ?= FAIL
REGS_EXPECT_r121 ?= PASS

# Runs one release and writes its verdict, without failing the recipe.
# $(call regs_bench_case,run)
define regs_bench_case
	@rm -rf $(REGS_BENCH)/$(1) && mkdir -p $(REGS_BENCH)/$(1)
	@dir=$(REGS_BENCH)/$(1); files="$(addprefix $(REGS_SRC_$(1))/,$(REGS_UNIT))"; missing=; \
	for file in $$files; do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	    outcome=BROKEN; detail="missing$$missing"; \
	else \
	    printf '%s\n' $$files tests/regs/regs_tb.sv > $$dir/files.f && \
	    timeout $(SIM_TIMEOUT) $(call SIM_RUN,$$dir/files.f,regs_tb,$$dir/sim.log,); status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^REGS-BENCH PASS' $$dir/sim.log; then \
	        outcome=PASS; detail=$$(grep -o '[0-9]* trials, .*' $$dir/sim.log); \
	    elif [ $$status -ne 0 ] && grep -q 'REGS-BENCH FAIL: [1-9][0-9]* late changes and [0-9]* changes after the acknowledge was seen in [0-9]* trials, 0 other errors' $$dir/sim.log; then \
	        outcome=FAIL; detail=$$(grep -o '[0-9]* late changes and .*' $$dir/sim.log); \
	    else \
	        outcome=BROKEN; detail="status $$status, see $$dir"; \
	    fi; \
	fi; \
	if [ $$outcome = $(REGS_EXPECT_$(1)) ]; then verdict="as expected"; else verdict="but $(REGS_EXPECT_$(1)) expected"; fi; \
	echo "regs-bench $(1): $$outcome $$verdict, $$detail" | tee $$dir/verdict
endef

regs-bench:
	$(call regs_bench_case,r12)
	$(call regs_bench_case,r121)
	@for run in $(REGS_BENCH_RUNS); do \
	    grep -q ' as expected,' $(REGS_BENCH)/$$run/verdict || { echo "regs-bench: FAIL"; exit 1; }; \
	done
	@echo "regs-bench: PASS"
