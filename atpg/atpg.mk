# ======================================================================
# atpg.mk  Stuck-at pattern generation of the routed netlists
# ======================================================================

ATPG_THREADS ?= 6
ATPG_DIR     := $(BUILD)/r13/atpg
ATPG_BIN     := $(ATPG_DIR)/bin/atpg_kernel
ATPG_PYTHON  := atpg/frontend.py atpg/liberty.py atpg/report.py atpg/run.py atpg/seeds.py scripts/gate_netlist.py
ATPG_LIBS    := $(SLOW_LIBS) $(MACRO_LIBS)

# The RAM sequences are capped at a number of solver calls, since each
# call solves three frames.
ATPG_PART_OPTIONS ?= --ram-calls 8192
ATPG_TOP_OPTIONS  ?= --ram-calls 8192 --ram-fills 64

ATPG_PART_NETLIST ?= $(BUILD)/r12/dcu_part/8_final.v
ATPG_TOP_NETLIST  ?= $(BUILD)/r12/dcu_top/8_final.v

.PHONY: atpg-part atpg-top atpg-top-unwrapped atpg-unit

# ----------------------------------------------------------------------
# Kernel
# ----------------------------------------------------------------------

$(ATPG_BIN): atpg/kernel.cpp
	@mkdir -p $(@D)
	g++ -std=c++17 -O2 -pthread -o $@ $< -lcadical

# ----------------------------------------------------------------------
# Pattern sets
# ----------------------------------------------------------------------

# $(call atpg_run,set,top,netlists,kernel options)
atpg_run = python3 atpg/run.py --set $(1) --top $(2) --netlist $(3) --liberty $(ATPG_LIBS) \
           --kernel $(ATPG_BIN) --threads $(ATPG_THREADS) --out $(ATPG_DIR)/$(1) \
           $(if $(4),--kernel-option "$(4)")

# The top sets start from the partition's patterns in all eight copies
# and carry over its untestable claims.
ATPG_SEEDS := --seed-from $(ATPG_DIR)/part

ATPG_PART_RUN      = $(call atpg_run,part,dcu_part,$(ATPG_PART_NETLIST),$(ATPG_PART_OPTIONS))
ATPG_TOP_RUN       = $(call atpg_run,top,dcu_top,$(ATPG_TOP_NETLIST) $(ATPG_PART_NETLIST),$(ATPG_TOP_OPTIONS)) $(ATPG_SEEDS)
ATPG_UNWRAPPED_RUN = $(call atpg_run,top_unwrapped,dcu_top,$(ATPG_TOP_NETLIST) $(ATPG_PART_NETLIST),$(ATPG_TOP_OPTIONS)) $(ATPG_SEEDS)

atpg-part: $(ATPG_DIR)/part/report.json
atpg-top: $(ATPG_DIR)/top/report.json
atpg-top-unwrapped: $(ATPG_DIR)/top_unwrapped/report.json

$(ATPG_DIR)/part.key: FORCE
	$(call write_key,$(ATPG_PART_RUN),$(ATPG_PART_NETLIST) $(ATPG_LIBS) $(ATPG_PYTHON) atpg/kernel.cpp)

$(ATPG_DIR)/top.key: $(ATPG_DIR)/part/report.json FORCE
	$(call write_key,$(ATPG_TOP_RUN),$(ATPG_TOP_NETLIST) $(ATPG_PART_NETLIST) $(ATPG_LIBS) $(ATPG_PYTHON) \
	    atpg/kernel.cpp $(ATPG_DIR)/part/patterns.jsonl $(ATPG_DIR)/part/faults.txt)

$(ATPG_DIR)/top_unwrapped.key: $(ATPG_DIR)/part/report.json FORCE
	$(call write_key,$(ATPG_UNWRAPPED_RUN),$(ATPG_TOP_NETLIST) $(ATPG_PART_NETLIST) $(ATPG_LIBS) $(ATPG_PYTHON) \
	    atpg/kernel.cpp $(ATPG_DIR)/part/patterns.jsonl $(ATPG_DIR)/part/faults.txt)

$(ATPG_DIR)/part/report.json: $(ATPG_DIR)/part.key $(ATPG_BIN)
	$(ATPG_PART_RUN)

$(ATPG_DIR)/top/report.json: $(ATPG_DIR)/top.key $(ATPG_BIN)
	$(ATPG_TOP_RUN)

$(ATPG_DIR)/top_unwrapped/report.json: $(ATPG_DIR)/top_unwrapped.key $(ATPG_BIN)
	$(ATPG_UNWRAPPED_RUN)

# ----------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------

atpg-unit: $(ATPG_BIN)
	ATPG_KERNEL=$(ATPG_BIN) ATPG_LIBS="$(ATPG_LIBS)" ATPG_WORK=$(ATPG_DIR)/unit \
	    python3 -m pytest -q tests/atpg
