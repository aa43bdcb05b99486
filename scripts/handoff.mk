# ======================================================================
# handoff.mk  Hand-off views of both levels and their read-back
# ======================================================================

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Finished layouts and their sign-off runs are read as files and never
# rebuilt from here, so make handoff starts no layout stage.
HANDOFF_PART_DIR     ?= $(BUILD)/dcu_part
HANDOFF_TOP_DIR      ?= $(BUILD)/dcu_top
HANDOFF_PART_SIGNOFF ?= $(BUILD)/signoff/dcu_part
HANDOFF_TOP_SIGNOFF  ?= $(BUILD)/signoff/dcu_top

HANDOFF      ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)_work

# Threads and time limit (s) of each timer run
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 900

HANDOFF_LEVELS  := $(PART_TOP) $(TOP_TOP)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_RUNS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# Supplies and their pin layer, from each level's settings
# $(call handoff_setting,settings,name)
handoff_setting = $(shell awk '$$1 == "set" && $$2 == "$(2)" { print $$3 }' $(1))

PART_POWER     := $(call handoff_setting,$(PART_SETTINGS),power_net)
PART_GROUND    := $(call handoff_setting,$(PART_SETTINGS),ground_net)
PART_PIN_LAYER := $(call handoff_setting,$(PART_SETTINGS),supply_pin_layer)
TOP_POWER      := $(call handoff_setting,$(TOP_SETTINGS),power_net)
TOP_PART_POWER := $(call handoff_setting,$(TOP_SETTINGS),part_power_net)
TOP_GROUND     := $(call handoff_setting,$(TOP_SETTINGS),ground_net)
TOP_PIN_LAYER  := $(call handoff_setting,$(TOP_SETTINGS),supply_pin_layer)
PART_SUPPLIES  := $(PART_POWER) $(PART_GROUND)
TOP_SUPPLIES   := $(TOP_POWER) $(TOP_PART_POWER) $(TOP_GROUND)

HANDOFF_INPUTS := \
    $(addprefix $(HANDOFF_PART_DIR)/,final.gds 8_final.odb 8_final.def views/$(PART_TOP).lef floorplan_plan.json) \
    $(addprefix $(HANDOFF_TOP_DIR)/,final.gds 8_final.odb 8_final.def floorplan_plan.json) \
    $(foreach signoff,$(HANDOFF_PART_SIGNOFF) $(HANDOFF_TOP_SIGNOFF),\
        $(addprefix $(signoff)/,report.json layout/final.v layout/final.pg.v \
            $(HANDOFF_CORNERS:%=parasitics/%.spef))) \
    $(foreach net,$(PART_SUPPLIES),$(addprefix $(HANDOFF_PART_SIGNOFF)/ir/$(net),.voltage.csv .log)) \
    $(foreach net,$(TOP_SUPPLIES),$(addprefix $(HANDOFF_TOP_SIGNOFF)/ir/$(net),.voltage.csv .log))

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The kit's ICG views put a when condition on the clock arc, which
# leaves the registers behind a gate with SE held at 1 untimed in
# shift. Run-time copies of the sequential views drop it, as in flat
# timing.
HANDOFF_LIBERTY  := $(HANDOFF_WORK)/liberty
handoff_cell_libs = $(foreach lib,$(subst _SS_,_$(1)_,$(SLOW_LIBS)),\
                      $(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_SEQ_LIBS := $(sort $(foreach corner,$(HANDOFF_CORNERS),\
                      $(filter $(HANDOFF_LIBERTY)/%,$(call handoff_cell_libs,$(corner)))))

$(HANDOFF_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "$<: no ICG condition found"; exit 1; }
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_ROWS := $(HANDOFF_WORK)/rows

# One MANIFEST row a file
# $(call handoff_row,view,file,source)
handoff_row = mkdir -p $(HANDOFF_ROWS) && printf '%s\t%s\t%s\n' '$(1)' '$(patsubst $(HANDOFF)/%,%,$(2))' '$(3)' \
              > $(HANDOFF_ROWS)/$(subst /,+,$(patsubst $(HANDOFF)/%,%,$(2)))

# $(call handoff_copy,view,source)
define handoff_copy
	@mkdir -p $(@D)
	cp $(2) $@
	@$(call handoff_row,$(1),$@,$(2))
endef

# A timer run that fails shows the end of its log
# $(call handoff_timer,script,log)
handoff_timer = timeout $(HANDOFF_TIMEOUT) $(call PNR_RUN,$(1),$(2)) || { tail -n 20 $(2); exit 1; }

# ----------------------------------------------------------------------
# GDS and black boxes
# ----------------------------------------------------------------------

$(HANDOFF)/gds/$(PART_TOP).gds:
	$(call handoff_copy,GDS,$(HANDOFF_PART_DIR)/final.gds)

$(HANDOFF)/gds/$(TOP_TOP).gds:
	$(call handoff_copy,GDS,$(HANDOFF_TOP_DIR)/final.gds)

$(HANDOFF)/blackboxes.txt: $(HANDOFF_LEVELS:%=$(HANDOFF)/gds/%.gds)
	python3 scripts/handoff_gds.py --gds $(HANDOFF)/gds/$(PART_TOP).gds $(PART_TOP) \
	    --gds $(HANDOFF)/gds/$(TOP_TOP).gds $(TOP_TOP) --block $(PART_TOP) 8 \
	    --lef $(MACRO_LEFS) --out $@
	@$(call handoff_row,black-boxes,$@,empty cells of both GDS files)

# ----------------------------------------------------------------------
# LEF abstracts
# ----------------------------------------------------------------------

$(HANDOFF)/lef/$(PART_TOP).lef:
	$(call handoff_copy,LEF,$(HANDOFF_PART_DIR)/views/$(PART_TOP).lef)

# Written by the top's func run at SS
$(HANDOFF)/lef/$(TOP_TOP).lef: $(HANDOFF)/lib/$(TOP_TOP)_func_SS.lib
	@test -s $@ || { echo "$@ was not written"; exit 1; }
	@$(call handoff_row,LEF,$@,$(HANDOFF_TOP_DIR)/8_final.odb)

# ----------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------

# One run per mode and corner, with DCU_VIEWS
$(HANDOFF)/lib/$(PART_TOP)_%.lib: $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(PART_TOP) HANDOFF_CORNER=$(call handoff_corner,$*) DCU_MODE=$(call handoff_mode,$*) DCU_VIEWS=1 \
	HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	HANDOFF_LIBS="$(call handoff_cell_libs,$(call handoff_corner,$*)) $(MACRO_LIBS)" \
	HANDOFF_DB=$(HANDOFF_PART_DIR)/8_final.odb \
	HANDOFF_SPEF=$(HANDOFF_PART_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef \
	HANDOFF_SDC=$(PART_SDC) HANDOFF_LIB=$@ \
	    $(call handoff_timer,scripts/handoff_views.tcl,$(HANDOFF_LOGS)/$(PART_TOP)_$*_lib.log)
	@$(call handoff_row,Liberty,$@,$(HANDOFF_PART_DIR)/8_final.odb $(HANDOFF_PART_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef)

# The top is timed by the handed-off partition view of the same mode and
# corner, and the SRAMs inside the partitions need no view. The model
# leaves out every exception with a -to, so its head says so.
HANDOFF_TOP_NOTE := The model leaves out the exceptions of the clk_core and clk_reg\ncrossings (set_max_delay and set_false_path -hold between the clocks),\nso its checks on those paths may be too tight.

$(HANDOFF)/lib/$(TOP_TOP)_%.lib: $(HANDOFF)/lib/$(PART_TOP)_%.lib $(HANDOFF)/lef/$(PART_TOP).lef
	@mkdir -p $(@D) $(HANDOFF)/lef $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(TOP_TOP) HANDOFF_CORNER=$(call handoff_corner,$*) DCU_MODE=$(call handoff_mode,$*) DCU_VIEWS=1 \
	HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(HANDOFF)/lef/$(PART_TOP).lef" \
	HANDOFF_LIBS="$(call handoff_cell_libs,$(call handoff_corner,$*)) $(HANDOFF)/lib/$(PART_TOP)_$*.lib" \
	HANDOFF_DB=$(HANDOFF_TOP_DIR)/8_final.odb \
	HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef \
	HANDOFF_SDC=$(TOP_SDC) HANDOFF_LIB=$@ HANDOFF_NOTE="$$(printf '$(HANDOFF_TOP_NOTE)')" \
	$(if $(filter func_SS,$*),HANDOFF_LEF=$(HANDOFF)/lef/$(TOP_TOP).lef) \
	    $(call handoff_timer,scripts/handoff_views.tcl,$(HANDOFF_LOGS)/$(TOP_TOP)_$*_lib.log)
	@$(call handoff_row,Liberty,$@,$(HANDOFF_TOP_DIR)/8_final.odb $(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef)

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------

# The sign-off run's netlists are the ones its parasitics name. The
# .pg.v copies carry the supply pins.
$(HANDOFF)/netlist/$(PART_TOP).v:
	$(call handoff_copy,netlist,$(HANDOFF_PART_SIGNOFF)/layout/final.v)

$(HANDOFF)/netlist/$(PART_TOP).pg.v:
	$(call handoff_copy,netlist,$(HANDOFF_PART_SIGNOFF)/layout/final.pg.v)

$(HANDOFF)/netlist/$(TOP_TOP).v:
	$(call handoff_copy,netlist,$(HANDOFF_TOP_SIGNOFF)/layout/final.v)

$(HANDOFF)/netlist/$(TOP_TOP).pg.v:
	$(call handoff_copy,netlist,$(HANDOFF_TOP_SIGNOFF)/layout/final.pg.v)

$(HANDOFF)/spef/$(PART_TOP)_%.spef:
	$(call handoff_copy,SPEF,$(HANDOFF_PART_SIGNOFF)/parasitics/$*.spef)

$(HANDOFF)/spef/$(TOP_TOP)_%.spef:
	$(call handoff_copy,SPEF,$(HANDOFF_TOP_SIGNOFF)/parasitics/$*.spef)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Sign-off keeps its constraints as effective.sdc, but writes them in ns
# with no unit statement, while the libraries count in ps, so a reader
# would take the 1.111 ns period for 1.111 ps. The SDC is written by a
# timer run of its own instead, with the three corners loaded.
# $(call handoff_corners,signoff_dir,extra_libs with CORNER)
handoff_corners = $(foreach corner,$(HANDOFF_CORNERS),\
                    HANDOFF_LIBS_$(corner)="$(call handoff_cell_libs,$(corner)) $(subst CORNER,$(corner),$(2))" \
                    HANDOFF_SPEF_$(corner)=$(1)/parasitics/$(corner).spef)

$(HANDOFF)/sdc/$(PART_TOP)_%.sdc: $(HANDOFF)/netlist/$(PART_TOP).v $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_TOP=$(PART_TOP) DCU_MODE=$* \
	HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	$(call handoff_corners,$(HANDOFF_PART_SIGNOFF),$(MACRO_LIBS)) \
	HANDOFF_NETLIST=$< HANDOFF_SDC=$(PART_SDC) HANDOFF_OUT=$@ \
	    $(call handoff_timer,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(PART_TOP)_$*_sdc.log)
	@grep '^handoff_sdc' $(HANDOFF_LOGS)/$(PART_TOP)_$*_sdc.log
	@$(call handoff_row,SDC,$@,$(PART_SDC) mode $* on $(HANDOFF_PART_SIGNOFF)/layout/final.v)

$(HANDOFF)/sdc/$(TOP_TOP)_%.sdc: $(HANDOFF)/netlist/$(TOP_TOP).v $(HANDOFF)/lef/$(PART_TOP).lef \
                                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(PART_TOP)_%_$(corner).lib)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_TOP=$(TOP_TOP) DCU_MODE=$* \
	HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(HANDOFF)/lef/$(PART_TOP).lef" \
	$(call handoff_corners,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF)/lib/$(PART_TOP)_$*_CORNER.lib) \
	HANDOFF_NETLIST=$< HANDOFF_SDC=$(TOP_SDC) HANDOFF_OUT=$@ \
	    $(call handoff_timer,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(TOP_TOP)_$*_sdc.log)
	@grep '^handoff_sdc' $(HANDOFF_LOGS)/$(TOP_TOP)_$*_sdc.log
	@$(call handoff_row,SDC,$@,$(TOP_SDC) mode $* on $(HANDOFF_TOP_SIGNOFF)/layout/final.v)

# ----------------------------------------------------------------------
# Power intent and IR maps
# ----------------------------------------------------------------------

$(HANDOFF)/upf/%.upf:
	$(call handoff_copy,UPF,upf/$*.upf)

# Die sizes come from each level's floorplan. A partition is one point
# of the top's analyses, drawn over its outline.
# $(call handoff_ir,signoff_dir,level_dir,level,net,rail,options)
handoff_ir = python3 scripts/handoff_ir.py $(1) $(4) $(@D)/$(3)_$(4).png --supply-net $(5) \
                 --die-plan $(2)/floorplan_plan.json $(6) --table $@ && \
             $(call handoff_row,IR-map,$(@D)/$(3)_$(4).png,$(1)/ir/$(4).voltage.csv)

$(HANDOFF)/ir/ir_maps.txt:
	@mkdir -p $(@D) && rm -f $@
	$(foreach net,$(PART_SUPPLIES),\
	    $(call handoff_ir,$(HANDOFF_PART_SIGNOFF),$(HANDOFF_PART_DIR),$(PART_TOP),$(net),$(PART_POWER)) &&) true
	$(foreach net,$(TOP_SUPPLIES),\
	    $(call handoff_ir,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_DIR),$(TOP_TOP),$(net),$(TOP_POWER),\
	        --plan $(HANDOFF_TOP_DIR)/floorplan_plan.json) &&) true
	@$(call handoff_row,IR-map,$@,ir folders and report.json of both sign-off runs)

# ----------------------------------------------------------------------
# Off-state simulation
# ----------------------------------------------------------------------

# The check of scripts/checks.mk runs on the handed-off top netlist, in
# a folder of its own
HANDOFF_OFFSTATE := $(HANDOFF)/offstate
HANDOFF_OFF_SIM  := $(HANDOFF_WORK)/simchecks

$(HANDOFF_OFFSTATE)/result.txt: $(HANDOFF)/netlist/$(TOP_TOP).v
	$(MAKE) --no-print-directory off-state SIMCHECKS=$(HANDOFF_OFF_SIM) TOP_NETLIST=$<
	@mkdir -p $(@D)
	cp tests/offstate/offstate_tb.sv tests/offstate/dcu_part_off.sv tests/common/top_bench.svh \
	    $(HANDOFF_OFF_SIM)/offstate/flops.svh $(HANDOFF_OFF_SIM)/offstate/files.f $(@D)/
	{ echo "Run from the project's root on the handed-off top netlist:"; echo; \
	  echo "    make off-state TOP_NETLIST=$<"; echo; \
	  echo "The rule (scripts/checks.mk, target off-state) lists the netlist's flops"; \
	  echo "in flops.svh and simulates offstate_tb with every partition replaced by"; \
	  echo "dcu_part_off, from the files of files.f. Its log ends as follows."; echo; \
	  tail -n 3 $(HANDOFF_OFF_SIM)/offstate/sim.log | sed 's/^/    /'; } > $@
	@$(call handoff_row,off-state,$(@D)/offstate_tb.sv,tests/offstate/offstate_tb.sv)
	@$(call handoff_row,off-state,$(@D)/dcu_part_off.sv,tests/offstate/dcu_part_off.sv)
	@$(call handoff_row,off-state,$(@D)/top_bench.svh,tests/common/top_bench.svh)
	@$(call handoff_row,off-state,$(@D)/flops.svh,$(HANDOFF_OFF_SIM)/offstate/flops.svh)
	@$(call handoff_row,off-state,$(@D)/files.f,$(HANDOFF_OFF_SIM)/offstate/files.f)
	@$(call handoff_row,off-state,$@,make off-state on $<)

# ----------------------------------------------------------------------
# Spare lists
# ----------------------------------------------------------------------

# From release 1.2, each level's spare list as the spare check wrote it
HANDOFF_PART_SPARES ?=
HANDOFF_TOP_SPARES  ?=
HANDOFF_SPARE_VIEWS := $(if $(HANDOFF_PART_SPARES),$(HANDOFF)/spares/$(PART_TOP)_spares.csv) \
                       $(if $(HANDOFF_TOP_SPARES),$(HANDOFF)/spares/$(TOP_TOP)_spares.csv)

$(HANDOFF)/spares/$(PART_TOP)_spares.csv:
	$(call handoff_copy,spares,$(HANDOFF_PART_SPARES))

$(HANDOFF)/spares/$(TOP_TOP)_spares.csv:
	$(call handoff_copy,spares,$(HANDOFF_TOP_SPARES))

# ----------------------------------------------------------------------
# Stuck-at test
# ----------------------------------------------------------------------

# From release 1.3, each pattern set in STIL as the pattern checks wrote
# it, its coverage report and the test program notes. HANDOFF_PATTERNS
# is the pattern generation's folder, HANDOFF_STIL that of the STIL
# files and HANDOFF_REPORTS that of the reports.
HANDOFF_PATTERNS  ?=
HANDOFF_STIL      ?=
HANDOFF_REPORTS   ?=
HANDOFF_TEST_SETS := top top_unwrapped part
HANDOFF_TEST_VIEWS := $(if $(HANDOFF_PATTERNS),$(HANDOFF_TEST_SETS:%=$(HANDOFF)/test/%.stil) \
                          $(HANDOFF_TEST_SETS:%=$(HANDOFF)/test/coverage_%.rst) $(HANDOFF)/test/test_program.rst)

$(HANDOFF)/test/%.stil:
	$(call handoff_copy,test,$(HANDOFF_STIL)/$*/patterns.stil)

$(HANDOFF)/test/coverage_%.rst:
	$(call handoff_copy,test,$(HANDOFF_REPORTS)/coverage_$*.rst)

$(HANDOFF)/test/test_program.rst:
	$(call handoff_copy,test,$(HANDOFF_REPORTS)/test_program.rst)

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

HANDOFF_VIEWS := \
    $(HANDOFF_LEVELS:%=$(HANDOFF)/gds/%.gds) $(HANDOFF)/blackboxes.txt \
    $(HANDOFF_LEVELS:%=$(HANDOFF)/lef/%.lef) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUNS:%=$(HANDOFF)/lib/$(level)_%.lib)) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level).pg.v) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CORNERS:%=$(HANDOFF)/spef/$(level)_%.spef)) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES:%=$(HANDOFF)/sdc/$(level)_%.sdc)) \
    $(HANDOFF_LEVELS:%=$(HANDOFF)/upf/%.upf) \
    $(HANDOFF)/ir/ir_maps.txt $(HANDOFF_OFFSTATE)/result.txt $(HANDOFF_SPARE_VIEWS) $(HANDOFF_TEST_VIEWS)

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS)
	python3 scripts/handoff_manifest.py write $(HANDOFF) --rows $(HANDOFF_ROWS) \
	    --layout $(PART)=$(HANDOFF_PART_DIR) --layout $(TOP)=$(HANDOFF_TOP_DIR) \
	    --part-signoff $(HANDOFF_PART_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	    --note "The top was laid out and signed off with the partition's views of the flow mode" \
	    --note "($(HANDOFF_PART_DIR)/views). The partition Liberty here is written for func and" \
	    --note "shift from the same layout, and the top Liberty is written from it."

# Every view is written afresh from the inputs, then read back. make
# handoff runs this on the release 1.1 layouts (eco/eco.mk), make
# handoff-1.0 on release 1.0's.
.PHONY: handoff-build handoff-1.0 handoff-views handoff-readback

handoff-1.0: handoff-build

handoff-build:
	@test -n "$(HANDOFF)" -a "$(HANDOFF)" != "$(HANDOFF_WORK)"
	@status=0; for file in $(HANDOFF_INPUTS); do \
	    test -s $$file || { echo "handoff: $$file is missing"; status=1; }; done; exit $$status
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-views PNR_THREADS=$(HANDOFF_THREADS)
	$(MAKE) --no-print-directory handoff-readback PNR_THREADS=$(HANDOFF_THREADS)

handoff-views: $(HANDOFF)/MANIFEST

# ----------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------

# Each level's netlist is linked in the timer with the views below it,
# and read with its parasitics and SDC. Its own LEF and Liberty must
# hold its ports. HANDOFF_CASE names a script of tests/cases that
# spoils a copy of the hand-off folder first, so the read-back must
# fail.
HANDOFF_READ   := $(if $(HANDOFF_CASE),$(HANDOFF_WORK)/spoiled,$(HANDOFF))
HANDOFF_CHECKS := $(HANDOFF_WORK)/readback$(if $(HANDOFF_CASE),_spoiled)

# Any warning fails a run, since the timer only warns on a name that
# matches nothing, a pin that a view lacks or a unit that differs.
# Warnings on the partitions' core_id pins stay allowed, because the top
# ties core_id to each partition's number.
HANDOFF_ALLOWED := u_part[0-9]+/core_id\[

# $(call handoff_part_read,mode_corner)
handoff_part_read = HANDOFF_TOP=$(PART_TOP) \
    HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
    HANDOFF_LIBS="$(call handoff_cell_libs,$(call handoff_corner,$(1))) $(MACRO_LIBS)" \
    HANDOFF_NETLIST=$(HANDOFF_READ)/netlist/$(PART_TOP).v \
    HANDOFF_SPEF=$(HANDOFF_READ)/spef/$(PART_TOP)_$(call handoff_corner,$(1)).spef \
    HANDOFF_SDC=$(HANDOFF_READ)/sdc/$(PART_TOP)_$(call handoff_mode,$(1)).sdc \
    HANDOFF_ABSTRACT=$(HANDOFF_READ)/lef/$(PART_TOP).lef HANDOFF_MODEL=$(HANDOFF_READ)/lib/$(PART_TOP)_$(1).lib

# $(call handoff_top_read,mode_corner)
handoff_top_read = HANDOFF_TOP=$(TOP_TOP) \
    HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(HANDOFF_READ)/lef/$(PART_TOP).lef" \
    HANDOFF_LIBS="$(call handoff_cell_libs,$(call handoff_corner,$(1))) $(HANDOFF_READ)/lib/$(PART_TOP)_$(1).lib" \
    HANDOFF_NETLIST=$(HANDOFF_READ)/netlist/$(TOP_TOP).v \
    HANDOFF_SPEF=$(HANDOFF_READ)/spef/$(TOP_TOP)_$(call handoff_corner,$(1)).spef \
    HANDOFF_SDC=$(HANDOFF_READ)/sdc/$(TOP_TOP)_$(call handoff_mode,$(1)).sdc \
    HANDOFF_ABSTRACT=$(HANDOFF_READ)/lef/$(TOP_TOP).lef HANDOFF_MODEL=$(HANDOFF_READ)/lib/$(TOP_TOP)_$(1).lib

HANDOFF_READS := $(HANDOFF_RUNS:%=$(PART_TOP)_%) $(HANDOFF_RUNS:%=$(TOP_TOP)_%)

# Every step runs, and the target fails at the end if any did
handoff-readback: $(HANDOFF_SEQ_LIBS)
	@rm -rf $(HANDOFF_CHECKS) && mkdir -p $(HANDOFF_CHECKS)
	$(if $(HANDOFF_CASE),rm -rf $(HANDOFF_READ) && mkdir -p $(HANDOFF_READ) && \
	    cp -as $(abspath $(HANDOFF))/. $(HANDOFF_READ)/ && python3 $(HANDOFF_CASE) $(HANDOFF) $(HANDOFF_READ))
	@status=0; \
	python3 scripts/handoff_manifest.py check $(HANDOFF_READ) $(if $(HANDOFF_PART_SPARES)$(HANDOFF_TOP_SPARES),--need spares) \
	    $(if $(HANDOFF_PATTERNS),--need test) || status=1; \
	python3 scripts/handoff_gds.py --gds $(HANDOFF_READ)/gds/$(PART_TOP).gds $(PART_TOP) \
	    --gds $(HANDOFF_READ)/gds/$(TOP_TOP).gds $(TOP_TOP) --block $(PART_TOP) 8 || status=1; \
	python3 scripts/handoff_lef.py $(HANDOFF_READ)/lef/$(PART_TOP).lef --macro $(PART_TOP) --tech $(TECH_LEF) \
	    --netlist $(HANDOFF_READ)/netlist/$(PART_TOP).v --plan $(HANDOFF_PART_DIR)/floorplan_plan.json \
	    --supply $(PART_POWER) POWER $(PART_PIN_LAYER) --supply $(PART_GROUND) GROUND $(PART_PIN_LAYER) \
	    --top-layer $(PART_PIN_LAYER) || status=1; \
	python3 scripts/handoff_lef.py $(HANDOFF_READ)/lef/$(TOP_TOP).lef --macro $(TOP_TOP) --tech $(TECH_LEF) \
	    --netlist $(HANDOFF_READ)/netlist/$(TOP_TOP).v --plan $(HANDOFF_TOP_DIR)/floorplan_plan.json \
	    --supply $(TOP_POWER) POWER $(TOP_PIN_LAYER) --supply $(TOP_PART_POWER) POWER $(TOP_PIN_LAYER) \
	    --supply $(TOP_GROUND) GROUND $(TOP_PIN_LAYER) --top-layer $(TOP_PIN_LAYER) || status=1; \
	$(foreach read,$(HANDOFF_READS),\
	    log=$(HANDOFF_CHECKS)/$(read).log; \
	    env -u DCU_MODE -u DCU_VIEWS -u SIGNOFF_SDC_DIR \
	    $(if $(filter $(PART_TOP)_%,$(read)),$(call handoff_part_read,$(patsubst $(PART_TOP)_%,%,$(read))),\
	        $(call handoff_top_read,$(patsubst $(TOP_TOP)_%,%,$(read)))) \
	    timeout $(HANDOFF_TIMEOUT) $(call PNR_RUN,scripts/handoff_readback.tcl,$$log); code=$$?; \
	    warnings=$$(grep -E '\[(WARNING|ERROR) ' $$log | grep -v -E '$(HANDOFF_ALLOWED)' | head -n 5); \
	    if [ $$code -eq 0 ] && [ -z "$$warnings" ] && grep -q '^READBACK PASS' $$log; then \
	        echo "readback $(read): PASS, $$(grep -m1 ' links ' $$log | sed 's/^readback: //')"; \
	    else \
	        echo "readback $(read): FAIL, exit status $$code"; grep -E '^READBACK FAIL|^Error' $$log | head -n 5; \
	        test -z "$$warnings" || echo "$$warnings"; status=1; \
	    fi;) \
	python3 scripts/check_upf.py --top-upf $(HANDOFF_READ)/upf/$(TOP_TOP).upf \
	    --part-upf $(HANDOFF_READ)/upf/$(PART_TOP).upf || status=1; \
	$(if $(HANDOFF_PART_SPARES),python3 scripts/handoff_spares.py $(HANDOFF_READ)/spares/$(PART_TOP)_spares.csv \
	    $(HANDOFF_READ)/netlist/$(PART_TOP).v --module $(PART_TOP) || status=1;) \
	$(if $(HANDOFF_TOP_SPARES),python3 scripts/handoff_spares.py $(HANDOFF_READ)/spares/$(TOP_TOP)_spares.csv \
	    $(HANDOFF_READ)/netlist/$(TOP_TOP).v --module $(TOP_TOP) || status=1;) \
	$(if $(HANDOFF_PATTERNS),$(foreach set,$(HANDOFF_TEST_SETS),\
	    python3 scripts/stil.py check $(HANDOFF_READ)/test/$(set).stil $(HANDOFF_PATTERNS)/$(set)/patterns.jsonl \
	        --check handoff-stil-$(set) || status=1; \
	    python3 scripts/test_program.py coverage --set $(HANDOFF_PATTERNS)/$(set) \
	        --units $(HANDOFF_REPORTS)/units_$(set).json --out $(HANDOFF_CHECKS)/coverage_$(set).rst > /dev/null && \
	    { cmp $(HANDOFF_CHECKS)/coverage_$(set).rst $(HANDOFF_READ)/test/coverage_$(set).rst || \
	      { echo "readback coverage_$(set).rst: FAIL, differs from $(HANDOFF_PATTERNS)/$(set)"; status=1; }; } || status=1;) \
	    python3 scripts/test_program.py check $(HANDOFF_TEST_SETS:%=--set $(HANDOFF_PATTERNS)/%) \
	        --out $(HANDOFF_READ)/test/test_program.rst || status=1;) \
	if [ $$status -ne 0 ]; then echo "handoff-readback: FAIL on $(HANDOFF_READ)"; exit 1; fi; \
	echo "handoff-readback: PASS on $(HANDOFF_READ)"
