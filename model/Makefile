# ======================================================================
# Makefile  Murphi protocol models
# ======================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 4

MODELS   := messages pipeline pipeline_release10
VARIANTS := messages_records messages_drain pipeline_stores pipeline_carry \
            pipeline_keep_rows pipeline_row_stays pipeline_drop_rows \
            pipeline_drop_evicting

.PHONY: all variants clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

variants: $(VARIANTS:%=$(BUILD)/%.cex)

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	/usr/bin/time -f "elapsed %e s" $< > $@ 2>&1 || true
	grep "rules fired" $@ | tail -1
	grep "^elapsed" $@
	grep -q "No error found" $@

# The released design, with the acknowledgment written in its slot
$(BUILD)/pipeline_release10.m: pipeline.m | $(BUILD)
	sed -e 's/^\(  COMBINING *: \)true;/\1false;/' $< > $@

# ----------------------------------------------------------------------
# Variants without one rule, each expected to fail
# ----------------------------------------------------------------------

# One thread gives the shortest counterexample. The liveness check is
# dropped because the first error ends the run anyway.
$(VARIANTS:%=$(BUILD)/%.c): THREADS = 1

$(BUILD)/messages_records.m: messages.m | $(BUILD)
	sed -e 's/^\(  L2_DROPS_OTHER_RECORDS *: \)true;/\1false;/' -e '/^liveness/,$$d' $< > $@

$(BUILD)/messages_drain.m: messages.m | $(BUILD)
	sed -e 's/^\(  PART_RESET_DRAINS *: \)true;/\1false;/' -e '/^liveness/,$$d' $< > $@

$(BUILD)/pipeline_stores.m: pipeline.m | $(BUILD)
	sed -e 's/^\(  INSTALL_CHECKS_STORES *: \)true;/\1false;/' -e '/^liveness/,$$d' $< > $@

$(BUILD)/pipeline_carry.m: pipeline.m | $(BUILD)
	sed -e 's/^\(  LOAD_CARRIES_LMB_MATCH *: \)true;/\1false;/' -e '/^liveness/,$$d' $< > $@

# Release 1.1 rules of the combining buffer
$(BUILD)/pipeline_keep_rows.m: pipeline.m | $(BUILD)
	sed -e 's/^\(  NON_INSTALLING_KEEPS_ROWS *: \)true;/\1false;/' -e '/^liveness/,$$d' $< > $@

$(BUILD)/pipeline_row_stays.m: pipeline.m | $(BUILD)
	sed -e 's/^\(  MERGED_ROW_STAYS *: \)true;/\1false;/' -e '/^liveness/,$$d' $< > $@

$(BUILD)/pipeline_drop_rows.m: pipeline.m | $(BUILD)
	sed -e 's/^\(  INSTALL_DROPS_ROWS *: \)true;/\1false;/' -e '/^liveness/,$$d' $< > $@

$(BUILD)/pipeline_drop_evicting.m: pipeline.m | $(BUILD)
	sed -e 's/^\(  INSTALL_DROPS_EVICTING_ROW *: \)true;/\1false;/' -e '/^liveness/,$$d' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%.cex: $(BUILD)/%
	$< > $@ 2>&1 || true
	grep -A2 "error trace for the error" $@ | tail -1
	grep -q "error(s) found" $@

clean:
	rm -rf $(BUILD)
