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
RESET_CDC_TESTS := power_up core_alone ring_alone both ring_transfer core_transfer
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
