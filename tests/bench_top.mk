BENCH_TOP_DIR    := $(BUILD)/bench_top
BENCH_TOP_RTL    ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
BENCH_TOP_ICG    := $(BENCH_TOP_DIR)/icg_model.v
BENCH_TOP_MODELS := sim/fakeregfile_64x64.v $(BENCH_TOP_ICG)
BENCH_TOP_CASES  := $(wildcard tests/cases/top_*.hex)
BENCH_TOP_BIN    := $(BENCH_TOP_DIR)/obj/Vdmp_top_tb
BENCH_TOP_PERIOD ?= 0.969697
BENCH_TOP_SEED   ?= 1
BENCH_TOP_RUNS   := workload align_skew0 align_skew7 align_skew_over align_mismatch \
                    align_missing reset_in_window core_reset ring_reset reset_min \
                    ring_registers gains
BENCH_TOP_KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the kit has no model of the L-threshold clock gate; the RVT one has the same function
$(BENCH_TOP_ICG): $(BENCH_TOP_KIT_SEQ)
	@mkdir -p $(@D)
	sed 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/' $< > $@

$(BENCH_TOP_DIR)/files.f: $(BENCH_TOP_RTL) $(BENCH_TOP_MODELS) tb/dmp_top_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(BENCH_TOP_BIN): $(BENCH_TOP_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique \
	    --top-module dmp_top_tb -Mdir $(BENCH_TOP_DIR)/obj -o Vdmp_top_tb -f $< \
	    > $(BENCH_TOP_DIR)/build.log 2>&1 || (tail -30 $(BENCH_TOP_DIR)/build.log; exit 1)

# every run starts from a random state of the flip-flops and memories; a run
# passes when its last line of its own is BENCH PASS (lines from the
# simulator's own $finish report start with "- ")
.PHONY: bench-top bench-top-sim
bench-top: $(BENCH_TOP_BIN) $(BENCH_TOP_CASES)
	@status=0; \
	for run in $(BENCH_TOP_RUNS); do \
	    log=$(BENCH_TOP_DIR)/$$run.log; \
	    start=$$(date +%s.%N); \
	    timeout 120 $(BENCH_TOP_BIN) +verilator+rand+reset+2 +verilator+seed+$(BENCH_TOP_SEED) +test=$$run +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        printf '%-16s pass  %5.1f s\n' $$run $$seconds; \
	    else \
	        printf '%-16s FAIL  %5.1f s  (%s)\n' $$run $$seconds $$log; grep 'BENCH FAIL\|%Error' $$log | head -5; status=1; \
	    fi; \
	    grep '^FIGURE' $$log | grep -v 'FIGURE cycles' || true; \
	done; \
	exit $$status

bench-top-sim: $(BENCH_TOP_DIR)/files.f $(BENCH_TOP_CASES)
	@status=0; \
	for run in $(BENCH_TOP_RUNS); do \
	    log=$(BENCH_TOP_DIR)/$$run.sim.log; \
	    timeout 600 $(SIM_CMD) -f $(BENCH_TOP_DIR)/files.f --top dmp_top_tb --seed $(BENCH_TOP_SEED) \
	        +test=$$run +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$$run pass"; \
	    else echo "$$run FAIL ($$log)"; grep 'BENCH FAIL' $$log | head -5; status=1; fi; \
	done; \
	exit $$status

# four-state reset check: from X, after both resets, no control output of the
# top or of a partition is unknown
RESET_X_TB := tb/reset_x_tb.sv

$(BENCH_TOP_DIR)/reset_x_top.f: $(BENCH_TOP_RTL) $(BENCH_TOP_MODELS) $(RESET_X_TB)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(BENCH_TOP_DIR)/reset_x_part.f: $(BENCH_TOP_RTL) $(BENCH_TOP_MODELS) tb/reset_x_part_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(BENCH_TOP_DIR)/reset_x_bad.f: tests/cases/reset_x_bad/dmp_part.v tb/reset_x_part_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

# power-up runs of the block, each ring_clk phase:edge:delay:inputs. rst_n
# rises the delay in ns after the given ring_clk edge after ring_rst_n falls,
# so the 0.05 ns runs have that edge just before the release and the 9.95 ns
# runs the next edge just after it. Active inputs hold every lane valid with
# a block start in every cycle
RESET_X_TOP_RUNS ?= 7.70:3:0.05:idle 7.70:3:0.05:active 7.70:3:9.95:active \
                    7.95:3:0.05:active 7.95:3:9.95:active 8.20:3:0.05:active \
                    8.20:3:9.95:active 8.45:3:0.05:active 8.45:3:9.95:active

# reset_x_top_runs: simulator command, file list, log folder, name
define reset_x_top_runs
	@status=0; \
	for run in $(RESET_X_TOP_RUNS); do \
	    set -- $$(echo $$run | tr : ' '); \
	    plusargs="+ring_phase_ns=$$1 +release_edge=$$2 +release_ns=$$3"; \
	    [ $$4 = active ] && plusargs="$$plusargs +cr_active"; \
	    log=$(3)/reset_x_top.$$run.log; \
	    if timeout 300 $(1) -f $(2) --top reset_x_tb $$plusargs > $$log 2>&1 \
	        && grep -q '^RESET-X PASS' $$log && ! grep -q 'RESET-X FAIL' $$log; then \
	        echo "$(4) top $$run pass"; \
	    else \
	        echo "$(4) top $$run FAIL ($$log)"; grep 'RESET-X FAIL' $$log | head -5; status=1; \
	    fi; \
	done; \
	exit $$status
endef

.PHONY: reset-x reset-x-top reset-x-part reset-x-selftest
reset-x: reset-x-top reset-x-part

reset-x-top: $(BENCH_TOP_DIR)/reset_x_top.f
	@test -n "$(SIM_X_CMD)" || (echo "reset-x: SIM_X_CMD is not set"; exit 1)
	$(call reset_x_top_runs,$(SIM_X_CMD) --seed 1,$(BENCH_TOP_DIR)/reset_x_top.f,$(BENCH_TOP_DIR),reset-x)

reset-x-part: $(BENCH_TOP_DIR)/reset_x_part.f
	@test -n "$(SIM_X_CMD)" || (echo "reset-x: SIM_X_CMD is not set"; exit 1)
	@log=$(BENCH_TOP_DIR)/reset_x_part.log; \
	if timeout 300 $(SIM_X_CMD) -f $(BENCH_TOP_DIR)/reset_x_part.f --top reset_x_part_tb --seed 1 > $$log 2>&1 \
	    && grep -q '^RESET-X PASS' $$log && ! grep -q 'RESET-X FAIL' $$log; then \
	    echo "reset-x part pass"; \
	else \
	    echo "reset-x part FAIL ($$log)"; grep 'RESET-X FAIL' $$log | head -5; exit 1; \
	fi

# the check must fail on a partition whose dec_valid is never reset
reset-x-selftest: $(BENCH_TOP_DIR)/reset_x_bad.f
	@test -n "$(SIM_X_CMD)" || (echo "reset-x-selftest: SIM_X_CMD is not set"; exit 1)
	@log=$(BENCH_TOP_DIR)/reset_x_bad.log; \
	if timeout 300 $(SIM_X_CMD) -f $(BENCH_TOP_DIR)/reset_x_bad.f --top reset_x_part_tb --seed 1 > $$log 2>&1; then \
	    echo "reset-x-selftest FAIL: the check passed a partition with an unreset dec_valid ($$log)"; exit 1; \
	fi; \
	if grep -q 'RESET-X FAIL dmp_part dec_valid x' $$log; then \
	    echo "reset-x-selftest pass: the check fails on the unreset dec_valid"; \
	else \
	    echo "reset-x-selftest FAIL: the check failed for another reason ($$log)"; tail -5 $$log; exit 1; \
	fi

# the committed top cases must be what the generator writes now
.PHONY: cases-top
cases-top:
	@mkdir -p $(BENCH_TOP_DIR)/cases
	python3 model/gen_top_cases.py $(BENCH_TOP_DIR)/cases
	@for file in top_symbols.hex top_expected.hex top_expected_alt.hex top_alt_config.hex top_expected_scale.hex top_scale_config.hex; do \
	    cmp -s $(BENCH_TOP_DIR)/cases/$$file tests/cases/$$file || { echo "cases-top: tests/cases/$$file differs from a fresh run"; exit 1; }; \
	done
