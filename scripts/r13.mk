# ======================================================================
# r13.mk  Release 1.3: stuck-at patterns and their checks
# ======================================================================

# Release 1.3 changes no layout. Its patterns are made from the routed
# netlists of release 1.2, and each step reruns only when the content
# of its netlists or its own sources change.
R13_DIR := $(BUILD)/r13

include atpg/atpg.mk
include scripts/patterns.mk
include scripts/proofs.mk

# ----------------------------------------------------------------------
# Pattern sets
# ----------------------------------------------------------------------

.PHONY: r13-patterns r13-checks r13-reports r13-capture-timing

r13-patterns: atpg-part atpg-top atpg-top-unwrapped

# Coverage report of each set and the test program notes
R13_REPORTS := $(R13_DIR)/reports
R13_SETS    := top top_unwrapped part

# The netlists and top module of each set
R13_NETLISTS_top           := $(ATPG_TOP_NETLIST) $(ATPG_PART_NETLIST)
R13_NETLISTS_top_unwrapped := $(ATPG_TOP_NETLIST) $(ATPG_PART_NETLIST)
R13_NETLISTS_part          := $(ATPG_PART_NETLIST)
R13_MODULE_top             := dcu_top
R13_MODULE_top_unwrapped   := dcu_top
R13_MODULE_part            := dcu_part

r13-reports: r13-patterns
	@mkdir -p $(R13_REPORTS)
	$(foreach set,$(R13_SETS),\
	python3 scripts/fault_units.py --faults $(ATPG_DIR)/$(set)/faults.txt --top $(R13_MODULE_$(set)) \
	    --netlist $(R13_NETLISTS_$(set)) --liberty $(ATPG_LIBS) --out $(R13_REPORTS)/units_$(set).json && \
	python3 scripts/test_program.py coverage --set $(ATPG_DIR)/$(set) --units $(R13_REPORTS)/units_$(set).json \
	    --out $(R13_REPORTS)/coverage_$(set).rst && ) true
	python3 scripts/test_program.py notes $(R13_SETS:%=--set $(ATPG_DIR)/%) --out $(R13_REPORTS)/test_program.rst

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# A planted wrong claim of each set, tests/cases/proofs/<set>_wrong_claim.txt,
# must fail its proofs, and the solver must disprove it

# Flat timing of the capture cases on the 1.2 sign-off runs' parasitics
# and constraints
r13-capture-timing:
	$(R12_CHECK_MAKE) -j 2 flat-timing FLAT_MODES="capture1 capture0" FLAT_RUN_DIR=$(R13_DIR)/flat_capture \
	    FLAT_PART_DIR=$(R12_PART_SIGNOFF_DIR) FLAT_TOP_DIR=$(R12_TOP_SIGNOFF_DIR)

# Every step runs even after a failure, and the target fails at the end
# if any did. make signoff runs the capture timing beside pattern
# generation, ahead of these.
r13-checks: r13-patterns
	@status=0; \
	$(MAKE) atpg-unit || status=1; \
	$(MAKE) r13-reports || status=1; \
	$(MAKE) patterns-checks || status=1; \
	$(MAKE) patterns-bad-inputs || status=1; \
	$(MAKE) proofs || status=1; \
	$(MAKE) proofs-cases || status=1; \
	for set in $(PROOF_SETS); do \
	    claim=tests/cases/proofs/$${set}_wrong_claim.txt; results=$(PROOF_DIR)/$${set}_case/results.txt; \
	    [ -f $$claim ] || { echo "r13-checks: no planted claim $$claim"; status=1; continue; }; \
	    rm -f $$results; \
	    if $(MAKE) proofs-$$set PROOF_CASE=$$claim; then \
	        echo "r13-checks: proofs-$$set passed the planted claim $$claim"; status=1; \
	    elif [ -f $$results ] && grep -F " $$(cut -d' ' -f1,2 $$claim) " $$results | grep -qE '^[0-9]+  SAT '; then \
	        echo "r13-checks: proofs-$$set failed on the planted claim, which the solver disproved, as it must"; \
	    else \
	        echo "r13-checks: proofs-$$set failed, but the planted claim $$claim was not disproved"; status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# make handoff of release 1.2 (eco/r12.mk) also writes and reads back
# the three pattern sets in STIL, their coverage reports and the test
# program notes.
handoff: r13-reports $(PATSIM_SETS:%=$(PATSIM)/stil/%/patterns.stil)
handoff: export HANDOFF_PATTERNS := $(abspath $(ATPG_DIR))
handoff: export HANDOFF_STIL     := $(abspath $(PATSIM)/stil)
handoff: export HANDOFF_REPORTS  := $(abspath $(R13_REPORTS))
