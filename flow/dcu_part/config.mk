# ======================================================================
# config.mk  Partition sources and stage settings
# ======================================================================

PART_TOP     := dcu_part
PART_SDC     := constraints/dcu_part.sdc
PART_SOURCES ?= $(wildcard rtl/part/*.sv)
PART_RTL     := $(COMMON_RTL) $(PART_SOURCES)
