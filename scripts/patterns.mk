# ======================================================================
# patterns.mk  Gate-level checks of the stuck-at pattern sets
# ======================================================================

PATSIM        := $(BUILD)/r13/patsim
PATSIM_STATUS := $(PATSIM)/STATUS.txt
ATPG_OUT      ?= $(ATPG_DIR)
PATSIM_SETS   := part top top_unwrapped

# Routed netlists the pattern sets were made for
PATSIM_PART_NETLIST ?= $(BUILD)/r12/dcu_part/8_final.v
PATSIM_TOP_NETLIST  ?= $(BUILD)/r12/dcu_top/8_final.v

# Each check runs PATSIM_JOBS simulations of one thread side by side,
# each on its own share of the patterns, since the simulator gains
# nothing from threads on these benches.
PATSIM_JOBS    ?= 4
PATSIM_SEED    ?= 1
PATSIM_TIMEOUT ?= 3600

# Longest piece of a chain that the direct load fills by shifting
PATSIM_SEGMENT ?= 64

patsim_top      = $(if $(filter part,$(1)),$(PART_TOP),$(TOP_TOP))
patsim_netlist  = $(if $(filter part,$(1)),$(PATSIM_PART_NETLIST),$(PATSIM_TOP_NETLIST))
patsim_block    = $(if $(filter part,$(1)),,$(PATSIM_PART_NETLIST))
patsim_patterns = $(ATPG_OUT)/$(1)/patterns.jsonl
patsim_faults   = $(ATPG_OUT)/$(1)/faults.txt

# One line for the report and the status file
# $(call patsim_verdict,check,text)
patsim_verdict = echo "$(1): $(2)" | tee -a $(PATSIM_STATUS)

# ----------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------

# Simulation copies of the set's netlists in dir. NETLIST_CASE names a
# script of tests/cases that spoils the level's netlist first.
# $(call patsim_netlists,set,dir)
define patsim_netlists
	$(if $(NETLIST_CASE),python3 $(NETLIST_CASE) $(call patsim_netlist,$(1)) $(2)/spoiled.v && \
	    python3 scripts/gate_netlist.py prepare $(2)/spoiled.v $(2)/level.v, \
	    python3 scripts/gate_netlist.py prepare $(call patsim_netlist,$(1)) $(2)/level.v)
	$(if $(call patsim_block,$(1)),python3 scripts/gate_netlist.py prepare $(call patsim_block,$(1)) $(2)/block.v)
endef

# Pattern file and SRAM models of a run in dir. PATTERN_CASE names a
# script that spoils the pattern file, RAM_CASE one that spoils an SRAM
# model.
# $(call patsim_inputs,set,dir,check)
define patsim_inputs
	@test -f $(call patsim_patterns,$(1)) || \
	    { $(call patsim_verdict,$(3),FAIL no pattern file $(call patsim_patterns,$(1))); exit 1; }
	$(if $(PATTERN_CASE),python3 $(PATTERN_CASE) $(call patsim_patterns,$(1)) $(2)/patterns.jsonl, \
	    ln -sf $(abspath $(call patsim_patterns,$(1))) $(2)/patterns.jsonl)
	@mkdir -p $(2)/memories
	$(if $(RAM_CASE),python3 $(RAM_CASE) $(MACRO_MODELS) $(2)/memories,cp $(MACRO_MODELS) $(2)/memories)
endef

patsim_memories = $(addprefix $(1)/memories/,$(notdir $(MACRO_MODELS)))

# Bench files of dir, with the fault copies of the netlists when the
# bench wrote them
# $(call patsim_files,set,dir,bench)
define patsim_files
	{ printf '%s\n' $(2)/patsim_pkg.sv $(3); \
	  if [ -f $(2)/netlists.f ]; then cat $(2)/netlists.f; \
	  else printf '%s\n' $(2)/level.v $(if $(call patsim_block,$(1)),$(2)/block.v); fi; \
	  printf '%s\n' $(CELL_MODELS) $(call patsim_memories,$(2)); } > $(2)/files.f
endef

# Compiles the bench of dir once, then runs its data files side by side.
# A shard that times out or crashes leaves no closing line, which the
# verdict takes as a failure.
# $(call patsim_shards,dir,top,options,check)
define patsim_shards
	timeout $(PATSIM_TIMEOUT) $(call SIM_RUN,$(1)/files.f,$(2),$(1)/compile.log,$(SIM_GATE) \
	    $(call SIM_INCLUDE,$(1)) $(call SIM_CACHE,$(1)/cache) +data=$(1)/compile.dat $(3)) || \
	    { grep -E 'error' $(1)/compile.log | head -n 20; $(call patsim_verdict,$(4),FAIL bench not compiled in $(1)); exit 1; }
	for data in $(1)/patterns_*.dat; do \
	    shard=$$(basename $$data .dat); \
	    timeout $(PATSIM_TIMEOUT) $(call SIM_RUN,$(1)/files.f,$(2),$(1)/$$shard.log,$(SIM_GATE) \
	        $(call SIM_INCLUDE,$(1)) $(call SIM_CACHE,$(1)/cache) +data=$$data $(3)) & \
	done; wait
	rm -rf $(1)/cache
endef

patsim_level_options = --netlist $(1)/level.v $(if $(call patsim_block,$(2)),--block $(1)/block.v) \
                       --source $(call patsim_netlist,$(2)) $(call patsim_block,$(2)) \
                       --top $(call patsim_top,$(2)) --models $(CELL_MODELS) $(call patsim_memories,$(1))

# Verdict of a run in dir, kept in dir/verdict.txt with the check's exit
# status in dir/status
# $(call patsim_close,dir)
define patsim_close
	@cat $(1)/verdict.txt; tail -n 1 $(1)/verdict.txt >> $(PATSIM_STATUS)
	@[ "$$(cat $(1)/status)" = 0 ] && cp $(1)/verdict.txt $(1)/verdict
endef

patsim_elapsed = $$(( $$(date +%s) - $$(cat $(1)/start) )) s

# ======================================================================
# Every pattern by direct load
# ======================================================================

# Each pattern of a set is applied to the routed netlist of its level.
# The scan cells are loaded directly, the SRAMs and their read outputs
# take random values, inputs marked X take random values, and every
# expected output before the first pulse and every expected cell state
# after the last is compared. PATSIM_GROUPS limits a run to some
# pattern groups.
# $(call patsim_sim,check,set,dir)
define patsim_sim
	@rm -rf $(3) && mkdir -p $(3)
	@date +%s > $(3)/start
	$(call patsim_inputs,$(2),$(3),$(1))
	$(call patsim_netlists,$(2),$(3))
	python3 scripts/patterns.py bench $(call patsim_level_options,$(3),$(2)) \
	    --memories $(call patsim_memories,$(3)) --patterns $(3)/patterns.jsonl --out $(3) \
	    --shards $(PATSIM_JOBS) --seed $(PATSIM_SEED) --segment $(PATSIM_SEGMENT) \
	    $(if $(PATSIM_GROUPS),--groups $(PATSIM_GROUPS)) \
	    || { $(call patsim_verdict,$(1),FAIL bench not written); exit 1; }
	@$(call patsim_files,$(2),$(3),tests/patterns/patsim_tb.sv)
	$(call patsim_shards,$(3),patsim_tb,+seed=$(PATSIM_SEED),$(1))
	@python3 scripts/patterns.py verdict --log $(3)/patterns_*.log --index $(3)/index.json --check $(1) \
	    $(if $(PATSIM_GROUPS),--sample) \
	    --note " ($(2)$(if $(PATSIM_GROUPS), $(PATSIM_GROUPS) only), $(PATSIM_JOBS) jobs, $(call patsim_elapsed,$(3)))" \
	    > $(3)/verdict.txt; echo $$? > $(3)/status
endef

.PHONY: $(PATSIM_SETS:%=patterns-sim-%)

$(PATSIM_SETS:%=patterns-sim-%): patterns-sim-%: $(PATSIM)/sim/%/verdict

$(PATSIM)/sim/%/verdict: SIM_THREADS = 1
$(PATSIM)/sim/%/verdict: FORCE
	$(call patsim_sim,patterns-sim-$*,$*,$(@D))
	$(call patsim_close,$(@D))

# ======================================================================
# STIL
# ======================================================================

# Each set is written in STIL and read back: every block is parsed, and
# the chains, the pattern count and every pattern's data must match the
# pattern file. STIL_CASE names a script that spoils the STIL file.
.PHONY: $(PATSIM_SETS:%=patterns-stil-%)

$(PATSIM_SETS:%=patterns-stil-%): patterns-stil-%: $(PATSIM)/stil/%/verdict

$(PATSIM)/stil/%/patterns.stil: $(ATPG_OUT)/%/patterns.jsonl scripts/stil.py
	@mkdir -p $(@D)
	python3 scripts/stil.py write $< $@.new && mv $@.new $@

# $(call patsim_stil,check,set,dir,stil)
define patsim_stil
	@rm -rf $(3)/check && mkdir -p $(3)/check
	$(if $(STIL_CASE),python3 $(STIL_CASE) $(4) $(3)/check/spoiled.stil)
	@python3 scripts/stil.py check $(if $(STIL_CASE),$(3)/check/spoiled.stil,$(4)) $(call patsim_patterns,$(2)) \
	    --check $(1) --note " ($(2))" > $(3)/check/verdict.txt; \
	    echo $$? > $(3)/check/status
endef

$(PATSIM)/stil/%/verdict: $(PATSIM)/stil/%/patterns.stil FORCE
	$(call patsim_stil,patterns-stil-$*,$*,$(@D),$<)
	$(call patsim_close,$(@D)/check)
	@cp $(@D)/check/verdict $@

# ======================================================================
# Serial sample at the pins
# ======================================================================

# The chain pattern and one pattern of each capture group (at least
# PATSIM_SERIAL_CAPTURES) are shifted through every chain at the level's
# pins, from the STIL file: load, capture, and unload overlapped with the
# next load, with scan_out compared in every unload cycle. The flat top
# is the set that counts (patterns-serial).
PATSIM_SERIAL_CAPTURES ?= 3

.PHONY: patterns-serial $(PATSIM_SETS:%=patterns-serial-%)

patterns-serial: patterns-serial-top

$(PATSIM_SETS:%=patterns-serial-%): patterns-serial-%: $(PATSIM)/serial/%/verdict

# $(call patsim_serial,check,set,dir,stil)
define patsim_serial
	@rm -rf $(3) && mkdir -p $(3)
	@date +%s > $(3)/start
	$(call patsim_inputs,$(2),$(3),$(1))
	$(call patsim_netlists,$(2),$(3))
	$(if $(STIL_CASE),python3 $(STIL_CASE) $(4) $(3)/patterns.stil,ln -sf $(abspath $(4)) $(3)/patterns.stil)
	python3 scripts/patterns.py serial $(call patsim_level_options,$(3),$(2)) \
	    --memories $(call patsim_memories,$(3)) --stil $(3)/patterns.stil --patterns $(3)/patterns.jsonl \
	    --out $(3) --seed $(PATSIM_SEED) --count $(PATSIM_SERIAL_CAPTURES) \
	    || { $(call patsim_verdict,$(1),FAIL serial bench not written); exit 1; }
	@$(call patsim_files,$(2),$(3),tests/patterns/serial_tb.sv)
	timeout $(PATSIM_TIMEOUT) $(call SIM_RUN,$(3)/files.f,serial_tb,$(3)/serial.log,$(SIM_GATE) \
	    $(call SIM_INCLUDE,$(3)) +data=$(3)/cycles.dat +runs=$(3)/runs_0.dat +seed=$(PATSIM_SEED)); true
	@python3 scripts/patterns.py serial-verdict --log $(3)/serial.log --index $(3)/index.json --check $(1) \
	    --note " ($(2), $(call patsim_elapsed,$(3)))" > $(3)/verdict.txt; echo $$? > $(3)/status
endef

$(PATSIM)/serial/%/verdict: $(PATSIM)/stil/%/patterns.stil FORCE
	$(call patsim_serial,patterns-serial-$*,$*,$(@D),$<)
	$(call patsim_close,$(@D))

# ======================================================================
# Sampled faults
# ======================================================================

# A seeded sample of the faults claimed DT and DI is injected one at a
# time into copies of the routed netlists, where patsim::fault selects
# the stuck value of each sampled pin. A DT fault runs the pattern that
# claims it, loaded directly with the fault off and captured with it
# on, beside a run of that pattern without a fault. A DI fault runs the
# chain pattern serially through the pins with the fault on. Every
# sampled fault must give at least one known mismatch. FAULT_CASE names
# a file of fault lines that is added to the sample.
PATSIM_FAULTS_DT ?= 100
PATSIM_FAULTS_DI ?= 20

.PHONY: $(PATSIM_SETS:%=patterns-faults-%)

$(PATSIM_SETS:%=patterns-faults-%): patterns-faults-%: $(PATSIM)/faults/%/verdict

# $(call patsim_fault_runs,check,set,dir,stil)
define patsim_fault_runs
	@rm -rf $(3) && mkdir -p $(3)/capture $(3)/chain
	@date +%s > $(3)/start
	@test -f $(call patsim_faults,$(2)) || \
	    { $(call patsim_verdict,$(1),FAIL no fault list $(call patsim_faults,$(2))); exit 1; }
	python3 scripts/patterns.py sample --faults $(call patsim_faults,$(2)) --dt $(PATSIM_FAULTS_DT) \
	    --di $(PATSIM_FAULTS_DI) --seed $(PATSIM_SEED) $(if $(FAULT_CASE),--plant $(FAULT_CASE)) \
	    --out $(3)/sample.txt || { $(call patsim_verdict,$(1),FAIL no sample); exit 1; }
	$(call patsim_inputs,$(2),$(3),$(1))
	$(call patsim_netlists,$(2),$(3))
	python3 scripts/patterns.py bench $(call patsim_level_options,$(3),$(2)) \
	    --memories $(call patsim_memories,$(3)) --patterns $(3)/patterns.jsonl --out $(3)/capture \
	    --shards $(PATSIM_JOBS) --seed $(PATSIM_SEED) --segment $(PATSIM_SEGMENT) \
	    --fault-sample $(3)/sample.txt || { $(call patsim_verdict,$(1),FAIL fault bench not written); exit 1; }
	@$(call patsim_files,$(2),$(3)/capture,tests/patterns/patsim_tb.sv)
	@sed -i 's|^$(3)/capture/memories/|$(3)/memories/|' $(3)/capture/files.f
	$(call patsim_shards,$(3)/capture,patsim_tb,+seed=$(PATSIM_SEED),$(1))
	python3 scripts/patterns.py serial $(call patsim_level_options,$(3),$(2)) \
	    --memories $(call patsim_memories,$(3)) --stil $(4) --patterns $(3)/patterns.jsonl \
	    --out $(3)/chain --seed $(PATSIM_SEED) --only $$(head -n 2 $(3)/patterns.jsonl | tail -n 1 | \
	        python3 -c 'import json, sys; print(json.load(sys.stdin)["id"])') \
	    --fault-sample $(3)/sample.txt --shards $(PATSIM_JOBS) \
	    || { $(call patsim_verdict,$(1),FAIL chain fault bench not written); exit 1; }
	@$(call patsim_files,$(2),$(3)/chain,tests/patterns/serial_tb.sv)
	@sed -i 's|^$(3)/chain/memories/|$(3)/memories/|' $(3)/chain/files.f
	timeout $(PATSIM_TIMEOUT) $(call SIM_RUN,$(3)/chain/files.f,serial_tb,$(3)/chain/compile.log,$(SIM_GATE) \
	    $(call SIM_INCLUDE,$(3)/chain) $(call SIM_CACHE,$(3)/chain/cache) +data=$(3)/chain/cycles.dat \
	    +runs=$(3)/chain/compile.dat) || { $(call patsim_verdict,$(1),FAIL chain bench not compiled); exit 1; }
	for runs in $(3)/chain/runs_*.dat; do \
	    timeout $(PATSIM_TIMEOUT) $(call SIM_RUN,$(3)/chain/files.f,serial_tb,$${runs%.dat}.log,$(SIM_GATE) \
	        $(call SIM_INCLUDE,$(3)/chain) $(call SIM_CACHE,$(3)/chain/cache) +data=$(3)/chain/cycles.dat \
	        +runs=$$runs +seed=$(PATSIM_SEED)) & \
	done; wait
	rm -rf $(3)/chain/cache
	@python3 scripts/patterns.py fault-verdict --sample $(3)/sample.txt \
	    --log $(3)/capture/patterns_*.log $(3)/chain/runs_*.log --check $(1) \
	    --note " ($(2), seed $(PATSIM_SEED), $(call patsim_elapsed,$(3)))" > $(3)/verdict.txt; \
	    echo $$? > $(3)/status
endef

$(PATSIM)/faults/%/verdict: SIM_THREADS = 1
$(PATSIM)/faults/%/verdict: $(PATSIM)/stil/%/patterns.stil FORCE
	$(call patsim_fault_runs,patterns-faults-$*,$*,$(@D),$<)
	$(call patsim_close,$(@D))

# ======================================================================
# Bad inputs
# ======================================================================

# Each case spoils one input of a check, which must then fail. A case
# passes only when the check ran to its verdict and that verdict is FAIL.
PATSIM_CASES := bit_flipped ram_read_flipped isolate_held stil_data_flipped stil_line_unparsed \
                serial_data_flipped fault_undetected

.PHONY: patterns-bad-inputs

patterns-bad-inputs: $(PATSIM_CASES:%=$(PATSIM)/cases/%/verdict)

# $(call patsim_expect_fail,case,dir)
define patsim_expect_fail
	@if [ "$$(cat $(2)/status)" != 0 ] && grep -q ': FAIL' $(2)/verdict.txt; then \
	    echo "patterns-case-$(1): PASS, the check failed: $$(tail -n 1 $(2)/verdict.txt)" | tee $(2)/../verdict; \
	    grep '^  ' $(2)/verdict.txt | head -n 3; \
	    tail -n 1 $(2)/../verdict >> $(PATSIM_STATUS); \
	else \
	    echo "patterns-case-$(1): FAIL, the check passed a bad input: $$(tail -n 1 $(2)/verdict.txt)" | \
	        tee -a $(PATSIM_STATUS); exit 1; \
	fi
endef

$(PATSIM)/cases/%/verdict: SIM_THREADS = 1

$(PATSIM)/cases/bit_flipped/verdict: PATTERN_CASE = tests/cases/patterns/expected_bit_flipped.py
$(PATSIM)/cases/bit_flipped/verdict: FORCE
	$(call patsim_sim,patterns-sim-part,part,$(@D)/run)
	$(call patsim_expect_fail,bit_flipped,$(@D)/run)

# The spoiled model flips a bit that only a RAM-sequential pattern can
# see, so the ramseq group is enough.
$(PATSIM)/cases/ram_read_flipped/verdict: RAM_CASE      = tests/cases/patterns/ram_read_flipped.py
$(PATSIM)/cases/ram_read_flipped/verdict: PATSIM_GROUPS = ramseq
$(PATSIM)/cases/ram_read_flipped/verdict: FORCE
	$(call patsim_sim,patterns-sim-part,part,$(@D)/run)
	$(call patsim_expect_fail,ram_read_flipped,$(@D)/run)

# An isolate held at 0 shows only while test_mode is low, so the top's
# tm0 group is enough.
$(PATSIM)/cases/isolate_held/verdict: NETLIST_CASE  = tests/cases/isolate_held.py
$(PATSIM)/cases/isolate_held/verdict: PATSIM_GROUPS = tm0
$(PATSIM)/cases/isolate_held/verdict: FORCE
	$(call patsim_sim,patterns-sim-top,top,$(@D)/run)
	$(call patsim_expect_fail,isolate_held,$(@D)/run)

$(PATSIM)/cases/stil_data_flipped/verdict: STIL_CASE = tests/cases/patterns/stil_data_flipped.py
$(PATSIM)/cases/stil_data_flipped/verdict: $(PATSIM)/stil/part/patterns.stil FORCE
	@mkdir -p $(@D)
	$(call patsim_stil,patterns-stil-part,part,$(@D),$<)
	$(call patsim_expect_fail,stil_data_flipped,$(@D)/check)

$(PATSIM)/cases/stil_line_unparsed/verdict: STIL_CASE = tests/cases/patterns/stil_line_unparsed.py
$(PATSIM)/cases/stil_line_unparsed/verdict: $(PATSIM)/stil/part/patterns.stil FORCE
	@mkdir -p $(@D)
	$(call patsim_stil,patterns-stil-part,part,$(@D),$<)
	$(call patsim_expect_fail,stil_line_unparsed,$(@D)/check)

$(PATSIM)/cases/serial_data_flipped/verdict: STIL_CASE = tests/cases/patterns/stil_data_flipped.py
$(PATSIM)/cases/serial_data_flipped/verdict: $(PATSIM)/stil/top/patterns.stil FORCE
	$(call patsim_serial,patterns-serial-top,top,$(@D)/run,$<)
	$(call patsim_expect_fail,serial_data_flipped,$(@D)/run)

$(PATSIM)/cases/fault_undetected/verdict: FAULT_CASE       = tests/cases/patterns/fault_undetected.txt
$(PATSIM)/cases/fault_undetected/verdict: PATSIM_FAULTS_DT = 10
$(PATSIM)/cases/fault_undetected/verdict: PATSIM_FAULTS_DI = 2
$(PATSIM)/cases/fault_undetected/verdict: $(PATSIM)/stil/part/patterns.stil FORCE
	$(call patsim_fault_runs,patterns-faults-part,part,$(@D)/run,$<)
	$(call patsim_expect_fail,fault_undetected,$(@D)/run)

# ======================================================================
# All checks
# ======================================================================

.PHONY: patterns-checks

patterns-checks: $(PATSIM_SETS:%=patterns-sim-%) $(PATSIM_SETS:%=patterns-stil-%) patterns-serial \
                 $(PATSIM_SETS:%=patterns-faults-%)
