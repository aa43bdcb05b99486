# ======================================================================
# r12_pictures.mk  Layout pictures of release 1.2 with spares marked
# ======================================================================

# The routed levels are read as finished files and never rebuilt from
# here, because their stage keys would start the whole level again.
# The pictures take seconds, so they are drawn on every call.
R12_PICTURE_LYP  := $(PLATFORM_DIR)/KLayout/asap7.lyp
R12_PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(R12_VIEW_LEF)
R12_PICTURE_RUN  := python3 scripts/spare_picture.py --lyp $(R12_PICTURE_LYP) --lef $(R12_PICTURE_LEFS)

.PHONY: r12-pictures
r12-pictures:
	@for file in $(R12_PART)/final.gds $(R12_PART)/8_final.def $(R12_TOP)/final.gds $(R12_TOP)/8_final.def $(R12_VIEW_LEF); do \
	    test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	$(R12_PICTURE_RUN) --gds $(R12_PART)/final.gds --width 800 --out $(R12_PART)/layout_spares.png \
	    --spares dcu_part $(R12_PART)/8_final.def
	$(R12_PICTURE_RUN) --gds $(R12_TOP)/final.gds --width 1600 --out $(R12_TOP)/layout_spares.png \
	    --spares dcu_top $(R12_TOP)/8_final.def --spares dcu_part $(R12_PART)/8_final.def
	cp $(R12_PART)/layout_spares.png runs/dcu_part_r12_layout.png
	cp $(R12_TOP)/layout_spares.png runs/dcu_top_r12_layout.png
