# ======================================================================
# proofs.mk  SAT proofs of sampled untestable-fault claims
# ======================================================================

PROOF_DIR     := $(BUILD)/r13/proofs
PROOF_ATPG    ?= $(BUILD)/r13/atpg

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

PROOF_PART_NETLIST ?= $(BUILD)/r12/dcu_part/8_final.v
PROOF_TOP_NETLIST  ?= $(BUILD)/r12/dcu_top/8_final.v

# Claims per set, drawn evenly over the causes with a fixed seed
PROOF_SAMPLE  ?= 40
PROOF_SEED    ?= 13
PROOF_THREADS ?= 2

# Seconds for one claim and for a whole set. A claim that runs out of
# either fails.
PROOF_TIMEOUT ?= 60
PROOF_BUDGET  ?= 300

# PROOF_CASE names a claims file of tests/cases/proofs that is proved
# with the sample, so that a wrong claim must fail the set.
PROOF_CASE ?=

PROOF_LIBS = $(SLOW_LIBS:%=--cell-lib %) $(MACRO_LIBS:%=--macro-lib %)

# ----------------------------------------------------------------------
# Capture model
# ----------------------------------------------------------------------

# Every flop state is free and every flop input pin, macro input and
# output is observed. UT claims are proved with no constraint. An AU
# claim takes the constraint step of its cause and every step before it,
# in the order in which pattern generation adds them.
PROOF_STEPS := --step scan_en_held_0=hold:scan_en=0 \
               --step single_clock=one-hot:clk_core+clk_reg \
               --step non-scan_flop=nonscan-x \
               --step sram_black_box=sram-x \
               --step reset_held=hold:rst_core_n=1,hold:rst_reg_n=1 \
               --step input_unknown=x-inputs \
               --step output_unobserved=test-outputs

# Ports that stay controlled and observed when the functional ones are not
PROOF_TEST_PORTS := clk_core,clk_reg,scan_in,scan_en,scan_out,test_mode,rst_core_n,rst_reg_n

PROOF_MODEL = $(PROOF_STEPS) --test-ports $(PROOF_TEST_PORTS) $(PROOF_LIBS)

PROOF_part          = --netlist $(PROOF_PART_NETLIST) --top dcu_part
PROOF_top           = --netlist $(PROOF_TOP_NETLIST) --netlist $(PROOF_PART_NETLIST) --top dcu_top
PROOF_top_unwrapped = $(PROOF_top)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

PROOF_SETS := part top top_unwrapped

.PHONY: $(PROOF_SETS:%=proofs-%) proofs proofs-cases

proofs: $(PROOF_SETS:%=proofs-%)

$(PROOF_SETS:%=proofs-%): proofs-%:
	@python3 scripts/prove_untestable.py $(PROOF_$*) $(PROOF_MODEL) \
	    --faults $(PROOF_ATPG)/$*/faults.txt $(if $(PROOF_CASE),--case $(PROOF_CASE)) \
	    --sample $(PROOF_SAMPLE) --seed $(PROOF_SEED) --threads $(PROOF_THREADS) \
	    --timeout $(PROOF_TIMEOUT) --budget $(PROOF_BUDGET) \
	    --name proofs-$* --out $(PROOF_DIR)/$*$(if $(PROOF_CASE),_case)

# ----------------------------------------------------------------------
# Small cases
# ----------------------------------------------------------------------

# Each claims file of a small netlist must pass when it holds only
# untestable faults, and fail on every claim when it holds only
# detectable ones (a name ending in _detectable).
PROOF_CASES := small:proof_small:redundant small:proof_small:detectable \
               small:proof_small:x_blocked small:proof_small:x_detectable \
               small_top:proof_top:untestable small_top:proof_top:detectable

proofs-cases:
	@status=0; \
	for entry in $(PROOF_CASES); do \
	    IFS=: read netlist top claims <<< "$$entry"; name=$${netlist}_$$claims; \
	    python3 scripts/prove_untestable.py --netlist tests/cases/proofs/$$netlist.v --top $$top $(PROOF_MODEL) \
	        --case tests/cases/proofs/$$name.txt --threads $(PROOF_THREADS) \
	        --name $$name --out $(PROOF_DIR)/cases/$$name > /dev/null; \
	    result=$$?; verdict=$$(cat $(PROOF_DIR)/cases/$$name/verdict.txt 2>/dev/null); \
	    case $$claims:$$result:"$$verdict" in \
	        *detectable:1:*"FAIL 0 of"*|*:0:*PASS*) echo "as expected: $$verdict";; \
	        *) echo "unexpected, status $$result: $$verdict"; status=1;; \
	    esac; \
	done; exit $$status
