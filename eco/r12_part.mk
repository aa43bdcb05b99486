# ======================================================================
# r12_part.mk  Partition of release 1.2: spare cells in layout 07
# ======================================================================

# The spares go into the routed partition of release 1.1 without moving
# a placed cell, and only their tie nets and the clock leaves of the
# spare flops are routed. Fill, extraction, GDS and views then follow
# the rules of every routed level.
R12_PART_SETTINGS := $(R12_PART)/settings.tcl
R12_PART_SDC      := $(ECO_PART_SDC)
R12_PART_DB       := $(R12_PART_START)/7_route.odb
R12_PART_SPEF     := $(R12_PART_START)/8_final.spef
R12_PART_ENV      := LEVEL=$(PART_TOP) LEVEL_DIR=$(R12_PART) LEVEL_SETTINGS=$(R12_PART_SETTINGS) \
                     LEVEL_SDC=$(R12_PART_SDC) DCU_MODE=flow
R12_PART_COMMON   := flow/corners.tcl flow/clock_report.tcl $(R12_PART_SETTINGS) $(R12_PART_SDC)
R12_PART_VIEWS    := $(R12_PART)/views/$(PART_TOP).lef $(foreach corner,SS TT FF,$(R12_PART)/views/$(PART_TOP)_$(corner).lib)

.PHONY: r12-part r12-part-checks

r12-part: $(R12_PART)/final.gds $(R12_PART_VIEWS) $(R12_PART)/floorplan_plan.json

# The IR maps and the hand-off draw the partition on its floorplan plan,
# which release 1.2 keeps.
$(R12_PART)/floorplan_plan.json: $(R12_PART_START)/floorplan_plan.json
	@mkdir -p $(@D)
	cp $< $@

# Release 1.1's settings with the spares' added after them
$(R12_PART_SETTINGS): $(ECO_SETTINGS) flow/dcu_part/r12_settings.tcl
	@mkdir -p $(@D)
	cat $^ > $@

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

$(R12_PART)/spares.key: $(R12_PART_SETTINGS) FORCE
	$(call write_key,$(R12_PART_ENV) START_DB=$(R12_PART_DB) START_SPEF=$(R12_PART_SPEF) threads $(PNR_THREADS),$(R12_PART_DB) \
	    $(R12_PART_SPEF) $(R12_PART_COMMON) flow/spares.tcl flow/dcu_part/r12_spares.tcl)

$(R12_PART)/7_route.odb: $(R12_PART)/spares.key
	$(R12_PART_ENV) START_DB=$(R12_PART_DB) START_SPEF=$(R12_PART_SPEF) $(call PNR_RUN,flow/dcu_part/r12_spares.tcl,$(R12_PART)/spares.log)
	tail -n 1 $(R12_PART)/reports/spares.rpt

# ----------------------------------------------------------------------
# Fill, GDS and views
# ----------------------------------------------------------------------

$(R12_PART)/finish.key: $(R12_PART)/7_route.odb FORCE
	$(call write_key,$(R12_PART_ENV) threads $(PNR_THREADS),$(R12_PART)/7_route.odb $(R12_PART_COMMON) \
	    flow/finish.tcl flow/stream_gds.py)

$(R12_PART)/final.gds: $(R12_PART)/finish.key
	$(R12_PART_ENV) $(call PNR_RUN,flow/finish.tcl,$(R12_PART)/finish.log)
	cat $(R12_PART)/reports/final_summary.rpt $(R12_PART)/reports/final_clock.rpt
	python3 flow/stream_gds.py $(R12_PART)/8_final.def $@ --top $(PART_TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --cells $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fake(ram|regfile).*' > $(R12_PART)/stream.log 2>&1 \
	    || { cat $(R12_PART)/stream.log; exit 1; }
	tail -n 1 $(R12_PART)/stream.log

$(R12_PART)/views.key: $(R12_PART)/final.gds FORCE
	$(call write_key,$(R12_PART_ENV) threads $(PNR_THREADS),$(R12_PART)/8_final.odb $(R12_PART)/8_final.spef \
	    $(R12_PART_SETTINGS) $(R12_PART_SDC) flow/views.tcl)

# Each corner is written by a run of its own, and the SS run also writes
# the LEF.
$(R12_PART)/views/$(PART_TOP)_%.lib: $(R12_PART)/views.key
	@mkdir -p $(@D)
	$(R12_PART_ENV) DCU_VIEWS=1 VIEW_CORNER=$* $(call PNR_RUN,flow/views.tcl,$(R12_PART)/views_$*.log)

$(R12_PART)/views/$(PART_TOP).lef: $(R12_PART)/views/$(PART_TOP)_SS.lib

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The abstract must match release 1.1's byte for byte, since the top
# keeps its floorplan. Then spare spacing, clocks, ties and names, the
# spare list, and the floorplan targets with the spares counted.
# SPARES_CASE names a script of tests/cases that spoils a copy of the
# final DEF, which is checked instead, and whose list goes to
# spoiled.csv.
R12_SPARE_DEF  = $(if $(SPARES_CASE),$(R12_PART)/spoiled.def,$(R12_PART)/8_final.def)
R12_SPARE_LIST = $(if $(SPARES_CASE),$(R12_PART)/spoiled.csv,$(R12_PART)/spares.csv)

r12-part-checks: $(R12_PART_VIEWS)
	cmp $(R12_PART)/views/$(PART_TOP).lef $(R12_PART_START)/views/$(PART_TOP).lef
	$(if $(SPARES_CASE),python3 $(SPARES_CASE) $(R12_PART)/8_final.def $(R12_PART)/spoiled.def)
	set -o pipefail; python3 scripts/check_spares.py $(R12_SPARE_DEF) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --radius 25 --clock clk_core --start $(R12_PART_START)/8_final.def --csv $(R12_SPARE_LIST) \
	    | tee $(R12_PART)/reports/spares_check.txt
	set -o pipefail; python3 scripts/check_floorplan.py $(R12_PART)/8_final.def $(R12_PART_SETTINGS) \
	    $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --final | tee $(R12_PART)/reports/floorplan_final.txt
	python3 scripts/vt_share.py --check $(R12_PART)/8_final.def
