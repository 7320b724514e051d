PYTHON      ?= python3
INFRA       := $(BUILD)/infra
KIT_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)

PART_PLACED_DEF ?= $(BUILD)/part/2_place.def
TOP_PLACED_DEF  ?= $(BUILD)/top/2_place.def
# the SLVT share of each level's final netlist, clock tree, repairs and hold
# cells included
PART_VT_DESIGN  ?= $(BUILD)/part/final/dmp_part.v
TOP_VT_DESIGN   ?= $(BUILD)/top/final/dmp_top.v

# kit set-up
.PHONY: kit kit-selftest
kit:
	scripts/kit_setup.sh $(KIT_PLATFORM)

kit-selftest:
	scripts/kit_selftest.sh $(KIT_PLATFORM) $(INFRA)/kit

# withdrawn register file in any netlist of either level
.PHONY: check-withdrawn check-withdrawn-selftest
check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py $$(find $(BUILD)/part $(BUILD)/top -name '*.v' 2>/dev/null | sort)

check-withdrawn-selftest:
	scripts/expect_fail.sh "instance u_memory of fakeregfile_128x64" \
		$(PYTHON) scripts/check_withdrawn.py tests/cases/checks/withdrawn_macro.v

# pin order of the block and the partition
.PHONY: pins check-pins check-pins-selftest
pins:
	$(PYTHON) scripts/pin_order.py --top views/dmp_top.pins --part views/dmp_part.pins

check-pins:
	@mkdir -p $(INFRA)/pins
	$(PYTHON) scripts/pin_order.py --top $(INFRA)/pins/dmp_top.pins --part $(INFRA)/pins/dmp_part.pins > /dev/null
	cmp $(INFRA)/pins/dmp_top.pins views/dmp_top.pins
	cmp $(INFRA)/pins/dmp_part.pins views/dmp_part.pins
	$(PYTHON) scripts/pin_order.py --check --top views/dmp_top.pins --part views/dmp_part.pins

check-pins-selftest:
	scripts/expect_fail.sh "closer than 0.048 um" \
		$(PYTHON) scripts/pin_order.py --check --top views/dmp_top.pins --part tests/cases/checks/overlapping.pins

# floorplan and scan targets of the placed levels
.PHONY: check-floorplan-part check-floorplan-top check-floorplan-selftest
check-floorplan-part:
	$(PYTHON) scripts/check_floorplan.py $(PART_PLACED_DEF) flow/part/targets.json

check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py $(TOP_PLACED_DEF) flow/top/targets.json

check-floorplan-selftest:
	scripts/expect_fail.sh "FAIL halo 2 rows" \
		$(PYTHON) scripts/check_floorplan.py tests/cases/checks/bad_floorplan.def flow/part/targets.json

# share of SLVT cells
.PHONY: vt-share-part vt-share-top vt-share-selftest
vt-share-part:
	@test -s $(PART_VT_DESIGN) || { echo "vt_share: FAIL no netlist $(PART_VT_DESIGN)"; exit 1; }
	$(PYTHON) scripts/vt_share.py $(PART_VT_DESIGN)

vt-share-top:
	@test -s $(TOP_VT_DESIGN) || { echo "vt_share: FAIL no netlist $(TOP_VT_DESIGN)"; exit 1; }
	$(PYTHON) scripts/vt_share.py $(TOP_VT_DESIGN)

vt-share-selftest:
	scripts/expect_fail.sh "above 28%" $(PYTHON) scripts/vt_share.py tests/cases/checks/slvt_heavy.v

# sign-off checks of the sources, each level in its own folder; the
# partition at 1.2 GHz runs on its own cases, so it takes coverage and
# mutants too
.PHONY: signoff-function-part signoff-function-top signoff-function-part_1200
signoff-function-part signoff-function-top signoff-function-part_1200: signoff-function-%:
	signoff run signoff/dmp_$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(INFRA)/ci/signoff/dmp_$*

# the top at 1.2 GHz runs the same testbench and cases at its own period;
# coverage and mutants do not depend on the period
.PHONY: signoff-function-top_1200
signoff-function-top_1200:
	signoff run signoff/dmp_top_1200.toml --only lock,design,bench -j $(THREADS) --out $(INFRA)/ci/signoff/dmp_top_1200

# the candidate: this tree with the proposed top testbench and its design
# descriptions in the place of the locked copies (scripts/candidate_tree.sh),
# run from the candidate's own root with each configuration in its own
# folder. Its lock item would fail on the top testbench until the lock takes
# the proposed copy, so only the function items are run, and each run must
# end SIGNOFF PARTIAL with every item passed
CANDIDATE_TREE  := $(INFRA)/ci/candidate/tree
CANDIDATE_OUT   := $(abspath $(INFRA)/ci/candidate/signoff)
CANDIDATE_ITEMS ?= design,bench,coverage,mutants,gatesim
CANDIDATE_CI_TOP_ITEMS      := design,bench,coverage,mutants
CANDIDATE_CI_TOP_1200_ITEMS := design,bench

# candidate_run: configuration, items
define candidate_run
	@mkdir -p $(CANDIDATE_OUT)
	cd $(CANDIDATE_TREE) && signoff run signoff/$(1).toml --only $(2) -j $(THREADS) \
		--out $(CANDIDATE_OUT)/$(1) > $(CANDIDATE_OUT)/$(1).log 2>&1; status=$$?; \
		tail -20 $(CANDIDATE_OUT)/$(1).log; exit $$status
	grep -q '^SIGNOFF PARTIAL' $(CANDIDATE_OUT)/$(1).log
endef

.PHONY: candidate-tree candidate-function candidate-function-top candidate-function-top_1200 candidate-function-ci
candidate-tree:
	scripts/candidate_tree.sh . $(CANDIDATE_TREE)

candidate-function-top candidate-function-top_1200: candidate-function-%: candidate-tree
	$(call candidate_run,dmp_$*,$(CANDIDATE_ITEMS))

candidate-function: candidate-tree
	$(MAKE) --no-print-directory candidate-function-top
	$(MAKE) --no-print-directory candidate-function-top_1200

# in CI, without layouts: the candidate's bench, coverage and mutants at
# 1.03125 GHz and its bench at 1.2 GHz, as for the locked top
candidate-function-ci: candidate-tree
	$(call candidate_run,dmp_top,$(CANDIDATE_CI_TOP_ITEMS))
	$(call candidate_run,dmp_top_1200,$(CANDIDATE_CI_TOP_1200_ITEMS))

# continuous integration; other make includes may add their own self-tests
CI_SELFTESTS += kit-selftest check-withdrawn-selftest check-pins check-pins-selftest \
	check-floorplan-selftest vt-share-selftest

# the withdrawn-macro check runs last, once the netlists of the flow exist
CI_STEPS = kit $(CI_SELFTESTS) cases cases-top reset-x reset-x-selftest reset-cdc reset-cdc-top reset-cdc-selftest signoff-function-part \
	signoff-function-part_1200 signoff-function-top_1200 bench-part-1200 ci-part-place ci-spares ci-equivalence \
	early-part early-top early-part_1200 early-top_1200 check-floorplan-part check-withdrawn

# the top's function items (its mutant runs are the longest step) and the
# candidate's run in a second lane beside the rest, once the kit is set up;
# the threads are shared out between the lanes
CI_BESIDE         ?= signoff-function-top candidate-function-ci
CI_BESIDE_THREADS ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
CI_MAIN_THREADS   ?= $(shell echo $$(( $(THREADS) - ($(THREADS) + 1) / 2 > 0 ? $(THREADS) - ($(THREADS) + 1) / 2 : 1 )))

.PHONY: ci selftest
selftest:
	scripts/ci_steps.sh $(INFRA)/ci/logs $(CI_SELFTESTS)

ci:
	CI_BESIDE="$(CI_BESIDE)" CI_BESIDE_THREADS=$(CI_BESIDE_THREADS) CI_MAIN_THREADS=$(CI_MAIN_THREADS) \
		scripts/ci_steps.sh $(INFRA)/ci/logs $(CI_STEPS)
