# the block's own abstract and timing views for the chip, each corner in a
# session of its own, with the partitions by their views of that corner
TOP_VIEWS := $(BUILD)/top/views

# the views' constraints leave out the driving cells, which would be counted
# into every arc, and the resets' release bound, which ignores clock latency
# and so fits no Liberty check: the models carry no check at the resets, and
# the hand-off constraints keep the bound
VIEW_RESET_PORTS := rst_n ring_rst_n
define top_view_sdc
	grep -v '^set_driving_cell' constraints/dmp_top.sdc > $(1)
	printf 'set_false_path -from [get_ports {%s}]\n' '$(VIEW_RESET_PORTS)' >> $(1)
endef

$(TOP_VIEWS)/dmp_top.sdc: constraints/dmp_top.sdc flow/handoff.mk
	@mkdir -p $(TOP_VIEWS)
	$(call top_view_sdc,$@)

$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/dmp_top_$(corner).lib): $(TOP_VIEWS)/dmp_top_%.lib: $(BUILD)/top/5_final.odb $(TOP_VIEWS)/dmp_top.sdc flow/top/views.tcl $(PART_VIEWS)/dmp_part_%.lib
	VIEW_MODE=func VIEW_NAME=dmp_top_$* VIEW_CORNER=$* VIEW_LIBS="$(call kit_libs,$*) $(MACRO_LIB) $(PART_VIEWS)/dmp_part_$*.lib" \
		VIEW_DB=$(BUILD)/top/5_final.odb VIEW_SDC=$(TOP_VIEWS)/dmp_top.sdc \
		VIEW_SPEF=$(BUILD)/top/final/dmp_top.spef VIEW_DIR=$(TOP_VIEWS) \
		$(PNR_CMD) flow/top/views.tcl > $(TOP_VIEWS)/views_$*.log 2>&1 || (tail -20 $(TOP_VIEWS)/views_$*.log; exit 1)

# shift-mode models with the ungated sequential libraries and the
# partition's shift-mode model of the same corner
$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/dmp_top_shift_$(corner).lib): $(TOP_VIEWS)/dmp_top_shift_%.lib: $(BUILD)/top/5_final.odb $(TOP_VIEWS)/dmp_top.sdc flow/top/views.tcl $(PART_VIEWS)/dmp_part_shift_%.lib \
		$(filter $(SHIFT_LIB_DIR)/%,$(call shift_libs,$(call kit_libs,%)))
	VIEW_MODE=shift VIEW_NAME=dmp_top_shift_$* VIEW_CORNER=$* \
		VIEW_LIBS="$(call shift_libs,$(call kit_libs,$*)) $(MACRO_LIB) $(PART_VIEWS)/dmp_part_shift_$*.lib" \
		VIEW_DB=$(BUILD)/top/5_final.odb VIEW_SDC=$(TOP_VIEWS)/dmp_top.sdc \
		VIEW_SPEF=$(BUILD)/top/final/dmp_top.spef VIEW_DIR=$(TOP_VIEWS) \
		$(PNR_CMD) flow/top/views.tcl > $(TOP_VIEWS)/views_shift_$*.log 2>&1 || (tail -20 $(TOP_VIEWS)/views_shift_$*.log; exit 1)

$(TOP_VIEWS)/dmp_top.lef: $(TOP_VIEWS)/dmp_top_SS.lib

.PHONY: top-views handoff
top-views: $(TOP_VIEWS)/dmp_top.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/dmp_top_$(corner).lib $(TOP_VIEWS)/dmp_top_shift_$(corner).lib)

handoff: top-gds top-views part-final part-views

# hand-off constraints: one file a level, mode and grade, written by the
# timer from the final database after the clock tree, with the grade's core
# period; the 1.03125 GHz files keep the names that the chip already reads,
# and the 1.2 GHz ones end in _1200
HANDOFF       := $(BUILD)/handoff
HANDOFF_LOGS  := $(BUILD)/handoff_check/logs
HANDOFF_MODES := func shift
handoff_corner_libs = $(foreach corner,SS TT FF,HANDOFF_$(corner)_LIBS="$(call kit_libs,$(corner)) $(MACRO_LIB) $(subst CORNER,$(corner),$(1))")

handoff_db_dmp_part          := $(PART_FINAL)/dmp_part.odb
handoff_db_dmp_top           := $(TOP_DIR)/5_final.odb
handoff_spef_dmp_part        := $(PART_FINAL)/dmp_part.spef
handoff_spef_dmp_top         := $(TOP_DIR)/final/dmp_top.spef
handoff_constraints_dmp_part := $(PART_SDC)
handoff_constraints_dmp_top  := $(TOP_SDC)
handoff_part_libs_dmp_part   :=
handoff_part_libs_dmp_top    := $(PART_VIEWS)/dmp_part_CORNER.lib
handoff_name                  = $(1)_$(2)$(GRADE_SUFFIX_$(3))

# level, mode, grade
define handoff_sdc
$(HANDOFF)/$(1)/$(call handoff_name,$(1),$(2),$(3)).sdc: $(handoff_db_$(1)) $(handoff_constraints_$(1)) flow/handoff_sdc.tcl \
		$(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(handoff_part_libs_$(1))))
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	DMP_CORE_PERIOD=$(GRADE_PERIOD_$(3)) HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_DB=$(handoff_db_$(1)) \
		HANDOFF_SPEF=$(handoff_spef_$(1)) HANDOFF_CONSTRAINTS=$(handoff_constraints_$(1)) HANDOFF_OUT=$$@ \
		$(call handoff_corner_libs,$(handoff_part_libs_$(1))) $(PNR_CMD) flow/handoff_sdc.tcl \
		> $(HANDOFF_LOGS)/$(call handoff_name,$(1),$(2),$(3)).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(call handoff_name,$(1),$(2),$(3)).log; exit 1)
	@tail -1 $(HANDOFF_LOGS)/$(call handoff_name,$(1),$(2),$(3)).log
endef

HANDOFF_SDC :=
$(foreach level,dmp_part dmp_top,$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),\
	$(eval HANDOFF_SDC += $(HANDOFF)/$(level)/$(call handoff_name,$(level),$(mode),$(grade)).sdc)\
	$(eval $(call handoff_sdc,$(level),$(mode),$(grade))))))

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDC)

# read-back of the hand-off constraints in a session of their own: the
# level's final netlist, one corner's libraries, and either the level's own
# parasitics or those that sign-off extracted, against sign-off's worst
# setup and hold of the same level, mode and corner in the sign-off run of
# the constraints' grade (dmp_part or dmp_part_1200, for instance)
HANDOFF_CHECK        ?= $(BUILD)/handoff_check
HANDOFF_CHECK_LEVELS ?= dmp_part dmp_top
HANDOFF_CHECK_SDC    ?= $(HANDOFF)
HANDOFF_SIGNOFF      ?= $(BUILD)/signoff

# the open timer that sign-off itself runs: the router's own takes a port
# delay's reference pin at its early arrival for setup at an output, where
# sign-off takes the late one, and read 36 ps apart at the top's fast corner
HANDOFF_STA_CMD = openroad -threads $(THREADS) -no_splash -exit

# shift mode holds scan_en high, and the timer then disables the kit's clock
# gates from clock to gated clock through the condition on that arc, so
# every gated register loses its clock; the read-back takes the copies of
# the sequential libraries without that condition (flow/part.mk), as sign-off
# times with such copies too
HANDOFF_LIBERTY ?= ungated
readback_kit_libs = $(if $(filter ungated,$(HANDOFF_LIBERTY)),$(call shift_libs,$(call kit_libs,$(2))),$(call kit_libs,$(2)))

readback_netlist_dmp_part := $(PART_FINAL)/dmp_part.v
readback_netlist_dmp_top  := $(TOP_DIR)/final/dmp_top.v
readback_lefs_dmp_part    := $(CELL_LEFS) $(MACRO_LEF)
readback_lefs_dmp_top     := $(CELL_LEFS) $(PART_VIEWS)/dmp_part.lef
readback_libs_dmp_part     = $(call readback_kit_libs,dmp_part,$(1)) $(MACRO_LIB)
readback_libs_dmp_top      = $(call readback_kit_libs,dmp_top,$(1)) $(MACRO_LIB) $(PART_VIEWS)/dmp_part_$(1).lib
readback_run               = $(1)$(GRADE_SUFFIX_$(2))
readback_spef_flow         = $(if $(filter dmp_top,$(1)),$(TOP_DIR)/final/dmp_top.spef,$(PART_FINAL)/dmp_part.spef)
readback_spef_signoff      = $(HANDOFF_SIGNOFF)/$(call readback_run,$(1),$(2))/parasitics/$(3).spef

# level, mode, grade, corner, parasitics
define handoff_readback
$(HANDOFF_CHECK)/$(call readback_run,$(1),$(3)).$(2).$(4).$(5).tsv: $(HANDOFF_CHECK_SDC)/$(1)/$(call handoff_name,$(1),$(2),$(3)).sdc \
		$(readback_netlist_$(1)) $(call readback_spef_$(5),$(1),$(3),$(4)) flow/handoff_readback.tcl \
		$(filter $(SHIFT_LIB_DIR)/%,$(call readback_libs_$(1),$(4)))
	@mkdir -p $$(@D)
	CHECK_DESIGN=$(1) CHECK_RUN=$(call readback_run,$(1),$(3)) CHECK_MODE=$(2) CHECK_CORNER=$(4) CHECK_PARASITICS=$(5) \
		CHECK_LIBS="$(call readback_libs_$(1),$(4))" CHECK_LEFS="$(readback_lefs_$(1))" CHECK_NETLIST=$(readback_netlist_$(1)) CHECK_SDC=$$< \
		CHECK_SPEF=$(call readback_spef_$(5),$(1),$(3),$(4)) CHECK_OUT=$$(basename $$@) \
		$$(HANDOFF_STA_CMD) flow/handoff_readback.tcl > $$(basename $$@).log 2>&1 || (tail -20 $$(basename $$@).log; exit 1)
endef

HANDOFF_READBACKS :=
$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),$(foreach corner,SS TT FF,\
	$(foreach parasitics,flow signoff,\
		$(eval HANDOFF_READBACKS += $(HANDOFF_CHECK)/$(call readback_run,$(level),$(grade)).$(mode).$(corner).$(parasitics).tsv)\
		$(eval $(call handoff_readback,$(level),$(mode),$(grade),$(corner),$(parasitics))))))))

.PHONY: handoff-sdc-check handoff-sdc-check-selftest
# tolerances: the port delays count from one reference pin for every
# corner, which sign-off's own latencies put up to 4.5 ps from the pin that
# it picks at each corner; the flow's parasitics come from the same
# extractor and settings as sign-off's, so both get the same tolerance
HANDOFF_TOLERANCE := signoff=5 flow=5

handoff-sdc-check: $(HANDOFF_READBACKS)
	$(PYTHON) scripts/handoff_compare.py --signoff $(HANDOFF_SIGNOFF) --build $(BUILD) --table $(HANDOFF_CHECK)/readback.rst \
		$(foreach item,$(HANDOFF_TOLERANCE),--tolerance $(item)) $(HANDOFF_READBACKS)

# the check fails on the partition's functional constraints of each grade
# with the core clock cut by 100 ps, on the constraints and on the figures;
# the second run reuses the first run's read-backs
HANDOFF_BAD := $(HANDOFF_CHECK)/selftest

handoff-sdc-check-selftest: $(filter $(foreach level,$(HANDOFF_CHECK_LEVELS),$(HANDOFF)/$(level)/%),$(HANDOFF_SDC))
	$(foreach level,$(HANDOFF_CHECK_LEVELS),mkdir -p $(HANDOFF_BAD)/sdc/$(level) && cp $(HANDOFF)/$(level)/*.sdc $(HANDOFF_BAD)/sdc/$(level)/;)
	sed 's/^create_clock -name clk -period 969.697000 /create_clock -name clk -period 869.697000 /' \
		$(HANDOFF)/dmp_part/dmp_part_func.sdc > $(HANDOFF_BAD)/sdc/dmp_part/dmp_part_func.sdc
	! cmp -s $(HANDOFF)/dmp_part/dmp_part_func.sdc $(HANDOFF_BAD)/sdc/dmp_part/dmp_part_func.sdc
	sed 's/^create_clock -name clk -period 833.333000 /create_clock -name clk -period 733.333000 /' \
		$(HANDOFF)/dmp_part/dmp_part_func_1200.sdc > $(HANDOFF_BAD)/sdc/dmp_part/dmp_part_func_1200.sdc
	! cmp -s $(HANDOFF)/dmp_part/dmp_part_func_1200.sdc $(HANDOFF_BAD)/sdc/dmp_part/dmp_part_func_1200.sdc
	scripts/expect_fail.sh "handoff-sdc: FAIL dmp_part func SS flow:" $(MAKE) --no-print-directory handoff-sdc-check \
		HANDOFF_CHECK=$(HANDOFF_BAD)/check HANDOFF_CHECK_SDC=$(HANDOFF_BAD)/sdc
	scripts/expect_fail.sh "handoff-sdc: FAIL dmp_part_1200 func SS flow:" $(MAKE) --no-print-directory handoff-sdc-check \
		HANDOFF_CHECK=$(HANDOFF_BAD)/check HANDOFF_CHECK_SDC=$(HANDOFF_BAD)/sdc

# the hand-off folder: every view of the block and of its partition, the
# pin order and the kit set-up script, and a manifest that make writes.
# Both levels' parasitics are extracted with the kit's one RC set
# (rcx_patterns.rules, model 0), which sign-off also takes for every corner.
HANDOFF_ROWS :=

# path in the hand-off, source, level, view, corner or mode
define handoff_view
HANDOFF_ROWS += $(1)|$(3)|$(4)|$(5)
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_view,dmp_top/dmp_top.gds,$(TOP_DIR)/final/dmp_top.gds,dmp_top,layout,-))
$(eval $(call handoff_view,dmp_top/dmp_top.lef,$(TOP_VIEWS)/dmp_top.lef,dmp_top,abstract,-))
$(eval $(call handoff_view,dmp_top/dmp_top.v,$(TOP_DIR)/final/dmp_top.v,dmp_top,netlist,-))
$(eval $(call handoff_view,dmp_top/dmp_top_nominal.spef,$(TOP_DIR)/final/dmp_top.spef,dmp_top,parasitics,nominal))
$(eval $(call handoff_view,dmp_part/dmp_part.gds,$(PART_FINAL)/dmp_part.gds,dmp_part,layout,-))
$(eval $(call handoff_view,dmp_part/dmp_part.lef,$(PART_VIEWS)/dmp_part.lef,dmp_part,abstract,-))
$(eval $(call handoff_view,dmp_part/dmp_part.v,$(PART_FINAL)/dmp_part.v,dmp_part,netlist,-))
$(eval $(call handoff_view,dmp_part/dmp_part_nominal.spef,$(PART_FINAL)/dmp_part.spef,dmp_part,parasitics,nominal))
# one set of timing views serves both grades: written at 969.697 and at
# 833.333 ps they differ only in the minimum period of clk, by less than
# 0.001 ps
$(foreach corner,SS TT FF,\
	$(eval $(call handoff_view,dmp_top/dmp_top_$(corner).lib,$(TOP_VIEWS)/dmp_top_$(corner).lib,dmp_top,timing,$(corner)))\
	$(eval $(call handoff_view,dmp_part/dmp_part_$(corner).lib,$(PART_VIEWS)/dmp_part_$(corner).lib,dmp_part,timing,$(corner))))
$(foreach corner,SS TT FF,\
	$(eval $(call handoff_view,dmp_top/dmp_top_shift_$(corner).lib,$(TOP_VIEWS)/dmp_top_shift_$(corner).lib,dmp_top,timing,shift_$(corner)))\
	$(eval $(call handoff_view,dmp_part/dmp_part_shift_$(corner).lib,$(PART_VIEWS)/dmp_part_shift_$(corner).lib,dmp_part,timing,shift_$(corner))))
$(eval $(call handoff_view,common/dmp_top.pins,views/dmp_top.pins,dmp_top,pins,-))
$(eval $(call handoff_view,common/dmp_part.pins,views/dmp_part.pins,dmp_part,pins,-))
$(eval $(call handoff_view,common/kit_setup.sh,scripts/kit_setup.sh,common,setup,-))
$(foreach level,dmp_top dmp_part,$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),\
	$(eval HANDOFF_ROWS += $(level)/$(call handoff_name,$(level),$(mode),$(grade)).sdc|$(level)|constraints|$(mode)$(GRADE_SUFFIX_$(grade))))))

# spare lists (instance, cell, place, region), written only when the spare
# check of the level passes
$(HANDOFF)/dmp_part/dmp_part_spares.tsv: $(PART_FINAL)/dmp_part.odb scripts/spares.py
	$(MAKE) --no-print-directory spare-list-part
$(HANDOFF)/dmp_top/dmp_top_spares.tsv: $(TOP_DIR)/5_final.odb $(TOP_DIR)/final/dmp_top.gds scripts/spares.py
	$(MAKE) --no-print-directory spare-list-top
HANDOFF_ROWS += dmp_top/dmp_top_spares.tsv|dmp_top|spares|- dmp_part/dmp_part_spares.tsv|dmp_part|spares|-

# one row a file; the commit is that of the tree that wrote the manifest
HANDOFF_PATHS = $(foreach row,$(HANDOFF_ROWS),$(HANDOFF)/$(firstword $(subst |, ,$(row))))

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_PATHS) FORCE
	@commit=$$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo -dirty); \
	{ printf 'path\tlevel\tview\tcorner_or_mode\tsize\tsha256\tcommit\n'; \
	$(foreach row,$(HANDOFF_ROWS),\
		file='$(word 1,$(subst |, ,$(row)))'; \
		printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$$file" '$(word 2,$(subst |, ,$(row)))' '$(word 3,$(subst |, ,$(row)))' \
			'$(lastword $(subst |, ,$(row)))' $$(stat -c %s $(HANDOFF)/$$file) $$(sha256sum < $(HANDOFF)/$$file | cut -c1-64) "$$commit";) \
	} > $@.new
	@mv $@.new $@
	@echo "handoff: $$(($$(wc -l < $@) - 1)) files in $(HANDOFF), commit $$(cut -f7 $@ | tail -1)"

handoff: $(HANDOFF)/MANIFEST.tsv
