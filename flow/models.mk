include flow/kit.mk

# timing models against each level's own timing, in each mode at every
# corner and at each grade: the level's final layout with its parasitics and
# its constraints in that mode and at that grade's core period, without
# driving cells, as the views are written. The views are written once, and
# each grade's constraints are applied to them and to the level alike: the
# partition's ring reset bound follows the core period, and so do its setup
# figures
MODEL_DIR         ?= $(BUILD)/models
MODEL_CORNERS     ?= SS TT FF
MODEL_LEVELS      ?= part top
MODEL_MODES       ?= func shift
MODEL_PART_VIEWS  ?= $(BUILD)/part/views
MODEL_TOP_VIEWS   ?= $(BUILD)/top/views
MODEL_PART_MODELS ?= $(MODEL_PART_VIEWS)
MODEL_TOP_MODELS  ?= $(MODEL_TOP_VIEWS)
MODEL_PART_DB     ?= $(BUILD)/part/final/dmp_part.odb
MODEL_PART_SPEF   ?= $(BUILD)/part/final/dmp_part.spef
MODEL_TOP_DB      ?= $(BUILD)/top/5_final.odb
MODEL_TOP_SPEF    ?= $(BUILD)/top/final/dmp_top.spef
model_runs         = $(MODEL_DIR)/$(1)/runs

MODEL_PART_INPUTS  := cr_data[0] clk cr_data[63] clk cr_valid clk cr_block_start clk rst_n clk \
	ring_in_data[0] ring_clk ring_in_data[31] ring_clk ring_in_valid ring_clk ring_rst_n ring_clk \
	scan_in[0] clk scan_in[8] ring_clk
MODEL_PART_OUTPUTS := dec_data[0] clk dec_data[223] clk dec_valid clk dec_block_start clk cfg_ready clk \
	ring_out_data[0] ring_clk ring_out_valid ring_clk scan_out[0] clk scan_out[8] ring_clk
MODEL_TOP_INPUTS   := cr_data[0] clk cr_data[511] clk cr_valid[0] clk cr_block_start[7] clk rst_n clk \
	ring_in_data[0] ring_clk ring_in_data[31] ring_clk ring_in_valid ring_clk ring_rst_n ring_clk \
	scan_in[0] clk scan_in[80] ring_clk
MODEL_TOP_OUTPUTS  := dec_data[0] clk dec_data[1791] clk dec_valid[7] clk dec_block_start[0] clk \
	ring_out_data[0] ring_clk ring_out_data[31] ring_clk ring_out_valid ring_clk scan_out[0] clk scan_out[80] ring_clk

# shift mode: every scan port on its chain's clock, and one port of each
# interface, which the shift-mode models carry too
MODEL_TOP_RING_CHAINS := 8 17 26 35 44 53 62 71 80
MODEL_TOP_CORE_CHAINS := $(filter-out $(MODEL_TOP_RING_CHAINS),$(shell seq 0 80))
model_scan_ports = $(foreach chain,$(2),$(1)[$(chain)] $(3))

MODEL_PART_SHIFT_INPUTS  := $(call model_scan_ports,scan_in,0 1 2 3 4 5 6 7,clk) scan_in[8] ring_clk \
	cr_data[0] clk ring_in_data[0] ring_clk
MODEL_PART_SHIFT_OUTPUTS := $(call model_scan_ports,scan_out,0 1 2 3 4 5 6 7,clk) scan_out[8] ring_clk \
	dec_data[0] clk ring_out_data[0] ring_clk
MODEL_TOP_SHIFT_INPUTS   := $(call model_scan_ports,scan_in,$(MODEL_TOP_CORE_CHAINS),clk) \
	$(call model_scan_ports,scan_in,$(MODEL_TOP_RING_CHAINS),ring_clk) cr_data[0] clk ring_in_data[0] ring_clk
MODEL_TOP_SHIFT_OUTPUTS  := $(call model_scan_ports,scan_out,$(MODEL_TOP_CORE_CHAINS),clk) \
	$(call model_scan_ports,scan_out,$(MODEL_TOP_RING_CHAINS),ring_clk) dec_data[0] clk ring_out_data[0] ring_clk

# the top's scan ports are false paths in functional mode, and its views
# and their comparison carry no check at the resets (see the views' rule);
# entries are level:mode:port
MODEL_ABSENT := top:func:scan_in[0] top:func:scan_in[80] top:func:rst_n top:func:ring_rst_n

# model name: level, mode, corner; the functional models keep the names
# that the chip already reads
model_view = dmp_$(1)_$(if $(filter shift,$(2)),shift_)$(3)

# libraries: corner, mode; shift mode reads the ungated sequential copies
model_kit_libs  = $(if $(filter shift,$(2)),$(call shift_libs,$(call kit_libs,$(1))),$(call kit_libs,$(1)))
model_libs_part = $(call model_kit_libs,$(1),$(2)) $(MACRO_LIB)
model_libs_top  = $(call model_kit_libs,$(1),$(2)) $(MACRO_LIB) $(MODEL_PART_VIEWS)/$(call model_view,part,$(2),$(1)).lib

# port list: level, mode
model_ports = $(MODEL_$(call model_level_name,$(1))_$(if $(filter shift,$(2)),SHIFT_)$(3))

# model_run: level, mode, corner, database, parasitics, model, grade; each
# session that fails leaves a log without its last line, which the
# comparison fails on
define model_run
	DMP_CORE_PERIOD=$(GRADE_PERIOD_$(7)) MODEL_MODE=$(2) MODEL_LIBS="$(call model_libs_$(1),$(3),$(2))" MODEL_DB=$(4) MODEL_SPEF=$(5) \
		MODEL_SDC=$(MODEL_DIR)/$(7)/dmp_$(1).sdc MODEL_INPUTS='$(call model_ports,$(1),$(2),INPUTS)' MODEL_OUTPUTS='$(call model_ports,$(1),$(2),OUTPUTS)' \
		MODEL_CLOCKS="clk ring_clk" $(PNR_CMD) scripts/model_level.tcl > $(call model_runs,$(7))/$(1)_$(2)_$(3).level.log 2>&1 \
		|| echo "model: $(1) $(2) $(3) level session failed ($(call model_runs,$(7))/$(1)_$(2)_$(3).level.log)"
	DMP_CORE_PERIOD=$(GRADE_PERIOD_$(7)) MODEL_MODE=$(2) MODEL_LIB=$(6) MODEL_CELL=dmp_$(1) MODEL_WRAPPER=$(call model_runs,$(7))/dmp_$(1)_$(2)_$(3)_wrapper.v \
		MODEL_SDC=$(MODEL_DIR)/$(7)/dmp_$(1).sdc MODEL_INPUTS='$(call model_ports,$(1),$(2),INPUTS)' MODEL_OUTPUTS='$(call model_ports,$(1),$(2),OUTPUTS)' \
		MODEL_CLOCKS="clk ring_clk" $(PNR_CMD) scripts/model_wrapper.tcl > $(call model_runs,$(7))/$(1)_$(2)_$(3).model.log 2>&1 \
		|| echo "model: $(1) $(2) $(3) model session failed ($(call model_runs,$(7))/$(1)_$(2)_$(3).model.log)"
endef
model_level_name = $(if $(filter part,$(1)),PART,TOP)

define model_newline


endef

model_inputs_part = $(MODEL_PART_DB) $(MODEL_PART_SPEF) $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),\
	$(MODEL_PART_MODELS)/$(call model_view,part,$(mode),$(corner)).lib))
model_inputs_top  = $(MODEL_TOP_DB) $(MODEL_TOP_SPEF) $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),\
	$(MODEL_TOP_MODELS)/$(call model_view,top,$(mode),$(corner)).lib $(MODEL_PART_VIEWS)/$(call model_view,part,$(mode),$(corner)).lib))

# one check a grade, each in a folder of its own
MODEL_GRADE_CHECKS := $(addprefix model-check-,$(GRADES))

.PHONY: model-check model-check-selftest $(MODEL_GRADE_CHECKS)
model-check: $(MODEL_GRADE_CHECKS)

$(MODEL_GRADE_CHECKS): model-check-%: $(if $(filter $(BUILD)/top/views,$(MODEL_TOP_MODELS)),top-views) \
		$(if $(filter $(BUILD)/part/views,$(MODEL_PART_MODELS)),part-views)
	@status=0; for file in $(foreach level,$(MODEL_LEVELS),$(model_inputs_$(level))); do \
		test -s $$file || { echo "model: FAIL $$file is missing"; status=1; }; done; exit $$status
	@echo "model: grade $*, core period $(GRADE_PERIOD_$*) ps"
	@mkdir -p $(call model_runs,$*)
	rm -f $(call model_runs,$*)/*.log $(MODEL_DIR)/$*/model_check.rst
	grep -v '^set_driving_cell' constraints/dmp_part.sdc > $(MODEL_DIR)/$*/dmp_part.sdc
	$(call top_view_sdc,$(MODEL_DIR)/$*/dmp_top.sdc)
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(if $(filter part,$(MODEL_LEVELS)),\
		$(call model_run,part,$(mode),$(corner),$(MODEL_PART_DB),$(MODEL_PART_SPEF),$(MODEL_PART_MODELS)/$(call model_view,part,$(mode),$(corner)).lib,$*))$(model_newline)))
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(if $(filter top,$(MODEL_LEVELS)),\
		$(call model_run,top,$(mode),$(corner),$(MODEL_TOP_DB),$(MODEL_TOP_SPEF),$(MODEL_TOP_MODELS)/$(call model_view,top,$(mode),$(corner)).lib,$*))$(model_newline)))
	$(PYTHON) scripts/model_check.py --modes "$(MODEL_MODES)" --corners "$(MODEL_CORNERS)" --table $(MODEL_DIR)/$*/model_check.rst \
		$(foreach absent,$(filter $(foreach level,$(MODEL_LEVELS),$(addprefix $(level):,$(addsuffix :%,$(MODEL_MODES)))),$(MODEL_ABSENT)),\
			--absent '$(absent)') \
		$(foreach level,$(MODEL_LEVELS),$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),\
			$(level),$(mode),$(corner),$(call model_runs,$*)/$(level)_$(mode)_$(corner).level.log,$(call model_runs,$*)/$(level)_$(mode)_$(corner).model.log)))

# the partition's slow models, each with the tables of one output pin
# scaled by 1.2: dec_data[0] in functional mode, scan_out[8] in shift mode
MODEL_BAD_DIR := $(MODEL_DIR)/selftest

# model_scaled: model name, pin
define model_scaled
	@test -s $(MODEL_PART_VIEWS)/$(1).lib || { echo "model: FAIL no partition model $(MODEL_PART_VIEWS)/$(1).lib"; exit 1; }
	perl -pe 'if (/^\s*pin\("\Q$(2)\E"\)/) { $$in = 1 } elsif (/^\s*pin\(/) { $$in = 0 }' \
		-e 'if ($$in && /^\s*(values\(|")/) { s/(-?\d+(?:\.\d+)?)/sprintf("%.2f", $$1 * 1.2)/ge }' \
		$(MODEL_PART_VIEWS)/$(1).lib > $(MODEL_BAD_DIR)/$(1).lib
	! cmp -s $(MODEL_PART_VIEWS)/$(1).lib $(MODEL_BAD_DIR)/$(1).lib
endef

model-check-selftest:
	@mkdir -p $(MODEL_BAD_DIR)
	$(call model_scaled,dmp_part_SS,dec_data[0])
	$(call model_scaled,dmp_part_shift_SS,scan_out[8])
	scripts/expect_fail.sh "model: FAIL part func SS dec_data[0] out_max_rise" $(MAKE) --no-print-directory model-check \
		MODEL_DIR=$(MODEL_BAD_DIR) MODEL_LEVELS=part MODEL_MODES=func MODEL_CORNERS=SS MODEL_PART_MODELS=$(MODEL_BAD_DIR)
	scripts/expect_fail.sh "model: FAIL part shift SS scan_out[8] out_max_rise" $(MAKE) --no-print-directory model-check \
		MODEL_DIR=$(MODEL_BAD_DIR) MODEL_LEVELS=part MODEL_MODES=shift MODEL_CORNERS=SS MODEL_PART_MODELS=$(MODEL_BAD_DIR)

# clock insertion from the block's pins to every register, the partitions'
# own through the flat hierarchy, and the partition's from its own pins
INSERTION_DIR   ?= $(MODEL_DIR)/insertion
INSERTION_MODES ?= func shift

# clock arrivals do not depend on the core period, so the check runs once,
# with the constraints at the layout's grade
INSERTION_PERIOD := $(GRADE_PERIOD_1200)

# insertion_run: level, mode, corner, netlists, top parasitics, partition parasitics
define insertion_run
	DMP_CORE_PERIOD=$(INSERTION_PERIOD) INSERTION_CORNER=$(3) INSERTION_MODE=$(2) INSERTION_LIBS="$(if $(filter shift,$(2)),$(call shift_libs,$(call model_libs_part,$(3))),$(call model_libs_part,$(3)))" INSERTION_NETLISTS="$(4)" \
		INSERTION_TOP=dmp_$(1) INSERTION_SDC=$(MODEL_DIR)/dmp_$(1).sdc INSERTION_SPEF=$(5) INSERTION_PART_SPEF=$(6) \
		MACRO_NAME=$(MACRO_NAME) $(PNR_CMD) scripts/clock_insertion.tcl > $(INSERTION_DIR)/$(1)_$(2)_$(3).log 2>&1 \
		|| echo "insertion: $(1) $(2) $(3) failed ($(INSERTION_DIR)/$(1)_$(2)_$(3).log)"
endef

.PHONY: clock-insertion
clock-insertion: $(filter $(SHIFT_LIB_DIR)/%,$(foreach corner,$(MODEL_CORNERS),$(call shift_libs,$(call kit_libs,$(corner)))))
	@status=0; for file in $(BUILD)/part/final/dmp_part.v $(MODEL_PART_SPEF) $(BUILD)/top/final/dmp_top.v $(MODEL_TOP_SPEF); do \
		test -s $$file || { echo "insertion: FAIL $$file is missing"; status=1; }; done; exit $$status
	@mkdir -p $(INSERTION_DIR)
	rm -f $(INSERTION_DIR)/*.log
	grep -v '^set_driving_cell' constraints/dmp_part.sdc > $(MODEL_DIR)/dmp_part.sdc
	$(call top_view_sdc,$(MODEL_DIR)/dmp_top.sdc)
	$(foreach mode,$(INSERTION_MODES),$(foreach corner,$(MODEL_CORNERS),\
		$(call insertion_run,part,$(mode),$(corner),$(BUILD)/part/final/dmp_part.v,$(MODEL_PART_SPEF),)$(model_newline)\
		$(call insertion_run,top,$(mode),$(corner),$(BUILD)/top/final/dmp_top.v $(BUILD)/part/final/dmp_part.v,$(MODEL_TOP_SPEF),$(MODEL_PART_SPEF))$(model_newline)))
	@status=0; for level in part top; do for mode in $(INSERTION_MODES); do for corner in $(MODEL_CORNERS); do \
		log=$(INSERTION_DIR)/$${level}_$${mode}_$${corner}.log; \
		grep -q "^insertion: done $$mode $$corner" $$log || { echo "insertion: FAIL $$level $$mode $$corner did not finish ($$log)"; status=1; }; \
		grep -h '^INSERTION' $$log | sed "s/^INSERTION/$$level/"; \
	done; done; done; exit $$status

# the block's models written afresh by its own view script from the final
# layout, into this folder, to tell a stale view from a faulty one
MODEL_FRESH_TOP := $(MODEL_DIR)/top_views

.PHONY: model-top-views
model-top-views:
	@mkdir -p $(MODEL_FRESH_TOP)
	$(call top_view_sdc,$(MODEL_FRESH_TOP)/dmp_top.sdc)
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),\
		VIEW_MODE=$(mode) VIEW_NAME=$(call model_view,top,$(mode),$(corner)) VIEW_CORNER=$(corner) \
		VIEW_LIBS="$(call model_libs_top,$(corner),$(mode))" VIEW_DB=$(MODEL_TOP_DB) VIEW_SDC=$(MODEL_FRESH_TOP)/dmp_top.sdc \
		VIEW_SPEF=$(MODEL_TOP_SPEF) VIEW_DIR=$(MODEL_FRESH_TOP) $(PNR_CMD) flow/top/views.tcl \
		> $(MODEL_FRESH_TOP)/views_$(mode)_$(corner).log 2>&1 || { tail -20 $(MODEL_FRESH_TOP)/views_$(mode)_$(corner).log; exit 1; }$(model_newline)))
