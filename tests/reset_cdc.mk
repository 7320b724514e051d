# four-state reset check of the partition on a netlist, with the kit's cell
# models and the testbench of the RTL check
RESET_X_PART_NETLIST ?= $(BUILD)/part/final/dmp_part.v
RESET_X_NETLIST_DIR  ?= $(BUILD)/checks/reset_x_part

.PHONY: reset-x-part-netlist
reset-x-part-netlist: $(SCAN_CELLS)
	@test -s $(RESET_X_PART_NETLIST) || { echo "reset-x-part-netlist: no netlist $(RESET_X_PART_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_X_NETLIST_DIR)
	printf '%s\n' $(SCAN_CELLS) sim/fakeregfile_64x64.v $(RESET_X_PART_NETLIST) tb/reset_x_part_tb.sv > $(RESET_X_NETLIST_DIR)/files.f
	@log=$(RESET_X_NETLIST_DIR)/reset_x_part.log; \
	timeout 600 $(call sim_netlist,reset_x_part_tb,$(RESET_X_NETLIST_DIR)/files.f) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^RESET-X PASS' $$log && ! grep -q 'RESET-X FAIL' $$log; then \
	    echo "reset-x-part-netlist pass ($(RESET_X_PART_NETLIST))"; \
	else \
	    echo "reset-x-part-netlist FAIL, exit $$status ($$log)"; grep 'RESET-X FAIL' $$log | head -5; exit 1; \
	fi

# the block's power-up runs on the final netlists of the top and the
# partition, with the kit's cell models
RESET_X_TOP_NETLIST ?= $(BUILD)/top/final/dmp_top.v
RESET_X_TOP_DIR     ?= $(BUILD)/checks/reset_x_top

.PHONY: reset-x-netlist
reset-x-netlist: $(SCAN_CELLS)
	@for file in $(RESET_X_PART_NETLIST) $(RESET_X_TOP_NETLIST); do \
	    test -s $$file || { echo "reset-x-netlist: no netlist $$file"; exit 1; }; \
	done
	@mkdir -p $(RESET_X_TOP_DIR)
	printf '%s\n' $(SCAN_CELLS) sim/fakeregfile_64x64.v $(RESET_X_PART_NETLIST) $(RESET_X_TOP_NETLIST) $(RESET_X_TB) > $(RESET_X_TOP_DIR)/files.f
	$(call reset_x_top_runs,$(SIM_NETLIST),$(RESET_X_TOP_DIR)/files.f,$(RESET_X_TOP_DIR),reset-x-netlist)

# the block run must fail on partitions whose configuration receiver is not
# held through the ring reset, when rst_n rises just after the second
# ring_clk edge. The RTL copy passes in four states, since an unknown take
# never loads cfg_ready there, so the copy is synthesized and run in the
# top's final netlist
RESET_X_HOLD_DIR := $(BUILD)/checks/reset_x_hold
RESET_X_HOLD_RTL := $(filter-out rtl/dmp_core_link.v,$(PART_RTL)) $(RESET_X_HOLD_DIR)/rtl/dmp_core_link.v

.PHONY: reset-x-hold-selftest
reset-x-hold-selftest: $(SCAN_CELLS)
	@mkdir -p $(RESET_X_HOLD_DIR)/rtl
	sed 's/assign config_rst_n = rst_n & ring_rst_sync_n;/assign config_rst_n = rst_n;/' rtl/dmp_core_link.v > $(RESET_X_HOLD_DIR)/rtl/dmp_core_link.v
	! cmp -s rtl/dmp_core_link.v $(RESET_X_HOLD_DIR)/rtl/dmp_core_link.v
	$(MAKE) --no-print-directory BUILD=$(RESET_X_HOLD_DIR) PART_RTL="$(RESET_X_HOLD_RTL)" $(RESET_X_HOLD_DIR)/part/synth/dmp_part.v
	scripts/expect_fail.sh "RESET-X FAIL dmp_top dec_valid" $(MAKE) --no-print-directory reset-x-netlist \
		RESET_X_PART_NETLIST=$(RESET_X_HOLD_DIR)/part/synth/dmp_part.v RESET_X_TOP_DIR=$(RESET_X_HOLD_DIR)/sim \
		RESET_X_TOP_RUNS=7.70:2:0.05:active

# resets at their minimum lengths, alone and together, and in each clk cycle
# of a configuration transfer, each run from a random start of the partition
RESET_CDC_DIR   ?= $(BUILD)/reset_cdc
RESET_CDC_RTL   ?= $(sort $(wildcard rtl/*.v))
RESET_CDC_TESTS := power_up core_alone ring_alone both ring_transfer core_transfer core_status
RESET_CDC_SEEDS ?= 1 2 3 4

$(RESET_CDC_DIR)/files.f: $(RESET_CDC_RTL) sim/fakeregfile_64x64.v $(BENCH_TOP_ICG) tests/reset_x/reset_cdc_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

.PHONY: reset-cdc
reset-cdc: $(RESET_CDC_DIR)/files.f
	@test -n '$(value sim_random)' || { echo "reset-cdc: sim_random is not set"; exit 1; }
	@status=0; \
	for seed in $(RESET_CDC_SEEDS); do \
	    for test in $(RESET_CDC_TESTS); do \
	        log=$(RESET_CDC_DIR)/$$test.$$seed.log; \
	        timeout 600 $(call sim_random,dmp_part,$$seed) -f $< --top reset_cdc_tb +test=$$test > $$log 2>&1; \
	        code=$$?; \
	        if [ $$code -eq 0 ] && grep -q '^RESET-CDC PASS' $$log && ! grep -q 'RESET-CDC FAIL' $$log; then \
	            echo "seed $$seed $$(grep '^RESET-CDC PASS' $$log)"; \
	        else \
	            echo "seed $$seed RESET-CDC FAIL $$test, exit $$code ($$log)"; grep 'RESET-CDC FAIL' $$log | head -3; status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# the top's status crossing under core and ring resets in each clk cycle of
# a status transfer, from random starts of the block
RESET_CDC_TOP_DIR   ?= $(BUILD)/reset_cdc_top
RESET_CDC_TOP_TESTS := core_status ring_status
RESET_CDC_TOP_SEEDS ?= 1 2

$(RESET_CDC_TOP_DIR)/files.f: $(RESET_CDC_RTL) sim/fakeregfile_64x64.v $(BENCH_TOP_ICG) tests/reset_x/reset_cdc_top_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

.PHONY: reset-cdc-top
reset-cdc-top: $(RESET_CDC_TOP_DIR)/files.f
	@test -n '$(value sim_random)' || { echo "reset-cdc-top: sim_random is not set"; exit 1; }
	@status=0; \
	for seed in $(RESET_CDC_TOP_SEEDS); do \
	    for test in $(RESET_CDC_TOP_TESTS); do \
	        log=$(RESET_CDC_TOP_DIR)/$$test.$$seed.log; \
	        timeout 1200 $(call sim_random,dmp_top,$$seed) -f $< --top reset_cdc_top_tb +test=$$test > $$log 2>&1; \
	        code=$$?; \
	        if [ $$code -eq 0 ] && grep -q '^RESET-CDC PASS' $$log && ! grep -q 'RESET-CDC FAIL' $$log; then \
	            echo "seed $$seed $$(grep '^RESET-CDC PASS' $$log)"; \
	        else \
	            echo "seed $$seed RESET-CDC FAIL top $$test, exit $$code ($$log)"; grep 'RESET-CDC FAIL' $$log | head -3; status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# the crossing runs must fail on a sender whose reset acts while its
# request is in flight, as the sender's reset did before the flush input
RESET_CDC_BAD_DIR := $(BUILD)/checks/reset_cdc_bad
RESET_CDC_BAD_RTL := $(filter-out rtl/dmp_toggle_tx.v,$(RESET_CDC_RTL)) $(RESET_CDC_BAD_DIR)/rtl/dmp_toggle_tx.v

.PHONY: reset-cdc-selftest
reset-cdc-selftest:
	@mkdir -p $(RESET_CDC_BAD_DIR)/rtl
	sed 's/^            if (idle) begin$$/            if (1'"'"'b1) begin/' rtl/dmp_toggle_tx.v > $(RESET_CDC_BAD_DIR)/rtl/dmp_toggle_tx.v
	! cmp -s rtl/dmp_toggle_tx.v $(RESET_CDC_BAD_DIR)/rtl/dmp_toggle_tx.v
	scripts/expect_fail.sh "with its request unacknowledged" $(MAKE) --no-print-directory reset-cdc \
		RESET_CDC_RTL="$(RESET_CDC_BAD_RTL)" RESET_CDC_DIR=$(RESET_CDC_BAD_DIR)/part RESET_CDC_TESTS=core_status RESET_CDC_SEEDS=1
	scripts/expect_fail.sh "aligner status held data changed" $(MAKE) --no-print-directory reset-cdc-top \
		RESET_CDC_RTL="$(RESET_CDC_BAD_RTL)" RESET_CDC_TOP_DIR=$(RESET_CDC_BAD_DIR)/top RESET_CDC_TOP_TESTS=core_status RESET_CDC_TOP_SEEDS=1

# power-up runs on the final netlists, each from a random start of every
# register drawn from its own seed: the partition's run on the partition and
# the top's run on the top and its partitions, at both grades. The start
# states that the testbenches print must hold no unknown bit and differ from
# seed to seed. The self-test runs the same with the unknown start of
# sim_netlist, which must fail
POWER_UP_DIR          ?= $(CHECKS)/power_up
POWER_UP_SEEDS        ?= 1 2 3 4
POWER_UP_TOP_TB       ?= tb/proposed/dmp_top_tb.sv
POWER_UP_PART_NETLIST ?= $(BUILD)/part/final/dmp_part.v
POWER_UP_TOP_NETLIST  ?= $(BUILD)/top/final/dmp_top.v
POWER_UP_GRADES       := 0.969697: 0.833333:+cases=tests/cases/grade_1200/

power_up_sim = $(if $(POWER_UP_FIXED_START),$(call sim_netlist,$(1),$(2)),$(call sim_netlist_random,$(1),$(2),$(3)))

# power_up_same: file of start lines; fails on an unknown bit, a missing
# line or two equal lines
define power_up_same
	lines=$$(grep -c . $(1) || true); \
	if [ "$$lines" -ne $(words $(POWER_UP_SEEDS)) ] || grep -qE 'folded [0-9a-f]*[xXzZ]' $(1) || [ -n "$$(cut -d' ' -f2- $(1) | sort | uniq -d)" ]; then \
	    echo "power-up-netlist: FAIL start states unknown, missing or equal ($(1))"; status=1; \
	else \
	    echo "power-up-netlist: $$lines different start states ($(1))"; \
	fi
endef

.PHONY: power-up-netlist power-up-netlist-selftest
power-up-netlist: $(SCAN_CELLS)
	@test -n '$(value sim_netlist_random)' || { echo "power-up-netlist: sim_netlist_random is not set"; exit 1; }
	@for file in $(POWER_UP_PART_NETLIST) $(POWER_UP_TOP_NETLIST) $(POWER_UP_TOP_TB); do \
	    test -s $$file || { echo "power-up-netlist: no file $$file"; exit 1; }; \
	done
	@rm -rf $(POWER_UP_DIR) && mkdir -p $(POWER_UP_DIR)
	printf '%s\n' $(SCAN_CELLS) sim/fakeregfile_64x64.v $(POWER_UP_PART_NETLIST) tb/dmp_part_tb.sv > $(POWER_UP_DIR)/part.f
	printf '%s\n' $(SCAN_CELLS) sim/fakeregfile_64x64.v $(POWER_UP_PART_NETLIST) tests/power_up/part_start_tb.sv > $(POWER_UP_DIR)/start.f
	printf '%s\n' $(SCAN_CELLS) sim/fakeregfile_64x64.v $(POWER_UP_PART_NETLIST) $(POWER_UP_TOP_NETLIST) $(POWER_UP_TOP_TB) > $(POWER_UP_DIR)/top.f
	@status=0; \
	for seed in $(POWER_UP_SEEDS); do \
	    log=$(POWER_UP_DIR)/part_start.$$seed.log; \
	    timeout 300 $(call power_up_sim,part_start_tb,$(POWER_UP_DIR)/start.f,$$seed) > $$log 2>&1; \
	    grep -m1 '^dmp_part start state' $$log | sed "s/^/$$seed /" >> $(POWER_UP_DIR)/part_starts.txt; \
	    for grade in $(POWER_UP_GRADES); do \
	        period=$${grade%%:*}; cases=$${grade#*:}; \
	        for level in part top; do \
	            log=$(POWER_UP_DIR)/$$level.$$period.$$seed.log; \
	            if [ $$level = part ]; then \
	                timeout 600 $(call power_up_sim,dmp_part_tb,$(POWER_UP_DIR)/part.f,$$seed) +test=power_up +period_ns=$$period $$cases > $$log 2>&1; \
	                code=$$?; \
	            else \
	                timeout 600 $(call power_up_sim,dmp_top_tb,$(POWER_UP_DIR)/top.f,$$seed) +test=power_up +period_ns=$$period > $$log 2>&1; \
	                code=$$?; \
	                grep -m1 '^power_up start state' $$log | sed "s/^/$$seed /" >> $(POWER_UP_DIR)/top_starts.$$period.txt; \
	            fi; \
	            last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	            if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	                echo "seed $$seed $$level $$period pass"; \
	            else \
	                echo "seed $$seed $$level $$period FAIL ($$log)"; grep 'BENCH FAIL' $$log | head -3; status=1; \
	            fi; \
	        done; \
	    done; \
	done; \
	touch $(POWER_UP_DIR)/part_starts.txt $(POWER_UP_DIR)/top_starts.0.969697.txt $(POWER_UP_DIR)/top_starts.0.833333.txt; \
	$(call power_up_same,$(POWER_UP_DIR)/part_starts.txt); \
	$(call power_up_same,$(POWER_UP_DIR)/top_starts.0.969697.txt); \
	$(call power_up_same,$(POWER_UP_DIR)/top_starts.0.833333.txt); \
	cat $(POWER_UP_DIR)/part_starts.txt $(POWER_UP_DIR)/top_starts.0.969697.txt; \
	exit $$status

power-up-netlist-selftest:
	scripts/expect_fail.sh "FAIL start states" $(MAKE) --no-print-directory power-up-netlist \
		POWER_UP_FIXED_START=1 POWER_UP_DIR=$(POWER_UP_DIR)_selftest POWER_UP_SEEDS="1 2"
