include flow/kit.mk

# spare cells of each level: coverage by kind, area, tie and scan connections
PYTHON             ?= python3
HANDOFF            ?= $(BUILD)/handoff
SPARES_LIMIT       ?= 20
SPARES_LEFS        ?= $(CELL_LEFS) $(MACRO_LEF)
SPARES_DIR         ?= $(BUILD)/checks/spares
SPARES_PART_DEF    ?= $(BUILD)/part/final/dmp_part.def
SPARES_PART_CHAINS ?= $(BUILD)/part/3_cts.chains
SPARES_TOP_DEF     ?= $(BUILD)/top/final/dmp_top.def
SPARES_TOP_CHAINS  ?= $(BUILD)/top/3_cts.chains
SPARES_PART_LIST   ?= $(HANDOFF)/dmp_part/dmp_part_spares.tsv
SPARES_TOP_LIST    ?= $(HANDOFF)/dmp_top/dmp_top_spares.tsv

# spares_check: DEF, level, chain list; with SPARES_TAKEN, a change's list of
# the spares that it takes; the top holds the partitions as
# blocks of master dmp_part, which has no LEF among the kit's
spares_check = $(PYTHON) scripts/spares.py $(1) --level $(2) --chains $(3) --limit $(SPARES_LIMIT) \
	--lef $(SPARES_LEFS) --blocks dmp_part $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))

# spares_fixed: placed DEF, final DEF, level; every spare keeps its cell,
# place and orientation from placement to the final layout, each level in a
# folder of its own, since both DEFs of a level share their names with the
# other level's
define spares_fixed
	@for file in $(1) $(2); do test -s $$file || { echo "spares: FAIL $$file is missing"; exit 1; }; done
	@mkdir -p $(SPARES_DIR)/$(3)
	awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} inside && $$1 == "-" && $$2 ~ /^spare_/' $(1) | sort > $(SPARES_DIR)/$(3)/$(notdir $(1)).spares
	awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} inside && $$1 == "-" && $$2 ~ /^spare_/' $(2) | sort > $(SPARES_DIR)/$(3)/$(notdir $(2)).spares
	@test -s $(SPARES_DIR)/$(3)/$(notdir $(1)).spares || { echo "spares: FAIL no spare in $(1)"; exit 1; }
	@diff $(SPARES_DIR)/$(3)/$(notdir $(1)).spares $(SPARES_DIR)/$(3)/$(notdir $(2)).spares > $(SPARES_DIR)/$(3)/$(notdir $(2)).moved \
		|| { head -20 $(SPARES_DIR)/$(3)/$(notdir $(2)).moved; echo "spares: FAIL spares of $(1) moved, resized or removed in $(2)"; exit 1; }
	@echo "spares: $$(wc -l < $(SPARES_DIR)/$(3)/$(notdir $(2)).spares) spares of $(notdir $(1)) unchanged in $(notdir $(2))"
endef

SPARES_PART_PLACED ?= $(BUILD)/part/2_place.def
SPARES_TOP_PLACED  ?= $(BUILD)/top/2_place.def

.PHONY: spares-part spares-top spare-list-part spare-list-top spares-selftest ci-spares
spares-part:
	$(call spares_check,$(SPARES_PART_DEF),part,$(SPARES_PART_CHAINS))
	$(call spares_fixed,$(SPARES_PART_PLACED),$(SPARES_PART_DEF),part)

spares-top:
	$(call spares_check,$(SPARES_TOP_DEF),top,$(SPARES_TOP_CHAINS))
	$(call spares_fixed,$(SPARES_TOP_PLACED),$(SPARES_TOP_DEF),top)

# spare_list: DEF, level, chain list, list; written only when the check passes
define spare_list
	@mkdir -p $(dir $(4))
	@rm -f $(4) $(4).tmp
	$(call spares_check,$(1),$(2),$(3)) --list $(4).tmp || { rm -f $(4).tmp; exit 1; }
	mv $(4).tmp $(4)
endef

spare-list-part:
	$(call spare_list,$(SPARES_PART_DEF),part,$(SPARES_PART_CHAINS),$(SPARES_PART_LIST))

spare-list-top:
	$(call spare_list,$(SPARES_TOP_DEF),top,$(SPARES_TOP_CHAINS),$(SPARES_TOP_LIST))

# the partition passes whole, then fails coverage once its most needed group
# (components and connections) is taken out; a flow that stops at placement
# gives SPARES_SELFTEST_DEF=$(BUILD)/part/2_place.def
SPARES_SELFTEST_DEF    ?= $(SPARES_PART_DEF)
SPARES_SELFTEST_CHAINS ?= $(SPARES_PART_CHAINS)
SPARES_SELFTEST_DIR    := $(SPARES_DIR)/selftest

spares-selftest:
	@mkdir -p $(SPARES_SELFTEST_DIR)
	$(call spares_check,$(SPARES_SELFTEST_DEF),part,$(SPARES_SELFTEST_CHAINS)) > $(SPARES_SELFTEST_DIR)/whole.log \
		|| { cat $(SPARES_SELFTEST_DIR)/whole.log; echo "spares-selftest: FAIL $(SPARES_SELFTEST_DEF) must pass whole"; exit 1; }
	@tail -1 $(SPARES_SELFTEST_DIR)/whole.log
	@group=$$(sed -n 's/^spares: most needed group \([^ ]*\) .*/\1/p' $(SPARES_SELFTEST_DIR)/whole.log); \
	test -n "$$group" || { echo "spares-selftest: FAIL no group is the only cover of any cell"; exit 1; }; \
	echo "spares-selftest: taking out $$group"; \
	awk -v group="$$group" ' \
	    FNR == 1 { pass++ } \
	    /^COMPONENTS / { inside = 1 } \
	    /^END COMPONENTS/ { inside = 0 } \
	    pass == 1 { if (inside && $$1 == "-" && index($$2, group "_") == 1) count++; next } \
	    /^COMPONENTS / { print "COMPONENTS", $$2 - count, ";"; next } \
	    inside && $$1 == "-" && index($$2, group "_") == 1 { next } \
	    { gsub(" \\( " group "_[a-z0-9]+ [^ ]+ \\)", ""); print }' \
	    $(SPARES_SELFTEST_DEF) $(SPARES_SELFTEST_DEF) > $(SPARES_SELFTEST_DIR)/without_group.def || exit 1; \
	! grep -Eq "^ *- $${group}_[a-z0-9]+ [A-Za-z]|\( $${group}_" $(SPARES_SELFTEST_DIR)/without_group.def \
		|| { echo "spares-selftest: FAIL $$group is still in the layout"; exit 1; }
	scripts/expect_fail.sh "spares: FAIL coverage:" \
		$(call spares_check,$(SPARES_SELFTEST_DIR)/without_group.def,part,$(SPARES_SELFTEST_CHAINS))

# the flow of CI stops at the partition's placement, whose chains are the
# stitch's, before the clock stage orders them along the tree
ci-spares:
	$(MAKE) --no-print-directory spares-selftest SPARES_SELFTEST_DEF=$(BUILD)/part/2_place.def \
		SPARES_SELFTEST_CHAINS=$(BUILD)/part/2_place.chains
