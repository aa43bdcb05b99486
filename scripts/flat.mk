# ======================================================================
# flat.mk  Flat timing across the hierarchy and the UPF check
# ======================================================================

FLAT        := $(BUILD)/flat
FLAT_STATUS := $(FLAT)/STATUS.txt

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Sign-off output folders of each level. FLAT_TOP_STAGE=placement times
# the placed top netlist instead, with no top parasitics and ideal clocks.
FLAT_PART_DIR     ?= $(BUILD)/signoff/part_full
FLAT_TOP_DIR      ?= $(BUILD)/signoff/top_full
FLAT_TOP_STAGE    ?= final
FLAT_PART_NETLIST ?= $(FLAT_PART_DIR)/layout/final.v
FLAT_TOP_NETLIST  ?= $(if $(filter placement,$(FLAT_TOP_STAGE)),$(TOP)/4_place.v,$(FLAT_TOP_DIR)/layout/final.v)
FLAT_PART_SPEF    ?= $(FLAT_PART_DIR)/parasitics/CORNER.spef
FLAT_TOP_SPEF     ?= $(FLAT_TOP_DIR)/parasitics/CORNER.spef
# A final top is timed with the sign-off run's own constraints for the
# mode and corner (MODE and CORNER are filled in per session). Their port
# budgets count from the top register that sign-off took as the mean
# arrival; the top SDC, read flat, would take a register inside a
# partition, since every partition register then counts towards the
# mean. A placed top reads the top SDC.
FLAT_SDC          ?= $(if $(filter placement,$(FLAT_TOP_STAGE)),$(TOP_SDC),$(FLAT_TOP_DIR)/timing/MODE/CORNER/effective.sdc)
# The capture modes have no sign-off run of their own. They take the
# constraints of shift, whose clocks already run at 10 ns, and read
# this file over them.
FLAT_CAPTURE_SDC  ?= constraints/dcu_top_capture.sdc

# Session folders; a bad-input run goes to a folder of its own
FLAT_RUN_DIR ?= $(FLAT)

# capture1 and capture0 are the stuck-at capture cases, test_mode 1 and 0
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= SS FF
# Threads of each session; make -j2 keeps the run within four
FLAT_THREADS ?= 2

# Drivers with loads but no parasitics that a session tolerates. A net
# through a partition pin is held apart, and a final run fails on any
# such net that lacks either level's parasitics. A placement-only run
# counts only the nets inside one partition.
FLAT_UNANNOTATED_LIMIT ?= 10

# Worst slack required of every session, in ps
FLAT_MIN_SLACK ?= 0

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The kit's ICG views put a when condition on the clock arc, and OpenSTA
# then passes no rising edge through a gate whose ENA or SE is held at
# 1, which leaves its registers untimed. Run-time copies of the
# sequential views drop that condition.
FLAT_LIBERTY = $(FLAT)/liberty
flat_libs    = $(foreach lib,$(subst _SS_,_$(1)_,$(SLOW_LIBS)),\
                 $(if $(findstring _SEQ_,$(lib)),$(FLAT_LIBERTY)/$(notdir $(lib)),$(lib))) $(MACRO_LIBS)

$(FLAT_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "$<: no ICG condition found"; exit 1; }
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# One sta session per mode and corner, named MODE_CORNER
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat_mode     = $(word 1,$(subst _, ,$(1)))
flat_corner   = $(word 2,$(subst _, ,$(1)))
flat_sdc_mode = $(if $(filter capture%,$(call flat_mode,$(1))),shift,$(call flat_mode,$(1)))

# FLAT_SPEF_CASE names a script of tests/cases that spoils the partition
# SPEF first.
flat_part_spef = $(if $(FLAT_SPEF_CASE),$(FLAT_RUN_DIR)/$(1)/part.spef,$(subst CORNER,$(call flat_corner,$(1)),$(FLAT_PART_SPEF)))

# Each session writes its verdict, PASS or FAIL, and the target fails
# after the table if any session did not pass.
.PHONY: flat-timing

flat-timing: $(FLAT_RUNS:%=$(FLAT_RUN_DIR)/%/verdict)
	@{ echo "flat-timing: top $(FLAT_TOP_NETLIST), partition $(FLAT_PART_NETLIST)"; \
	   echo "parasitics: partition $(FLAT_PART_SPEF)$(if $(FLAT_SPEF_CASE), spoiled by $(FLAT_SPEF_CASE)), top $(if $(filter placement,$(FLAT_TOP_STAGE)),none (placement only; ideal clocks),$(FLAT_TOP_SPEF))"; \
	   printf '%-10s %10s %10s %12s %12s %10s %10s  %s\n' run setup hold "cross setup" "cross hold" \
	       "setup TNS" "hold TNS" verdict; \
	   for run in $(FLAT_RUNS); do \
	       summary=$(FLAT_RUN_DIR)/$$run/summary.txt; \
	       if [ -f $$summary ]; then \
	           awk -v run=$$run '{ value[$$1 " " $$2] = $$NF } END { \
	               printf "%-10s %10s %10s %12s %12s %10s %10s  ", run, value["setup slack"], \
	               value["hold slack"], value["boundary setup"], value["boundary hold"], \
	               value["setup TNS"], value["hold TNS"] }' $$summary; \
	       else \
	           printf '%-10s %10s %10s %12s %12s %10s %10s  ' $$run - - - - - -; \
	       fi; \
	       cut -d' ' -f1 $(FLAT_RUN_DIR)/$$run/verdict; \
	   done; } | tee -a $(FLAT_STATUS)
	@! grep -L '^PASS' $(FLAT_RUNS:%=$(FLAT_RUN_DIR)/%/verdict) | grep -q . || \
	    { grep -h '^FAIL' $(FLAT_RUNS:%=$(FLAT_RUN_DIR)/%/verdict); exit 1; }

$(FLAT_RUN_DIR)/%/verdict: $(foreach corner,$(FLAT_CORNERS),$(filter $(FLAT_LIBERTY)/%,$(call flat_libs,$(corner)))) FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "$$(date +%H:%M) $(@D): started, $(FLAT_TOP_STAGE) top $(FLAT_TOP_NETLIST)" >> $(FLAT_STATUS)
	$(if $(FLAT_SPEF_CASE),python3 $(FLAT_SPEF_CASE) $(subst CORNER,$(call flat_corner,$*),$(FLAT_PART_SPEF)) $(call flat_part_spef,$*))
	DCU_MODE=$(call flat_mode,$*) \
	FLAT_CORNER=$(call flat_corner,$*) \
	FLAT_OUT=$(@D) \
	FLAT_LIBS="$(call flat_libs,$(call flat_corner,$*))" \
	FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_PART_SPEF=$(call flat_part_spef,$*) \
	FLAT_TOP_SPEF=$(subst CORNER,$(call flat_corner,$*),$(FLAT_TOP_SPEF)) \
	FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) \
	FLAT_SDC=$(subst MODE,$(call flat_sdc_mode,$*),$(subst CORNER,$(call flat_corner,$*),$(FLAT_SDC))) \
	FLAT_CAPTURE_SDC=$(FLAT_CAPTURE_SDC) \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_MIN_SLACK=$(FLAT_MIN_SLACK) \
	FLAT_THREADS=$(FLAT_THREADS) \
	    sta -no_splash -exit scripts/flat_timing.tcl > $(@D)/sta.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^FLAT PASS' $(@D)/sta.log; then \
	    grep '^FLAT PASS' $(@D)/sta.log | sed 's/^FLAT //' > $@; \
	else \
	    echo "FAIL $*: $$(grep -E '^(Error|FLAT FAIL)' $(@D)/sta.log | tail -n 1 | sed 's/^FLAT FAIL //') (status $$status)" > $@; \
	fi
	@cat $@
	@echo "$$(date +%H:%M) $(@D): $$(cat $@)" >> $(FLAT_STATUS)

# ----------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------

# UPF_CASE names a script of tests/cases that spoils the top UPF first.
.PHONY: upf-check

upf-check:
	@mkdir -p $(FLAT)/upf
	$(if $(UPF_CASE),python3 $(UPF_CASE) upf/dcu_top.upf $(FLAT)/upf/dcu_top.upf,cp upf/dcu_top.upf $(FLAT)/upf/dcu_top.upf)
	python3 scripts/check_upf.py --top-upf $(FLAT)/upf/dcu_top.upf --part-upf upf/dcu_part.upf
