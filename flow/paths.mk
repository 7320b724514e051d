PATHS_DIR := $(BUILD)/paths

# hold cells of the top's final layout, each by the port class of its path
HOLD_LAYOUT ?= $(BUILD)/top/5_final.odb
HOLD_DIR    ?= $(PATHS_DIR)/hold_cells

HOLD_PART_LAYOUT ?= $(BUILD)/part/final/dmp_part.odb
HOLD_PART_DIR    ?= $(PATHS_DIR)/hold_cells_part

.PHONY: hold-cells-top hold-cells-part hold-cells-selftest
hold-cells-top:
	@mkdir -p $(HOLD_DIR)
	@HOLD_LAYOUT=$(HOLD_LAYOUT) HOLD_OUT=$(HOLD_DIR)/hold_cells.tsv HOLD_LEFS="$(TOP_PART_LEF)" \
		$(PNR_CMD) scripts/hold_cells.tcl > $(HOLD_DIR)/hold_cells.log 2>&1; \
	status=$$?; \
	grep '^hold cells\|^  ' $(HOLD_DIR)/hold_cells.log || tail -20 $(HOLD_DIR)/hold_cells.log; \
	exit $$status

# the same count on the partition, whose blocks are its register files
hold-cells-part:
	@mkdir -p $(HOLD_PART_DIR)
	@HOLD_LAYOUT=$(HOLD_PART_LAYOUT) HOLD_OUT=$(HOLD_PART_DIR)/hold_cells.tsv HOLD_LEFS="$(MACRO_LEF)" \
		$(PNR_CMD) scripts/hold_cells.tcl > $(HOLD_PART_DIR)/hold_cells.log 2>&1; \
	status=$$?; \
	grep '^hold cells\|^  ' $(HOLD_PART_DIR)/hold_cells.log || tail -20 $(HOLD_PART_DIR)/hold_cells.log; \
	exit $$status

# a missing layout, and a small placed design without a hold cell
hold-cells-selftest:
	scripts/expect_fail.sh "FAIL no layout" $(MAKE) --no-print-directory hold-cells-top \
		HOLD_DIR=$(PATHS_DIR)/hold_selftest HOLD_LAYOUT=$(PATHS_DIR)/hold_selftest/missing.odb
	scripts/expect_fail.sh "FAIL no cell named hold" $(MAKE) --no-print-directory hold-cells-top \
		HOLD_DIR=$(PATHS_DIR)/hold_selftest HOLD_LAYOUT=tests/cases/checks/no_hold_cells.def

# the layout's own timer on the same paths, in the mode that layout times
HOLD_SPEF ?= $(BUILD)/top/final/dmp_top.spef

.PHONY: hold-flow-view
hold-flow-view:
	@mkdir -p $(HOLD_DIR)
	@test -s $(HOLD_LAYOUT) -a -s $(HOLD_SPEF) || { echo "hold-flow-view: no layout $(HOLD_LAYOUT) or parasitics $(HOLD_SPEF)"; exit 1; }
	STAGE_IN=$(HOLD_LAYOUT) HOLD_SPEF=$(HOLD_SPEF) $(PNR_CMD) scripts/hold_flow_view.tcl > $(HOLD_DIR)/flow_view.log 2>&1 \
		|| (tail -20 $(HOLD_DIR)/flow_view.log; exit 1)
	@grep -q "^flow view: worst" $(HOLD_DIR)/flow_view.log || { echo "hold-flow-view: no result in $(HOLD_DIR)/flow_view.log"; exit 1; }
	@grep -A12 "^flow view" $(HOLD_DIR)/flow_view.log | grep -v "^ *$$"

# worst paths of both levels from the sign-off's own timer scripts, rerun
# on copies that report more paths, each split into clock, cell and wire time
PATHS_SIGNOFF ?= $(BUILD)/signoff

.PHONY: worst-paths worst-paths-selftest hold-budget-top
worst-paths:
	@mkdir -p $(PATHS_DIR)/sta
	$(PYTHON) scripts/worst_paths.py --signoff $(PATHS_SIGNOFF) --out $(PATHS_DIR)/sta --jobs $(THREADS)

worst-paths-selftest:
	scripts/expect_fail.sh "no timer script" $(PYTHON) scripts/worst_paths.py \
		--signoff $(PATHS_DIR)/selftest/missing --out $(PATHS_DIR)/selftest --parse-only

# hold slack of the top's hold-cell ends with and without their cells, and
# what a larger minimum delay at the ports would let go
hold-budget-top:
	@mkdir -p $(PATHS_DIR)/hold_budget
	$(PYTHON) scripts/hold_budget.py --signoff $(PATHS_SIGNOFF)/dmp_top --cells $(HOLD_DIR)/hold_cells.tsv \
		--out $(PATHS_DIR)/hold_budget

# the hold-cell self-test reads the partition's abstract, which CI does not build
CI_SELFTESTS += worst-paths-selftest

# the partition port budgets as the flat layout uses them (specification,
# Partition port budgets): for every port class of each partition, the
# worst delay outside the partition from that partition's mean register
# clock, at the layout's grade
PORT_PATHS_OUT ?= $(PATHS_DIR)/port_paths.tsv

.PHONY: port-paths
port-paths: $(TOP_DIR)/5_final.odb
	@mkdir -p $(dir $(PORT_PATHS_OUT))
	DMP_CORE_PERIOD=833.333 FLAT_LIBS="$(SLOW_LIBS)" PORT_PATHS_OUT=$(PORT_PATHS_OUT) \
		$(PNR_CMD) flow/top/port_paths.tcl > $(PORT_PATHS_OUT).log 2>&1 || (tail -20 $(PORT_PATHS_OUT).log; exit 1)
	@grep -q "^port paths: " $(PORT_PATHS_OUT).log || { echo "port-paths: FAIL no result in $(PORT_PATHS_OUT).log"; exit 1; }
	@awk -F'\t' 'NR > 1 && $$5 > 0 { missing = 1; print "port-paths: FAIL " $$1 " " $$2 ", " $$5 " ports without a reported path" } \
		END { exit missing }' $(PORT_PATHS_OUT)
	@sort -t'	' -k2,2 -k7,7gr $(PORT_PATHS_OUT) | awk -F'\t' '$$1 != "partition" && !seen[$$2]++ { \
		printf "%-12s %-4s worst outside %6.1f ps at %s\n", $$2, $$3, $$7, $$1 }'

# worst setup slack by path class at SS in each sign-off run, both grades,
# for the spare plan (specification, Spare cells)
SLACK_CLASS_RUNS ?= dmp_part dmp_part_1200 dmp_top dmp_top_1200

.PHONY: slack-classes
slack-classes:
	@for run in $(SLACK_CLASS_RUNS); do \
	    level=$$(echo $$run | sed 's/^dmp_//; s/_1200$$//'); \
	    echo "== $$run"; \
	    $(PYTHON) scripts/slack_classes.py --timing $(PATHS_SIGNOFF)/$$run/timing --level $$level || exit 1; \
	done

# every clock sink of a final layout at the slow corner: arrival, the gate
# and leaf buffer that drive it, depth and distance to its gate
TREE_DIR ?= $(PATHS_DIR)/clock_tree
TREE_PART_LAYOUT ?= $(BUILD)/part/final/dmp_part.def
TREE_PART_SPEF   ?= $(BUILD)/part/final/dmp_part.spef
TREE_TOP_LAYOUT  ?= $(BUILD)/top/final/dmp_top.def
TREE_TOP_SPEF    ?= $(BUILD)/top/final/dmp_top.spef

.PHONY: clock-tree-part clock-tree-top
clock-tree-part:
	@mkdir -p $(TREE_DIR)
	@TREE_OUT=$(TREE_DIR)/part_sinks.tsv TREE_LAYOUT=$(TREE_PART_LAYOUT) TREE_SPEF=$(TREE_PART_SPEF) \
		TREE_SDC=constraints/dmp_part.sdc TREE_MACRO_LEFS="$(MACRO_LEF)" TREE_LIBS="$(SLOW_LIBS)" \
		timeout 1200 $(PNR_CMD) scripts/clock_tree.tcl > $(TREE_DIR)/part.log 2>&1; \
	status=$$?; grep '^clock tree' $(TREE_DIR)/part.log || tail -20 $(TREE_DIR)/part.log; exit $$status

clock-tree-top:
	@mkdir -p $(TREE_DIR)
	@TREE_OUT=$(TREE_DIR)/top_sinks.tsv TREE_LAYOUT=$(TREE_TOP_LAYOUT) TREE_SPEF=$(TREE_TOP_SPEF) \
		TREE_SDC=constraints/dmp_top.sdc TREE_MACRO_LEFS="$(TOP_PART_LEF)" \
		TREE_LIBS="$(call kit_libs,SS) $(BUILD)/part/views/dmp_part_SS.lib" \
		timeout 1200 $(PNR_CMD) scripts/clock_tree.tcl > $(TREE_DIR)/top.log 2>&1; \
	status=$$?; grep '^clock tree' $(TREE_DIR)/top.log || tail -20 $(TREE_DIR)/top.log; exit $$status

# the record's tables of both trees and of the hold cells by clock relation
.PHONY: clock-tree-record clock-tree-record-selftest
CI_SELFTESTS += clock-tree-record-selftest
clock-tree-record: clock-tree-part clock-tree-top hold-cells-part hold-cells-top
	$(PYTHON) scripts/clock_tree_record.py $(TREE_DIR)/part_sinks.tsv --hold $(HOLD_PART_DIR)/hold_cells.tsv \
		--level partition > $(TREE_DIR)/record_part.txt
	$(PYTHON) scripts/clock_tree_record.py $(TREE_DIR)/top_sinks.tsv --hold $(HOLD_DIR)/hold_cells.tsv \
		--level top > $(TREE_DIR)/record_top.txt
	@cat $(TREE_DIR)/record_part.txt $(TREE_DIR)/record_top.txt

# a sink list without arrivals
clock-tree-record-selftest:
	scripts/expect_fail.sh "lacks the columns" $(PYTHON) scripts/clock_tree_record.py \
		tests/cases/checks/clock_sinks_no_arrival.tsv --level partition
