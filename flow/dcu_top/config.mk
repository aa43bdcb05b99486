# ======================================================================
# config.mk  Top-level sources and stage settings
# ======================================================================

# The partition stands as a black box, with the ports of its RTL.
TOP_TOP       := dcu_top
TOP_SDC       := constraints/dcu_top.sdc
TOP_BLACKBOX  := dcu_part
TOP_SOURCES   ?= $(wildcard rtl/top/*.sv)
TOP_RTL       := $(COMMON_RTL) $(PART_SOURCES) $(TOP_SOURCES)
