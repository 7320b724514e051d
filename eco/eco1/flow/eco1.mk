# ECO 1 on release 1.2: the scale register resets to 0x6. The checkout keeps
# release 1.2's sources, which rebuild its layouts; the change is a patch that
# is applied to a copy under the build folder.
ECO1_DIR   := $(BUILD)/eco1
ECO1_SRC   := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_TREES := rtl model tb tests sim

$(eval $(call stamp,eco1-sources,$(ECO1_PATCH) $(shell find $(ECO1_TREES) -type f | LC_ALL=C sort)))

$(ECO1_SRC)/applied: $(STAMPS)/eco1-sources.sha256
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREES) $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	@echo "eco1: $(ECO1_PATCH) applied to $(ECO1_SRC)"
	@touch $@

ECO1_PART_RTL := $(addprefix $(ECO1_SRC)/,$(PART_RTL))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# the change on release 1.2's final partition, then the final stage, the GDS
# and the views as the partition's own flow makes them
ECO1_PART       := $(ECO1_DIR)/part
ECO1_PART_FINAL := $(ECO1_PART)/final
ECO1_PART_VIEWS := $(ECO1_PART)/views

$(eval $(call stamp,part-final-db,$(PART_FINAL)/dmp_part.odb $(PART_FINAL)/dmp_part.spef))
$(STAMPS)/part-final-db.sha256: $(PART_FINAL)/dmp_part.odb
$(eval $(call stamp,eco1-part,$(PART_FLOW) flow/eco1/part.tcl flow/extract.tcl))

$(ECO1_PART)/1_eco.odb: $(STAMPS)/part-final-db.sha256 $(STAMPS)/eco1-part.sha256
	@mkdir -p $(ECO1_PART)/logs
	STAGE_OUT=$@ STAGE_IN=$(PART_FINAL)/dmp_part.odb STAGE_SPEF=$(PART_FINAL)/dmp_part.spef \
		$(PNR_CMD) flow/eco1/part.tcl > $(ECO1_PART)/logs/eco.log 2>&1 || (tail -40 $(ECO1_PART)/logs/eco.log; exit 1)
	$(call extract_stage,$(basename $@).def,$(PART_LEFS),$(ECO1_PART)/logs/eco.extract.log)
	@grep -h "^eco1:" $(ECO1_PART)/logs/eco.log

$(eval $(call stamp,eco1-part-db,$(ECO1_PART)/1_eco.odb))
$(STAMPS)/eco1-part-db.sha256: $(ECO1_PART)/1_eco.odb

$(ECO1_PART_FINAL)/dmp_part.odb: $(STAMPS)/eco1-part-db.sha256 $(STAMPS)/part-final.sha256
	@mkdir -p $(ECO1_PART_FINAL)
	STAGE_OUT=$@ STAGE_IN=$(ECO1_PART)/1_eco.odb STAGE_SPEF=$(ECO1_PART)/1_eco.spef \
		$(PNR_CMD) flow/part/final.tcl > $(ECO1_PART)/logs/final.log 2>&1 || (tail -40 $(ECO1_PART)/logs/final.log; exit 1)
	$(call extract_stage,$(basename $@).def,$(PART_LEFS),$(ECO1_PART)/logs/final.extract.log)
	@grep -h -A6 "^stage " $(ECO1_PART_FINAL)/reports/6_final.summary

$(ECO1_PART_FINAL)/dmp_part.gds: $(ECO1_PART_FINAL)/dmp_part.odb flow/part/gds.py
	GDS_DEF=$(ECO1_PART_FINAL)/dmp_part.def GDS_OUT=$@ GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt CELL_GDS="$(CELL_GDS)" \
		$(KLAYOUT_PYTHON) flow/part/gds.py > $(ECO1_PART)/logs/gds.log 2>&1 || (tail -20 $(ECO1_PART)/logs/gds.log; exit 1)
	@tail -1 $(ECO1_PART)/logs/gds.log

# views, each corner and mode in a session of its own
$(foreach corner,$(VIEW_CORNERS),$(ECO1_PART_VIEWS)/dmp_part_$(corner).lib): $(ECO1_PART_VIEWS)/dmp_part_%.lib: $(ECO1_PART_FINAL)/dmp_part.odb $(PART_VIEWS)/dmp_part.sdc flow/part/views.tcl
	@mkdir -p $(ECO1_PART_VIEWS)
	VIEW_MODE=func VIEW_NAME=dmp_part_$* VIEW_CORNER=$* VIEW_LIBS="$(call kit_libs,$*) $(MACRO_LIB)" VIEW_DB=$(ECO1_PART_FINAL)/dmp_part.odb \
		VIEW_SDC=$(PART_VIEWS)/dmp_part.sdc VIEW_SPEF=$(ECO1_PART_FINAL)/dmp_part.spef VIEW_DIR=$(ECO1_PART_VIEWS) \
		$(PNR_CMD) flow/part/views.tcl > $(ECO1_PART)/logs/views_$*.log 2>&1 || (tail -20 $(ECO1_PART)/logs/views_$*.log; exit 1)

$(foreach corner,$(VIEW_CORNERS),$(ECO1_PART_VIEWS)/dmp_part_shift_$(corner).lib): $(ECO1_PART_VIEWS)/dmp_part_shift_%.lib: $(ECO1_PART_FINAL)/dmp_part.odb $(PART_VIEWS)/dmp_part.sdc flow/part/views.tcl \
		$(filter $(SHIFT_LIB_DIR)/%,$(call shift_libs,$(call kit_libs,%)))
	@mkdir -p $(ECO1_PART_VIEWS)
	VIEW_MODE=shift VIEW_NAME=dmp_part_shift_$* VIEW_CORNER=$* VIEW_LIBS="$(call shift_libs,$(call kit_libs,$*)) $(MACRO_LIB)" \
		VIEW_DB=$(ECO1_PART_FINAL)/dmp_part.odb VIEW_SDC=$(PART_VIEWS)/dmp_part.sdc VIEW_SPEF=$(ECO1_PART_FINAL)/dmp_part.spef VIEW_DIR=$(ECO1_PART_VIEWS) \
		$(PNR_CMD) flow/part/views.tcl > $(ECO1_PART)/logs/views_shift_$*.log 2>&1 || (tail -20 $(ECO1_PART)/logs/views_shift_$*.log; exit 1)

$(ECO1_PART_VIEWS)/dmp_part.lef: $(ECO1_PART_VIEWS)/dmp_part_SS.lib

.PHONY: eco1-part eco1-part-final eco1-part-views
eco1-part: $(ECO1_PART)/1_eco.odb
eco1-part-final: $(ECO1_PART_FINAL)/dmp_part.gds
eco1-part-views: $(ECO1_PART_VIEWS)/dmp_part.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_PART_VIEWS)/dmp_part_$(corner).lib $(ECO1_PART_VIEWS)/dmp_part_shift_$(corner).lib)

# the top's ECO level: release 1.2's top layout as it is, with the ECO
# partition's drawing and views in all eight places
ECO1_TOP       := $(ECO1_DIR)/top
ECO1_TOP_FINAL := $(ECO1_TOP)/final
ECO1_TOP_VIEWS := $(ECO1_TOP)/views
ECO1_TOP_RTL   := $(addprefix $(ECO1_SRC)/,$(TOP_RTL))

# synthesis of the patched top, whose partitions are black boxes, so that
# the netlist must equal release 1.2's
$(ECO1_TOP)/synth/dmp_top.v: $(ECO1_SRC)/applied $(STAMPS)/top-synth-inputs.sha256 $(TOP_SYNTH)/dmp_top.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_withdrawn.py $(ECO1_TOP_RTL)
	TOP_RTL="$(ECO1_TOP_RTL)" SYNTH_OUT=$(@D) $(SYNTH_CMD) tools/synth_top.tcl > $(@D)/synth.log 2>&1 \
		|| (tail -30 $(@D)/synth.log; exit 1)
	@grep -q . $@
	$(PYTHON) scripts/check_withdrawn.py $@
	@cmp -s $@ $(TOP_SYNTH)/dmp_top.v && echo "eco1: patched top synthesizes to release 1.2's netlist" \
		|| { echo "eco1: FAIL patched top's netlist differs from release 1.2's"; exit 1; }

$(ECO1_TOP_FINAL)/dmp_top.def: $(TOP_DIR)/final/dmp_top.gds
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final/dmp_top.def $(TOP_DIR)/final/dmp_top.v $(TOP_DIR)/final/dmp_top.spef $(@D)/

$(ECO1_TOP_FINAL)/dmp_top.gds: $(ECO1_TOP_FINAL)/dmp_top.def flow/top/merge_gds.py $(ECO1_PART_FINAL)/dmp_part.gds $(ECO1_PART_VIEWS)/dmp_part.lef
	@mkdir -p $(ECO1_TOP)/logs
	$(KLAYOUT_CMD) -rd def=$(ECO1_TOP_FINAL)/dmp_top.def -rd out=$@ \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(ECO1_PART_VIEWS)/dmp_part.lef)" -rd gds="$(CELL_GDS) $(ECO1_PART_FINAL)/dmp_part.gds" \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -r flow/top/merge_gds.py > $(ECO1_TOP)/logs/gds.log 2>&1 \
		|| (tail -20 $(ECO1_TOP)/logs/gds.log; exit 1)

# the block's views with the ECO partition's views of the same corner and mode
$(ECO1_TOP_VIEWS)/dmp_top.sdc: constraints/dmp_top.sdc flow/handoff.mk
	@mkdir -p $(ECO1_TOP_VIEWS)
	$(call top_view_sdc,$@)

$(foreach corner,$(VIEW_CORNERS),$(ECO1_TOP_VIEWS)/dmp_top_$(corner).lib): $(ECO1_TOP_VIEWS)/dmp_top_%.lib: $(TOP_DIR)/5_final.odb $(ECO1_TOP_VIEWS)/dmp_top.sdc flow/top/views.tcl $(ECO1_PART_VIEWS)/dmp_part_%.lib
	VIEW_MODE=func VIEW_NAME=dmp_top_$* VIEW_CORNER=$* VIEW_LIBS="$(call kit_libs,$*) $(MACRO_LIB) $(ECO1_PART_VIEWS)/dmp_part_$*.lib" \
		VIEW_DB=$(TOP_DIR)/5_final.odb VIEW_SDC=$(ECO1_TOP_VIEWS)/dmp_top.sdc \
		VIEW_SPEF=$(ECO1_TOP_FINAL)/dmp_top.spef VIEW_DIR=$(ECO1_TOP_VIEWS) \
		$(PNR_CMD) flow/top/views.tcl > $(ECO1_TOP_VIEWS)/views_$*.log 2>&1 || (tail -20 $(ECO1_TOP_VIEWS)/views_$*.log; exit 1)

$(foreach corner,$(VIEW_CORNERS),$(ECO1_TOP_VIEWS)/dmp_top_shift_$(corner).lib): $(ECO1_TOP_VIEWS)/dmp_top_shift_%.lib: $(TOP_DIR)/5_final.odb $(ECO1_TOP_VIEWS)/dmp_top.sdc flow/top/views.tcl $(ECO1_PART_VIEWS)/dmp_part_shift_%.lib \
		$(filter $(SHIFT_LIB_DIR)/%,$(call shift_libs,$(call kit_libs,%)))
	VIEW_MODE=shift VIEW_NAME=dmp_top_shift_$* VIEW_CORNER=$* \
		VIEW_LIBS="$(call shift_libs,$(call kit_libs,$*)) $(MACRO_LIB) $(ECO1_PART_VIEWS)/dmp_part_shift_$*.lib" \
		VIEW_DB=$(TOP_DIR)/5_final.odb VIEW_SDC=$(ECO1_TOP_VIEWS)/dmp_top.sdc \
		VIEW_SPEF=$(ECO1_TOP_FINAL)/dmp_top.spef VIEW_DIR=$(ECO1_TOP_VIEWS) \
		$(PNR_CMD) flow/top/views.tcl > $(ECO1_TOP_VIEWS)/views_shift_$*.log 2>&1 || (tail -20 $(ECO1_TOP_VIEWS)/views_shift_$*.log; exit 1)

$(ECO1_TOP_VIEWS)/dmp_top.lef: $(ECO1_TOP_VIEWS)/dmp_top_SS.lib

.PHONY: synth-top-eco1 eco1-top eco1-top-views
synth-top-eco1: $(ECO1_TOP)/synth/dmp_top.v
eco1-top: $(ECO1_TOP)/synth/dmp_top.v $(ECO1_TOP_FINAL)/dmp_top.gds
eco1-top-views: $(ECO1_TOP_VIEWS)/dmp_top.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_TOP_VIEWS)/dmp_top_$(corner).lib $(ECO1_TOP_VIEWS)/dmp_top_shift_$(corner).lib)

# the project's own checks on the ECO levels, each in a folder of its own
ECO1_CHECKS := $(ECO1_DIR)/checks
ECO1_CHANGES := $(ECO1_PART)/reports/eco1_changes.tsv

.PHONY: own-checks-eco1 check-withdrawn-eco1 vt-share-eco1 spares-part-eco1 spares-top-eco1 spares-eco1-selftest \
	clock-part-eco1 clock-top-eco1 flat-timing-eco1 model-check-eco1
own-checks-eco1: check-withdrawn-eco1 vt-share-eco1 spares-part-eco1 spares-top-eco1 clock-part-eco1 clock-top-eco1 \
	flat-timing-eco1 model-check-eco1 handoff-sdc-eco1 cases-eco1 eco1-bench-fails-on-release-1.2 eco1-bench-netlists \
	scan-shift-part-eco1 scan-shift-top-eco1 reset-x-eco1

check-withdrawn-eco1: $(ECO1_PART_FINAL)/dmp_part.odb $(ECO1_TOP)/synth/dmp_top.v
	$(PYTHON) scripts/check_withdrawn.py $$(find $(ECO1_PART) $(ECO1_TOP) -name '*.v' | sort)

vt-share-eco1: $(ECO1_PART_FINAL)/dmp_part.odb $(ECO1_TOP_FINAL)/dmp_top.def
	$(PYTHON) scripts/vt_share.py $(ECO1_PART_FINAL)/dmp_part.v
	$(PYTHON) scripts/vt_share.py $(ECO1_TOP_FINAL)/dmp_top.v

# the change's spares by its change list, every other spare tied and in place
spares-part-eco1: SPARES_DIR := $(ECO1_CHECKS)/spares
spares-part-eco1: $(ECO1_PART_FINAL)/dmp_part.odb
	$(call spares_check,$(ECO1_PART_FINAL)/dmp_part.def,part,$(SPARES_PART_CHAINS)) --taken $(ECO1_CHANGES)
	$(call spares_fixed,$(SPARES_PART_PLACED),$(ECO1_PART_FINAL)/dmp_part.def)

spares-top-eco1: $(ECO1_TOP_FINAL)/dmp_top.def
	$(MAKE) --no-print-directory spares-top SPARES_TOP_DEF=$(ECO1_TOP_FINAL)/dmp_top.def SPARES_DIR=$(ECO1_CHECKS)/spares

# the ECO layout against a change list that names a spare it did not take
spares-eco1-selftest: $(ECO1_PART_FINAL)/dmp_part.odb
	@mkdir -p $(ECO1_CHECKS)/spares_selftest
	sed 's/\bspare_ring_0_inv\b/spare_ring_0_buf/' $(ECO1_CHANGES) > $(ECO1_CHECKS)/spares_selftest/changes.tsv
	! cmp -s $(ECO1_CHANGES) $(ECO1_CHECKS)/spares_selftest/changes.tsv
	scripts/expect_fail.sh "taken spare spare_ring_0_buf pin A is still on tie net" \
		$(call spares_check,$(ECO1_PART_FINAL)/dmp_part.def,part,$(SPARES_PART_CHAINS)) --taken $(ECO1_CHECKS)/spares_selftest/changes.tsv

clock-part-eco1: CLOCK_DIR := $(ECO1_CHECKS)/clock
clock-part-eco1: $(ECO1_PART_FINAL)/dmp_part.odb
	$(call clock_run,part,$(ECO1_PART_FINAL)/dmp_part.def,$(ECO1_PART_FINAL)/dmp_part.spef,constraints/dmp_part.sdc,$(MACRO_LEF),$(SLOW_LIBS),$(FAST_LIBS),$(CLOCK_PART_TARGETS))

clock-top-eco1: CLOCK_DIR := $(ECO1_CHECKS)/clock
clock-top-eco1: $(ECO1_TOP_FINAL)/dmp_top.def $(ECO1_PART_VIEWS)/dmp_part_SS.lib $(ECO1_PART_VIEWS)/dmp_part_FF.lib
	$(call clock_run,top,$(ECO1_TOP_FINAL)/dmp_top.def,$(ECO1_TOP_FINAL)/dmp_top.spef,constraints/dmp_top.sdc,$(ECO1_PART_VIEWS)/dmp_part.lef,$(call kit_libs,SS) $(ECO1_PART_VIEWS)/dmp_part_SS.lib,$(call kit_libs,FF) $(ECO1_PART_VIEWS)/dmp_part_FF.lib,$(CLOCK_TOP_TARGETS))

# flat timing of the top with the ECO partition's netlist and parasitics
flat-timing-eco1: $(ECO1_PART_FINAL)/dmp_part.odb $(ECO1_TOP_FINAL)/dmp_top.def
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO1_CHECKS)/flat \
		FLAT_TOP_NETLIST=$(ECO1_TOP_FINAL)/dmp_top.v FLAT_TOP_SPEF=$(ECO1_TOP_FINAL)/dmp_top.spef \
		FLAT_PART_NETLIST=$(ECO1_PART_FINAL)/dmp_part.v FLAT_PART_SPEF=$(ECO1_PART_FINAL)/dmp_part.spef

# the ECO partition's models against its layout, and the block's models with
# the ECO partition inside against the block's timing
model-check-eco1: eco1-part-views eco1-top-views
	$(MAKE) --no-print-directory model-check MODEL_DIR=$(ECO1_DIR)/models \
		MODEL_PART_VIEWS=$(ECO1_PART_VIEWS) MODEL_TOP_VIEWS=$(ECO1_TOP_VIEWS) \
		MODEL_PART_DB=$(ECO1_PART_FINAL)/dmp_part.odb MODEL_PART_SPEF=$(ECO1_PART_FINAL)/dmp_part.spef \
		MODEL_TOP_SPEF=$(ECO1_TOP_FINAL)/dmp_top.spef

# the start of the top's frozen check
$(ECO1_TOP)/start/dmp_top.odb: $(TOP_DIR)/final/dmp_top.gds flow/eco1/start_db.tcl
	@mkdir -p $(@D)
	START_PART_LEF=$(PART_VIEWS)/dmp_part.lef START_DEF=$(TOP_DIR)/final/dmp_top.def START_DB=$@ \
		openroad -no_splash -exit flow/eco1/start_db.tcl > $(ECO1_TOP)/logs/start_db.log 2>&1 || (tail -20 $(ECO1_TOP)/logs/start_db.log; exit 1)

# sign-off of both ECO levels, the partition first, whose run the top's
# levels check reads
.PHONY: signoff-eco1 signoff-part-eco1 signoff-top-eco1
signoff-eco1: signoff-part-eco1 signoff-top-eco1

signoff-part-eco1: kit $(ECO1_SRC)/applied $(ECO1_PART_SYNTH)/dmp_part.v eco1-part-final eco1-part-views
	signoff run signoff/dmp_part_eco1.toml -j $(THREADS)

signoff-top-eco1: kit eco1-top $(ECO1_TOP)/start/dmp_top.odb signoff-part-eco1
	signoff run signoff/dmp_top_eco1.toml -j $(THREADS)

# the hand-off constraints written from the ECO levels equal release 1.2's,
# which the hand-off carries and its read-back checks
ECO1_HANDOFF_SDC := $(ECO1_DIR)/handoff_sdc

$(ECO1_HANDOFF_SDC)/dmp_part_%.sdc: $(ECO1_PART_FINAL)/dmp_part.odb $(PART_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_DESIGN=dmp_part HANDOFF_MODE=$* HANDOFF_DB=$< HANDOFF_SPEF=$(ECO1_PART_FINAL)/dmp_part.spef \
		HANDOFF_CONSTRAINTS=$(PART_SDC) HANDOFF_OUT=$@ $(call handoff_corner_libs,) \
		$(PNR_CMD) flow/handoff_sdc.tcl > $(@D)/dmp_part_$*.log 2>&1 || (tail -20 $(@D)/dmp_part_$*.log; exit 1)

$(ECO1_HANDOFF_SDC)/dmp_top_%.sdc: $(TOP_DIR)/5_final.odb $(TOP_SDC) flow/handoff_sdc.tcl \
		$(ECO1_PART_VIEWS)/dmp_part_SS.lib $(ECO1_PART_VIEWS)/dmp_part_TT.lib $(ECO1_PART_VIEWS)/dmp_part_FF.lib
	@mkdir -p $(@D)
	HANDOFF_DESIGN=dmp_top HANDOFF_MODE=$* HANDOFF_DB=$< HANDOFF_SPEF=$(ECO1_TOP_FINAL)/dmp_top.spef \
		HANDOFF_CONSTRAINTS=$(TOP_SDC) HANDOFF_OUT=$@ $(call handoff_corner_libs,$(ECO1_PART_VIEWS)/dmp_part_CORNER.lib) \
		$(PNR_CMD) flow/handoff_sdc.tcl > $(@D)/dmp_top_$*.log 2>&1 || (tail -20 $(@D)/dmp_top_$*.log; exit 1)

.PHONY: handoff-sdc-eco1
handoff-sdc-eco1: $(foreach level,dmp_part dmp_top,$(foreach mode,func shift,$(ECO1_HANDOFF_SDC)/$(level)_$(mode).sdc $(BUILD)/handoff/$(level)/$(level)_$(mode).sdc))
	@status=0; for level in dmp_part dmp_top; do for mode in func shift; do \
		if cmp -s $(ECO1_HANDOFF_SDC)/$${level}_$$mode.sdc $(HANDOFF)/$$level/$${level}_$$mode.sdc; then \
			echo "handoff-sdc-eco1: $${level}_$$mode.sdc of the ECO level equals release 1.2's"; \
		else diff $(ECO1_HANDOFF_SDC)/$${level}_$$mode.sdc $(HANDOFF)/$$level/$${level}_$$mode.sdc | head -10; \
			echo "handoff-sdc-eco1: FAIL $${level}_$$mode.sdc differs"; status=1; fi; \
	done; done; exit $$status

# the ECO levels' sources and benches in CI, on the patched copy
.PHONY: signoff-function-part-eco1 signoff-function-top-eco1
signoff-function-part-eco1 signoff-function-top-eco1: signoff-function-%-eco1: $(ECO1_SRC)/applied
	signoff run signoff/dmp_$*_eco1.toml --only lock,design,bench -j $(THREADS) --out $(INFRA)/ci/signoff/dmp_$*_eco1

# correlation of the layout's timing with sign-off's on the ECO layouts,
# against the ECO levels' whole sign-off runs
.PHONY: correlate-eco1
correlate-eco1:
	$(MAKE) --no-print-directory correlate-part correlate-top CORR_DIR=$(ECO1_DIR)/correlate \
		CORR_PART_DB=$(ECO1_PART_FINAL)/dmp_part.odb CORR_PART_SPEF=$(ECO1_PART_FINAL)/dmp_part.spef \
		CORR_TOP_SPEF=$(ECO1_TOP_FINAL)/dmp_top.spef \
		CORR_PART_TIMING=$(BUILD)/signoff/dmp_part_eco1/timing CORR_TOP_TIMING=$(BUILD)/signoff/dmp_top_eco1/timing \
		TOP_PART_LEF=$(ECO1_PART_VIEWS)/dmp_part.lef TOP_PART_SLOW_LIB=$(ECO1_PART_VIEWS)/dmp_part_SS.lib \
		TOP_PART_FAST_LIB=$(ECO1_PART_VIEWS)/dmp_part_FF.lib

# release 1.2 against release 1.3 by level, mode and corner, from the whole
# sign-off runs of the base and ECO levels and each layout's hold cells
.PHONY: eco1-compare
eco1-compare:
	$(MAKE) --no-print-directory hold-cells-part
	$(MAKE) --no-print-directory hold-cells-top
	$(MAKE) --no-print-directory hold-cells-part HOLD_PART_LAYOUT=$(ECO1_PART_FINAL)/dmp_part.odb HOLD_PART_DIR=$(ECO1_CHECKS)/hold_cells_part
	$(PYTHON) scripts/release_compare.py --names "release 1.2" "release 1.3" --signoff $(BUILD)/signoff $(BUILD)/signoff \
		--suffixes "" _eco1 --hold-part $(BUILD)/paths/hold_cells_part/hold_cells.log $(ECO1_CHECKS)/hold_cells_part/hold_cells.log \
		--hold-top $(BUILD)/paths/hold_cells/hold_cells.log $(BUILD)/paths/hold_cells/hold_cells.log --out $(ECO1_DIR)/compare.rst
