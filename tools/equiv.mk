# ======================================================================
# equiv.mk  Equivalence check commands, included by the Makefile
# ======================================================================

EQUIV_THREADS      ?= 4
EQUIV_WALL_S       ?= 900
EQUIV_RESET_CYCLES ?= 2

# ----------------------------------------------------------------------
# Proof of a netlist against the RTL (gatesyn ref, eqcheck)
# ----------------------------------------------------------------------

# The design comes from the target's EQUIV_TOP, EQUIV_RTL, EQUIV_LIBS,
# EQUIV_STAGES, EQUIV_CLOCKS, EQUIV_RESET, EQUIV_CONSTANTS and
# EQUIV_REMOVED.
#
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so dir must be a real path and every input goes into dir/in.
# Only exit 0 is a proof. An inconclusive run (exit 2) fails as well.
#
# $(call EQUIV_PROVE,dir,netlist)
define EQUIV_PROVE
	mkdir -p $(1)/in
	gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(EQUIV_RTL) > $(1)/ref.log 2>&1 \
	    || { cat $(1)/ref.log; exit 1; }
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	cd $(1) && python3 $(CURDIR)/tools/equiv_job.py $(2) --top $(EQUIV_TOP) \
	    --candidate in/net.v --reference in/ref.v --job job.yaml \
	    --remove-port $(EQUIV_REMOVED) --lib $(EQUIV_LIBS) --clock $(EQUIV_CLOCKS) \
	    --reset $(EQUIV_RESET) --reset-cycles $(EQUIV_RESET_CYCLES) \
	    --constant $(EQUIV_CONSTANTS) --hints in/stages \
	    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
	cd $(1) && $(EQUIV) --config job.yaml > eq.log 2>&1; status=$$?; \
	    grep -h 'diagnosis\|Verdict' $(1)/eq.log | cut -c 1-400; exit $$status
endef
