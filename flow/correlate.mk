# correlation of the layout's timing with sign-off's on the same final
# database: every end's slack at SS setup and FF hold in both sign-off modes,
# by path class (scripts/correlate.py)
CORR_DIR      ?= $(BUILD)/correlate
CORR_SIGNOFF  ?= $(BUILD)/signoff
CORR_PART_DB  ?= $(BUILD)/part/final/dmp_part.odb
CORR_TOP_DB   ?= $(BUILD)/top/5_final.odb
# flow: the level's final parasitics as the flow extracts them (the open
# extractor); extract: the router's own extraction of the database, as
# release 1.0 timed; signoff: sign-off's parasitics, which isolates the
# timer from the extraction; or a SPEF file
CORR_SPEF     ?= flow
CORR_THREADS  ?= 4
CORR_PART_SPEF ?= $(BUILD)/part/final/dmp_part.spef
CORR_TOP_SPEF  ?= $(BUILD)/top/final/dmp_top.spef

corr_libs_func  = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)"
corr_libs_shift = SLOW_LIBS="$(call shift_libs,$(SLOW_LIBS))" FAST_LIBS="$(call shift_libs,$(FAST_LIBS))"
corr_spef = $(if $(filter signoff,$(CORR_SPEF)),$(CORR_SIGNOFF)/dmp_$(1)/parasitics/SS.spef,$(if $(filter flow,$(CORR_SPEF)),$(CORR_$(shell echo $(1) | tr a-z A-Z)_SPEF),$(CORR_SPEF)))

# corr_run: level, mode
define corr_run
	@mkdir -p $(CORR_DIR)/$(1)/$(2)
	@test -s $(CORR_$(shell echo $(1) | tr a-z A-Z)_DB) || { echo "correlate: FAIL no layout $(CORR_$(shell echo $(1) | tr a-z A-Z)_DB)"; exit 1; }
	$(corr_libs_$(2)) CORR_LEVEL=$(1) CORR_MODE=$(2) CORR_DB=$(CORR_$(shell echo $(1) | tr a-z A-Z)_DB) \
		CORR_SPEF=$(call corr_spef,$(1)) CORR_OUT=$(CORR_DIR)/$(1)/$(2) \
		$(subst -threads $(THREADS),-threads $(CORR_THREADS),$(PNR_CMD)) flow/correlate.tcl \
		> $(CORR_DIR)/$(1)/$(2)/correlate.log 2>&1 || { tail -20 $(CORR_DIR)/$(1)/$(2)/correlate.log; exit 1; }
	@grep -q "^correlate: done" $(CORR_DIR)/$(1)/$(2)/correlate.log || { echo "correlate: FAIL $(1) $(2) did not finish"; exit 1; }
endef

.PHONY: correlate-part correlate-top correlate-runs-part correlate-runs-top
correlate-runs-part: $(filter $(SHIFT_LIB_DIR)/%,$(call shift_libs,$(SLOW_LIBS) $(FAST_LIBS)))
	$(call corr_run,part,func)
	$(call corr_run,part,shift)
correlate-runs-top: $(filter $(SHIFT_LIB_DIR)/%,$(call shift_libs,$(SLOW_LIBS) $(FAST_LIBS)))
	$(call corr_run,top,func)
	$(call corr_run,top,shift)

# sign-off's timing folder of each level: that of a whole run at the
# layout's grade, whose period the layout's own timing takes
CORR_PART_TIMING ?= $(CORR_SIGNOFF)/dmp_part_1200/timing
CORR_TOP_TIMING  ?= $(CORR_SIGNOFF)/dmp_top_1200/timing

correlate-part correlate-top: correlate-%: correlate-runs-%
	$(PYTHON) scripts/correlate.py --level $* --flow $(CORR_DIR)/$* --signoff $(CORR_$(shell echo $* | tr a-z A-Z)_TIMING) \
		--out $(CORR_DIR)/$*/correlation.rst --tsv $(CORR_DIR)/$*/correlation.tsv

# the comparison fails on a missing sign-off folder and on an unparsed line
.PHONY: correlate-selftest
correlate-selftest:
	scripts/expect_fail.sh "No such file" $(PYTHON) scripts/correlate.py --level part --modes func \
		--flow $(CORR_DIR)/selftest/missing --signoff $(CORR_DIR)/selftest/missing --out $(CORR_DIR)/selftest.rst
	scripts/expect_fail.sh "unparsed slack line" $(PYTHON) scripts/correlate.py --level part --modes func \
		--flow tests/cases/checks/correlate_bad/flow --signoff tests/cases/checks/correlate_bad/signoff --out $(CORR_DIR)/selftest.rst

CI_SELFTESTS += correlate-selftest
