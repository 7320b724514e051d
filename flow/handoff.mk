# the block's own abstract and timing views for the chip, each corner in a
# session of its own, with the partitions by their views of that corner
TOP_VIEWS := $(BUILD)/top/views

$(TOP_VIEWS)/dmp_top.sdc: constraints/dmp_top.sdc
	@mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(TOP_VIEWS)/dmp_top_%.lib: $(BUILD)/top/5_final.odb $(TOP_VIEWS)/dmp_top.sdc flow/top/views.tcl $(PART_VIEWS)/dmp_part_%.lib
	VIEW_CORNER=$* VIEW_LIBS="$(call kit_libs,$*) $(MACRO_LIB) $(PART_VIEWS)/dmp_part_$*.lib" \
		VIEW_DB=$(BUILD)/top/5_final.odb VIEW_SDC=$(TOP_VIEWS)/dmp_top.sdc \
		VIEW_SPEF=$(BUILD)/top/final/dmp_top.spef VIEW_DIR=$(TOP_VIEWS) \
		$(PNR_CMD) flow/top/views.tcl > $(TOP_VIEWS)/views_$*.log 2>&1 || (tail -20 $(TOP_VIEWS)/views_$*.log; exit 1)

$(TOP_VIEWS)/dmp_top.lef: $(TOP_VIEWS)/dmp_top_SS.lib

.PHONY: top-views handoff
top-views: $(TOP_VIEWS)/dmp_top.lef $(TOP_VIEWS)/dmp_top_SS.lib $(TOP_VIEWS)/dmp_top_TT.lib $(TOP_VIEWS)/dmp_top_FF.lib

handoff: top-gds top-views part-final part-views
