# partition testbench and the generated cases. The testbench takes its case
# folder from +cases (default tests/cases/), so both grades run one copy

BENCH_PART    := $(BUILD)/bench_part
PART_TB       := tb/dmp_part_tb.sv
PART_TB_TOP   := dmp_part_tb
PART_PERIOD   ?= 0.969697
PART_SIM_SEED ?= 1
PART_RUNS     := workload short_blocks long_missing config gain_labels core_reset ring_reset \
                 ring_regs reset_lengths cdc_resets scale_reset power_up
# power_up starts from random register contents
PART_RUN_ARGS_power_up := +verilator+rand+reset+2 +verilator+seed+7
# the 1.2 GHz runs take the case set of their grade
PART_1200_PERIOD := 0.833333
PART_1200_CASES  := tests/cases/grade_1200/
PART_BENCH_RTL ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
PART_MACRO_MODEL := sim/fakeregfile_64x64.v
CASES_GEN     := model/gen_cases.py

# the kit has no model of the LVT clock gate; the RVT one has the same function
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PART_ICG_MODEL := $(BENCH_PART)/icg_lvt.v

$(PART_ICG_MODEL): $(KIT_SEQ_MODEL)
	@mkdir -p $(@D)
	{ awk '/^primitive altos_latch /{found=1} found{print} found && /^endprimitive/{exit}' $<; \
	  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $<; } | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > $@
	@grep -q ICGx1_ASAP7_75t_L $@

$(BENCH_PART)/files.f: $(PART_BENCH_RTL) $(PART_MACRO_MODEL) $(PART_ICG_MODEL) $(PART_TB)
	@mkdir -p $(@D)
	printf '%s\n' $(PART_BENCH_RTL) $(PART_MACRO_MODEL) $(PART_ICG_MODEL) $(PART_TB) > $@

$(BENCH_PART)/obj/V$(PART_TB_TOP): $(BENCH_PART)/files.f
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module $(PART_TB_TOP) \
	  -Mdir $(BENCH_PART)/obj -f $(BENCH_PART)/files.f > $(BENCH_PART)/build.log 2>&1 || \
	  (tail -30 $(BENCH_PART)/build.log; exit 1)

# every run must end with BENCH PASS; a crash or time-out fails the target
.PHONY: bench-part bench-part-verilator bench-part-sim cases
bench-part: bench-part-verilator bench-part-sim

# part_runs: binary, period, extra plusargs, log name prefix
define part_runs
	@status=0; for run in $(PART_RUNS); do \
	  log=$(BENCH_PART)/$(4)$$run.log; \
	  case $$run in power_up) extra="$(PART_RUN_ARGS_power_up)";; *) extra="";; esac; \
	  timeout 120 $(1) +test=$$run +period_ns=$(2) $(3) $$extra > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
	  then echo "pass $(4)$$run"; else echo "FAIL $(4)$$run"; grep -m 5 'BENCH FAIL\|Error' $$log; status=1; fi; \
	  grep '^FIGURE' $$log || true; \
	done; exit $$status
endef

bench-part-verilator: $(BENCH_PART)/obj/V$(PART_TB_TOP)
	$(call part_runs,$<,$(PART_PERIOD),,)

# every run at the 1.2 GHz grade's period on its own case set
.PHONY: bench-part-1200
bench-part-1200: $(BENCH_PART)/obj/V$(PART_TB_TOP)
	$(call part_runs,$<,$(PART_1200_PERIOD),+cases=$(PART_1200_CASES),grade_1200.)

bench-part-sim: $(BENCH_PART)/files.f
	timeout 600 $(SIM_PART_CMD) $(PART_TB_TOP) -f $(BENCH_PART)/files.f --seed $(PART_SIM_SEED) \
	  +test=short_blocks +period_ns=$(PART_PERIOD) > $(BENCH_PART)/sim_short_blocks.log 2>&1; \
	  status=$$?; tail -3 $(BENCH_PART)/sim_short_blocks.log; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(BENCH_PART)/sim_short_blocks.log && \
	  ! grep -q 'BENCH FAIL' $(BENCH_PART)/sim_short_blocks.log

# the committed cases of both grades must be exactly what the generator writes
cases:
	@rm -rf $(BENCH_PART)/cases && mkdir -p $(BENCH_PART)/cases
	python3 $(CASES_GEN) $(BENCH_PART)/cases
	@status=0; for file in $(BENCH_PART)/cases/*.* $(BENCH_PART)/cases/grade_1200/*; do \
	  committed=tests/cases/$${file#$(BENCH_PART)/cases/}; \
	  cmp -s $$file $$committed || { echo "differs: $$committed"; status=1; }; \
	done; \
	for file in tests/cases/grade_1200/*; do \
	  test -e $(BENCH_PART)/cases/$${file#tests/cases/} || { echo "not written by the generator: $$file"; status=1; }; \
	done; exit $$status
