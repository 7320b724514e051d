# ECO 1 only, kept as it stood at tests/eco1_bench.mk at commit 5bf1d21;
# outside the build and CI
# ECO 1 testbenches on the patched copy of the sources and on netlists.
# The cases hunks of eco/eco1.patch are written by scripts/eco1_patch.sh
# (make eco1-patch) from an edited copy, after the copy's generators have
# rewritten its cases, so the patch holds exactly what they give.

ECO1_BENCH       := $(BUILD)/eco1/bench
ECO1_SCALE_TESTS := scale_reset_read scale_reset_block scale_reset_traffic scale_reset_first

# the patched testbenches read their cases from build/eco1/src, since
# sign-off runs them from the project root
ECO1_CASE_FOLDER := build/eco1/src/tests/cases

# runs of a design description, "+test=a +then=b" written as test=a,then=b,
# and each scale test alone
eco1_runs = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(entry.lstrip("+").replace(" +", ",") for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1)) \
	$(addprefix test=,$(ECO1_SCALE_TESTS))
ECO1_PART_RUNS := $(call eco1_runs,designs/dmp_part_eco1.json)
ECO1_TOP_RUNS  := $(call eco1_runs,designs/dmp_top_eco1.json)

# patch
ECO1_PATCH_TREE ?= $(ECO1_SRC)

.PHONY: eco1-patch
eco1-patch:
	scripts/eco1_patch.sh $(ECO1_PATCH_TREE) $(ECO1_DIR)/patch $(ECO1_PATCH)

# cases
ECO1_CASES ?= $(ECO1_SRC)/tests/cases

.PHONY: cases-eco1 cases-eco1-selftest
cases-eco1: $(ECO1_SRC)/applied
	@rm -rf $(ECO1_BENCH)/cases && mkdir -p $(ECO1_BENCH)/cases
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py $(ECO1_BENCH)/cases > /dev/null
	$(PYTHON) $(ECO1_SRC)/model/gen_top_cases.py $(ECO1_BENCH)/cases > /dev/null
	@status=0; count=0; \
	for file in $(ECO1_BENCH)/cases/*; do \
	    count=$$((count + 1)); \
	    cmp -s $$file $(ECO1_CASES)/$$(basename $$file) || { echo "cases-eco1: $(ECO1_CASES)/$$(basename $$file) differs"; status=1; }; \
	done; \
	for file in $(ECO1_CASES)/*.stim $(ECO1_CASES)/*.exp $(ECO1_CASES)/*.cfg $(ECO1_CASES)/*.skew $(ECO1_CASES)/*.hex; do \
	    test -e $(ECO1_BENCH)/cases/$$(basename $$file) || { echo "cases-eco1: $$file is not written by the generators"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "cases-eco1: pass, $$count files as the patched generators write them"; \
	exit $$status

cases-eco1-selftest: $(ECO1_SRC)/applied
	rm -rf $(ECO1_BENCH)/cases_bad && cp -r $(ECO1_CASES) $(ECO1_BENCH)/cases_bad
	sed -i '2s/^\(.\)/f/' $(ECO1_BENCH)/cases_bad/one_block.exp
	scripts/expect_fail.sh "one_block.exp differs" $(MAKE) --no-print-directory cases-eco1 ECO1_CASES=$(ECO1_BENCH)/cases_bad

# testbenches on the patched RTL
ECO1_BENCH_RTL := $(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.v rtl/*.sv)))
ECO1_MACRO_MODEL := $(ECO1_SRC)/sim/fakeregfile_64x64.v

$(ECO1_BENCH)/part/files.f: $(ECO1_SRC)/applied $(PART_ICG_MODEL)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO1_BENCH_RTL) $(ECO1_MACRO_MODEL) $(PART_ICG_MODEL) $(ECO1_SRC)/tb/dmp_part_tb.sv > $@

$(ECO1_BENCH)/part/obj/Vdmp_part_tb: $(ECO1_BENCH)/part/files.f
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module dmp_part_tb \
	  -Mdir $(ECO1_BENCH)/part/obj -f $< > $(ECO1_BENCH)/part/build.log 2>&1 || \
	  (tail -30 $(ECO1_BENCH)/part/build.log; exit 1)

$(ECO1_BENCH)/top/files.f: $(ECO1_SRC)/applied $(BENCH_TOP_ICG)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO1_BENCH_RTL) $(ECO1_MACRO_MODEL) $(BENCH_TOP_ICG) $(ECO1_SRC)/tb/dmp_top_tb.sv > $@

$(ECO1_BENCH)/top/obj/Vdmp_top_tb: $(ECO1_BENCH)/top/files.f
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique \
	    --top-module dmp_top_tb -Mdir $(ECO1_BENCH)/top/obj -o Vdmp_top_tb -f $< \
	    > $(ECO1_BENCH)/top/build.log 2>&1 || (tail -30 $(ECO1_BENCH)/top/build.log; exit 1)

# eco1_rtl_runs: binary, log folder, runs, plusargs before the run's own; a
# run passes when its last line of its own is BENCH PASS
define eco1_rtl_runs
	@test "$(ECO1_SRC)" = build/eco1/src || { echo "eco1 bench: the testbenches read $(ECO1_CASE_FOLDER), not $(ECO1_SRC)"; exit 1; }
	@status=0; \
	for run in $(3); do \
	    log=$(2)/$$run.log; \
	    start=$$(date +%s.%N); \
	    timeout 120 $(1) $(4) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=0.969697 > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        printf '%-40s pass  %5.1f s\n' $$run $$seconds; \
	    else \
	        printf '%-40s FAIL  %5.1f s  (%s)\n' $$run $$seconds $$log; grep 'BENCH FAIL\|%Error' $$log | head -5; status=1; \
	    fi; \
	done; \
	exit $$status
endef

.PHONY: bench-part-eco1 bench-top-eco1 bench-eco1
bench-part-eco1: $(ECO1_BENCH)/part/obj/Vdmp_part_tb
	$(call eco1_rtl_runs,$<,$(ECO1_BENCH)/part,$(ECO1_PART_RUNS),)

bench-top-eco1: $(ECO1_BENCH)/top/obj/Vdmp_top_tb
	$(call eco1_rtl_runs,$<,$(ECO1_BENCH)/top,$(ECO1_TOP_RUNS),+verilator+rand+reset+2 +verilator+seed+1)

bench-eco1: bench-part-eco1 bench-top-eco1

# testbenches on netlists, with the kit's cell models of the scan-shift check
ECO1_NETLIST_SEED    ?= 1
ECO1_NETLIST_TIMEOUT ?= 900

# eco1_netlist_runs: log folder, testbench top, netlists, runs. Each run is
# printed as pass, fail (the testbench ended with BENCH FAIL) or broken (a
# crash, a time-out, the watchdog, or no verdict), and the runs that end as
# fail are listed in FOLDER/failed.
define eco1_netlist_runs
	@test "$(ECO1_SRC)" = build/eco1/src || { echo "eco1 bench: the testbenches read $(ECO1_CASE_FOLDER), not $(ECO1_SRC)"; exit 1; }
	@for file in $(3); do test -s $$file || { echo "eco1 bench: netlist $$file is missing"; exit 1; }; done
	@rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(SCAN_CELLS) $(ECO1_MACRO_MODEL) $(3) $(ECO1_SRC)/tb/$(2).sv > $(1)/files.f
	@: > $(1)/failed; : > $(1)/broken; \
	for run in $(4); do \
	    log=$(1)/$$run.log; \
	    start=$$(date +%s.%N); \
	    timeout $(ECO1_NETLIST_TIMEOUT) $(call bench_netlist,$(2),$(1)/files.f,$(ECO1_NETLIST_SEED)) \
	        $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=0.969697 > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | grep -v '^ERROR: .* failed$$' | grep -v '^ *Time: ' | tail -1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        verdict=pass; \
	    elif [ $$code -ne 124 ] && [ $$code -lt 128 ] && ! grep -q 'BENCH FAIL.*watchdog' $$log && \
	        echo "$$last" | grep -Eq '^BENCH FAIL .*([0-9]+ errors in test |: [0-9]+ errors$$|stopped after [0-9]+ errors$$)'; then \
	        verdict=fail; echo $$run >> $(1)/failed; \
	    else \
	        verdict=broken; echo $$run >> $(1)/broken; \
	    fi; \
	    printf '%-40s %-6s %6.1f s  exit %s\n' $$run $$verdict $$seconds $$code; \
	    [ $$verdict = pass ] || grep 'BENCH FAIL' $$log | head -3; \
	done
endef

# release 1.2's final netlists: every scale test must fail there
ECO1_RELEASE_PART ?= $(BUILD)/part/final/dmp_part.v
ECO1_RELEASE_TOP  ?= $(BUILD)/top/final/dmp_top.v
ECO1_RELEASE_DIR  ?= $(ECO1_BENCH)/release

# the ECO netlists; the top keeps release 1.2's netlist with the ECO
# partition in all eight places
ECO1_PART_NETLIST ?= $(BUILD)/eco1/part/final/dmp_part.v
ECO1_TOP_NETLIST  ?= $(BUILD)/top/final/dmp_top.v
ECO1_PART_CHAINS  ?= $(BUILD)/part/2_place.chains
ECO1_TOP_CHAINS   ?= $(BUILD)/top/2_place.chains

.PHONY: eco1-bench-fails-on-release-1.2 eco1-bench-netlists
eco1-bench-fails-on-release-1.2: $(SCAN_CELLS) $(ECO1_SRC)/applied
	$(call eco1_netlist_runs,$(ECO1_RELEASE_DIR)_part,dmp_part_tb,$(ECO1_RELEASE_PART),$(ECO1_PART_RUNS))
	$(call eco1_netlist_runs,$(ECO1_RELEASE_DIR)_top,dmp_top_tb,$(ECO1_RELEASE_PART) $(ECO1_RELEASE_TOP),$(ECO1_TOP_RUNS))
	@status=0; \
	for level in part top; do \
	    folder=$(ECO1_RELEASE_DIR)_$$level; \
	    echo "release 1.2 $$level, failing runs: $$(tr '\n' ' ' < $$folder/failed)"; \
	    if [ -s $$folder/broken ]; then echo "release 1.2 $$level, broken runs: $$(tr '\n' ' ' < $$folder/broken)"; status=1; fi; \
	    for test in $(ECO1_SCALE_TESTS); do \
	        grep -qx "test=$$test" $$folder/failed || { echo "eco1-bench-fails-on-release-1.2: FAIL, test=$$test does not fail on release 1.2 at $$level"; status=1; }; \
	    done; \
	done; \
	test $$status -eq 0 && echo "eco1-bench-fails-on-release-1.2: pass, every scale test fails on release 1.2 at both levels"; \
	exit $$status

eco1-bench-netlists: $(SCAN_CELLS) $(ECO1_SRC)/applied
	$(call eco1_netlist_runs,$(ECO1_BENCH)/netlist_part,dmp_part_tb,$(ECO1_PART_NETLIST),$(ECO1_PART_RUNS))
	$(call eco1_netlist_runs,$(ECO1_BENCH)/netlist_top,dmp_top_tb,$(ECO1_PART_NETLIST) $(ECO1_TOP_NETLIST),$(ECO1_TOP_RUNS))
	@status=0; \
	for level in part top; do \
	    folder=$(ECO1_BENCH)/netlist_$$level; \
	    if [ -s $$folder/failed ] || [ -s $$folder/broken ]; then \
	        echo "eco1-bench-netlists: FAIL at $$level: $$(cat $$folder/failed $$folder/broken | tr '\n' ' ')"; status=1; \
	    fi; \
	done; \
	test $$status -eq 0 && echo "eco1-bench-netlists: pass, every run on $(ECO1_PART_NETLIST) and $(ECO1_TOP_NETLIST)"; \
	exit $$status

# the release check must fail when the ECO partition stands in for release
# 1.2's, and when its runs time out
.PHONY: eco1-bench-selftest
eco1-bench-selftest: $(ECO1_PART_SYNTH)/dmp_part.v
	scripts/expect_fail.sh "does not fail on release 1.2" $(MAKE) --no-print-directory eco1-bench-fails-on-release-1.2 \
		ECO1_RELEASE_PART=$(ECO1_PART_SYNTH)/dmp_part.v ECO1_RELEASE_DIR=$(ECO1_BENCH)/selftest_eco
	scripts/expect_fail.sh "broken runs" $(MAKE) --no-print-directory eco1-bench-fails-on-release-1.2 \
		ECO1_NETLIST_TIMEOUT=0.2 ECO1_RELEASE_DIR=$(ECO1_BENCH)/selftest_timeout

# own checks on the ECO netlists
.PHONY: scan-shift-part-eco1 scan-shift-top-eco1 reset-x-eco1
scan-shift-part-eco1:
	$(MAKE) --no-print-directory scan-shift-part SCAN_PART_DIR=$(CHECKS)/eco1/scan_part \
		SCAN_PART_NETLIST=$(ECO1_PART_NETLIST) SCAN_PART_CHAINS=$(ECO1_PART_CHAINS)

scan-shift-top-eco1:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_DIR=$(CHECKS)/eco1/scan_top \
		SCAN_PART_NETLIST=$(ECO1_PART_NETLIST) SCAN_PART_CHAINS=$(ECO1_PART_CHAINS) \
		SCAN_TOP_NETLIST=$(ECO1_TOP_NETLIST) SCAN_TOP_CHAINS=$(ECO1_TOP_CHAINS)

# the four-state reset check on the ECO netlists: the block (top netlist and
# eight ECO partitions) with its testbench, and the ECO partition alone with
# the resets in the order that a partition needs on its own. The partition
# testbench of the RTL check releases the core reset before the ring reset
# has cleared the ring side's toggles, which the RTL hides (an unknown
# condition counts as false) and a netlist does not; that run is kept as
# reset-x-part-netlist-eco1 and fails on release 1.2's netlist as well.
ECO1_RESET_X := $(CHECKS)/eco1/reset_x

# eco1_reset_x: name, testbench top, files
define eco1_reset_x
	@mkdir -p $(ECO1_RESET_X)
	printf '%s\n' $(3) > $(ECO1_RESET_X)/$(1).f
	@log=$(ECO1_RESET_X)/$(1).log; \
	if timeout 600 $(SIM_X_CMD) -f $(ECO1_RESET_X)/$(1).f --top $(2) --seed 1 > $$log 2>&1 \
	    && grep -q '^RESET-X PASS' $$log && ! grep -q 'RESET-X FAIL' $$log; then \
	    echo "reset-x $(1) pass"; \
	else \
	    echo "reset-x $(1) FAIL ($$log)"; grep 'RESET-X FAIL' $$log | head -5; exit 1; \
	fi
endef

.PHONY: reset-x-eco1 reset-x-part-netlist-eco1 reset-x-order-selftest
reset-x-eco1: $(SCAN_CELLS)
	@for file in $(ECO1_PART_NETLIST) $(ECO1_TOP_NETLIST); do test -s $$file || { echo "reset-x-eco1: netlist $$file is missing"; exit 1; }; done
	$(call eco1_reset_x,block,reset_x_tb,$(SCAN_CELLS) $(ECO1_PART_NETLIST) $(ECO1_TOP_NETLIST) sim/fakeregfile_64x64.v tb/reset_x_tb.sv)
	$(call eco1_reset_x,part_order,reset_x_part_order_tb,$(SCAN_CELLS) $(ECO1_PART_NETLIST) sim/fakeregfile_64x64.v tests/reset_x/reset_x_part_order_tb.sv)

reset-x-part-netlist-eco1: $(SCAN_CELLS)
	$(call eco1_reset_x,part_netlist,reset_x_part_tb,$(SCAN_CELLS) $(ECO1_PART_NETLIST) sim/fakeregfile_64x64.v tb/reset_x_part_tb.sv)

# the ordered partition check must fail on a partition whose dec_valid is
# never reset
reset-x-order-selftest:
	scripts/expect_fail.sh "RESET-X FAIL dmp_part dec_valid x" $(MAKE) --no-print-directory reset-x-eco1-order-bad

.PHONY: reset-x-eco1-order-bad
reset-x-eco1-order-bad:
	$(call eco1_reset_x,part_order_bad,reset_x_part_order_tb,tests/cases/reset_x_bad/dmp_part.v tests/reset_x/reset_x_part_order_tb.sv)
