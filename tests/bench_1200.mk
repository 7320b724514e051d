# partition testbench at the 1.2 GHz grade

BENCH_1200         := $(BUILD)/bench_1200
BENCH_1200_CASES   := $(BENCH_1200)/cases
BENCH_1200_TB      := $(BENCH_1200)/dmp_part_tb.sv
BENCH_1200_LOCKED  := $(BENCH_1200)/locked
BENCH_1200_PERIOD  := 0.833333
BENCH_1200_RUNS    ?= config gain_labels scale_reset
STRETCHED_CASES    := scripts/stretched_cases.py

# The committed cases space ring events for the 0.969697 ns period, so at
# 0.833333 ns these three runs stop on the testbench's case-timing check.
# They run here on cases generated with longer settle windows, through a
# copy of the testbench that reads those cases.
$(BENCH_1200_CASES)/scale_reset.stim: $(STRETCHED_CASES) $(CASES_GEN) model/dmp_model.py
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 $(STRETCHED_CASES) $(@D)

$(BENCH_1200_TB): $(PART_TB)
	@mkdir -p $(@D)
	sed 's|^\(  localparam string CASE_FOLDER = \)"tests/cases/";$$|\1"$(abspath $(BENCH_1200_CASES))/";|' $< > $@
	@lines=$$(diff $< $@ | grep -c '^[<>]'); hunks=$$(diff $< $@ | grep -c '^[0-9]'); \
	  if [ $$lines -ne 2 ] || [ $$hunks -ne 1 ] || ! diff $< $@ | grep -q '^> .*CASE_FOLDER'; then \
	    echo "$@ must differ from $< in the CASE_FOLDER line alone"; diff $< $@; rm -f $@; exit 1; fi

$(BENCH_1200)/files.f: $(PART_BENCH_RTL) $(PART_MACRO_MODEL) $(PART_ICG_MODEL) $(BENCH_1200_TB)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(BENCH_1200_LOCKED)/files.f: $(PART_BENCH_RTL) $(PART_MACRO_MODEL) $(PART_ICG_MODEL) $(PART_TB)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(BENCH_1200)/obj/V$(PART_TB_TOP) $(BENCH_1200_LOCKED)/obj/V$(PART_TB_TOP): %/obj/V$(PART_TB_TOP): %/files.f
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(PART_TB_TOP) \
	  -Mdir $*/obj -f $< > $*/build.log 2>&1 || (tail -30 $*/build.log; exit 1)

# one line a run; a run passes when it exits 0 and its last line of its own
# is BENCH PASS (lines from the simulator's $finish report start with "- ")
bench_1200_runs = status=0; \
	for period in $(2); do \
	  for run in $(BENCH_1200_RUNS); do \
	    log=$(3)/$$run.$$period.log; \
	    timeout 120 $(1) +test=$$run +period_ns=$$period > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; \
	    then echo "pass $$run $$period"; \
	    else echo "FAIL $$run $$period exit $$code: $$(grep -m 1 'BENCH FAIL\|%Error' $$log)"; status=1; fi; \
	  done; \
	done; exit $$status

.PHONY: bench-part-1200 bench-part-1200-locked bench-part-1200-selftest
bench-part-1200: $(BENCH_1200)/obj/V$(PART_TB_TOP) $(BENCH_1200_CASES)/scale_reset.stim
	@$(call bench_1200_runs,$<,$(BENCH_1200_PERIOD) $(PART_PERIOD),$(BENCH_1200))

bench-part-1200-locked: $(BENCH_1200_LOCKED)/obj/V$(PART_TB_TOP)
	@$(call bench_1200_runs,$<,$(BENCH_1200_PERIOD),$(BENCH_1200_LOCKED))

# each run on the committed cases must fail on the case-timing check
bench-part-1200-selftest: $(BENCH_1200_LOCKED)/obj/V$(PART_TB_TOP)
	@status=0; for run in $(BENCH_1200_RUNS); do \
	  scripts/expect_fail.sh "case timing" $(MAKE) --no-print-directory bench-part-1200-locked BENCH_1200_RUNS=$$run || status=1; \
	done; exit $$status
