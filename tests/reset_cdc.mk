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
