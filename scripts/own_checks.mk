CHECKS := $(BUILD)/checks

# scan shift through every chain
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELLS  := $(CHECKS)/cells/asap7_cells.v
SCAN_TB     := tests/scan/scan_shift_check.sv
SCAN_TIMEOUT ?= 1800

SCAN_PART_DIR     ?= $(CHECKS)/scan_part
SCAN_PART_NETLIST ?= $(BUILD)/part/final/dmp_part.v
SCAN_PART_CHAINS  ?= $(BUILD)/part/3_cts.chains
SCAN_TOP_DIR      ?= $(CHECKS)/scan_top
SCAN_TOP_NETLIST  ?= $(BUILD)/top/final/dmp_top.v
SCAN_TOP_CHAINS   ?= $(BUILD)/top/3_cts.chains

# the netlists use L and SL cells, and the kit models only the RVT ones, whose
# function is the same; the second copy leaves out the shared primitives.
# flip-flop outputs get 10 ps, so that no flop behind a deeper buffer of the
# zero-delay clock tree takes its neighbour's new value
FLOP_OUTPUT_DELAY := s/^\([[:space:]]*\)buf (Q\(N\?\), int_fwire_IQ\(N\?\));/\1buf \#0.01 (Q\2, int_fwire_IQ\3);/

$(SCAN_CELLS): $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODELS)/empty.v
	@mkdir -p $(@D)
	{ sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '$(FLOP_OUTPUT_DELAY)' $^; \
	  awk '/^primitive /{skip = 1} !skip{print} /^endprimitive/{skip = 0}' $^ | \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '$(FLOP_OUTPUT_DELAY)'; } > $@.tmp
	test $$(grep -c 'buf #0.01 (QN' $@.tmp) -gt 0
	mv $@.tmp $@

# scan_run: folder, testbench, netlists; passes only on SCAN PASS and a clean exit
define scan_run
	@for file in $(3); do test -s $$file || { echo "scan shift: $$file is missing"; exit 1; }; done
	printf '%s\n' $(SCAN_CELLS) sim/fakeregfile_64x64.v $(3) $(1)/scan_chains.sv $(SCAN_TB) tests/scan/$(2).sv > $(1)/files.f
	@log=$(1)/shift.log; \
	timeout $(SCAN_TIMEOUT) $(call sim_netlist,$(2),$(1)/files.f) > $$log 2>&1; \
	status=$$?; \
	[ $$status -eq 124 ] && echo "scan shift: timed out after $(SCAN_TIMEOUT) s"; \
	grep '^chain [0-9]* length\|SCAN ' $$log || tail -20 $$log; \
	if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $$log && ! grep -q 'SCAN FAIL' $$log; then \
	    echo "scan shift: pass ($$log)"; \
	else \
	    echo "scan shift: FAIL, exit $$status ($$log)"; exit 1; \
	fi
endef

.PHONY: scan-shift-part scan-shift-top scan-shift-selftest
scan-shift-part: $(SCAN_CELLS)
	@test -s $(SCAN_PART_CHAINS) || { echo "scan-shift-part: no chain list $(SCAN_PART_CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_PART_DIR)
	awk -v expected=9 -f scripts/scan_chains.awk $(SCAN_PART_CHAINS) > $(SCAN_PART_DIR)/scan_chains.sv
	$(call scan_run,$(SCAN_PART_DIR),scan_shift_part_tb,$(SCAN_PART_NETLIST))

scan-shift-top: $(SCAN_CELLS)
	@test -s $(SCAN_TOP_NETLIST) || { echo "scan-shift-top: no top netlist $(SCAN_TOP_NETLIST); build the top to its final stage first"; exit 1; }
	@test -s $(SCAN_PART_CHAINS) -a -s $(SCAN_TOP_CHAINS) || { echo "scan-shift-top: no chain list $(SCAN_PART_CHAINS) or $(SCAN_TOP_CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_TOP_DIR)
	awk -v expected=81 -v copies=8 -f scripts/scan_chains.awk $(SCAN_PART_CHAINS) $(SCAN_TOP_CHAINS) > $(SCAN_TOP_DIR)/scan_chains.sv
	$(call scan_run,$(SCAN_TOP_DIR),scan_shift_top_tb,$(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST))

# a copy of the partition with the scan input of its 3000th flop tied low
SCAN_BAD_DIR := $(CHECKS)/scan_bad

scan-shift-selftest:
	@test -s $(SCAN_PART_NETLIST) || { echo "scan-shift-selftest: no netlist $(SCAN_PART_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_BAD_DIR)
	perl -pe 'if (/\.SI\(/ && ++$$count == 3000) { s/\.SI\([^)]*\)/.SI(1'"'"'b0)/ }' $(SCAN_PART_NETLIST) > $(SCAN_BAD_DIR)/dmp_part.v
	! cmp -s $(SCAN_PART_NETLIST) $(SCAN_BAD_DIR)/dmp_part.v
	scripts/expect_fail.sh "SCAN FAIL" $(MAKE) --no-print-directory scan-shift-part \
		SCAN_PART_DIR=$(SCAN_BAD_DIR) SCAN_PART_NETLIST=$(SCAN_BAD_DIR)/dmp_part.v

# clock insertion delay and skew of each level's final layout, one corner a session
CLOCK_DIR     := $(CHECKS)/clock
CLOCK_CORNERS ?= slow fast
CLOCK_PART_TARGETS ?= flow/part/targets.json
CLOCK_TOP_TARGETS  ?= flow/top/targets.json
PART_VIEWS    := $(BUILD)/part/views

# clock_run: level, DEF, SPEF, SDC, macro LEFs, slow libraries, fast libraries, targets
define clock_run
	@test -s $(2) || { echo "clock-$(1): no layout $(2)"; exit 1; }
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    log=$(CLOCK_DIR)/$(1)_$$corner.log; \
	    libs="$(6)"; [ $$corner = fast ] && libs="$(7)"; \
	    CLOCK_LEVEL=$(1) CLOCK_CORNER=$$corner CLOCK_DEF=$(2) CLOCK_SPEF=$(3) CLOCK_SDC=$(4) \
	        CLOCK_MACRO_LEFS="$(5)" CLOCK_LIBS="$$libs" CLOCK_TARGETS=$(8) \
	        timeout 1200 openroad -exit -no_splash -threads 4 scripts/clock_latency.tcl > $$log 2>&1; \
	    code=$$?; \
	    grep '^clock[: ]\|^FIGURE\|^Error' $$log; \
	    if [ $$code -ne 0 ] || ! grep -q "^FIGURE clock_skew_ps_clk_$$corner " $$log \
	        || ! grep -q "^FIGURE clock_insertion_ps_clk_$$corner " $$log || ! grep -q '^clock: pass' $$log; then \
	        echo "clock-$(1): FAIL at $$corner, exit $$code ($$log)"; status=1; \
	    fi; \
	done; \
	exit $$status
endef

.PHONY: clock-part clock-top clock-selftest
clock-part:
	$(call clock_run,part,$(BUILD)/part/final/dmp_part.def,$(BUILD)/part/final/dmp_part.spef,constraints/dmp_part.sdc,$(MACRO_LEF),$(SLOW_LIBS),$(FAST_LIBS),$(CLOCK_PART_TARGETS))

clock-top:
	@test -s $(PART_VIEWS)/dmp_part.lef || { echo "clock-top: no partition abstract in $(PART_VIEWS)"; exit 1; }
	$(call clock_run,top,$(BUILD)/top/final/dmp_top.def,$(BUILD)/top/final/dmp_top.spef,constraints/dmp_top.sdc,$(PART_VIEWS)/dmp_part.lef,$(call kit_libs,SS) $(PART_VIEWS)/dmp_part_SS.lib,$(call kit_libs,FF) $(PART_VIEWS)/dmp_part_FF.lib,$(CLOCK_TOP_TARGETS))

# the partition's layout against a skew bound of 1 ps
clock-selftest:
	scripts/expect_fail.sh "above 1 ps" $(MAKE) --no-print-directory clock-part CLOCK_CORNERS=slow \
		CLOCK_DIR=$(CHECKS)/clock_bad CLOCK_PART_TARGETS=tests/cases/checks/clock_tight.json

# synthesized cells against the specification's estimate, buffers,
# inverters, ties and macros aside
SIZE_PART_NETLIST ?= $(BUILD)/part/synth/dmp_part.v
SIZE_TOP_NETLIST  ?= $(BUILD)/top/synth/dmp_top.v

.PHONY: size-spec size-spec-selftest
size-spec:
	@status=0; \
	$(PYTHON) scripts/spec_cells.py $(SIZE_PART_NETLIST) flow/part/targets.json --level part --top dmp_part || status=1; \
	$(PYTHON) scripts/spec_cells.py $(SIZE_TOP_NETLIST) flow/top/targets.json --level top --top dmp_top || status=1; \
	exit $$status

size-spec-selftest:
	scripts/expect_fail.sh "above 1.50" $(PYTHON) scripts/spec_cells.py tests/cases/checks/spec_cells_over.v \
		tests/cases/checks/spec_cells_plan.json --level part --top dmp_part
	scripts/expect_fail.sh "unparsed statement" $(PYTHON) scripts/spec_cells.py tests/cases/checks/spec_cells_garbled.v \
		tests/cases/checks/spec_cells_plan.json --level part --top dmp_part

CI_SELFTESTS += size-spec-selftest

# cells by unit for the specification's sizes tables
.PHONY: size-units size-units-selftest
size-units:
	$(PYTHON) scripts/unit_cells.py --build $(BUILD)

size-units-selftest:
	scripts/expect_fail.sh "missing" $(PYTHON) scripts/unit_cells.py --build tests/cases/checks/no_build

CI_SELFTESTS += size-units-selftest

# workload power of one sign-off run by group and by unit
POWER_DIR     := $(BUILD)/power
POWER_RUN     ?= $(BUILD)/signoff/dmp_part
POWER_NAME     = $(notdir $(patsubst %/,%,$(POWER_RUN)))
POWER_LEVEL   ?= $(if $(filter dmp_top%,$(POWER_NAME)),top,part)
POWER_NETLIST ?= $(BUILD)/$(POWER_LEVEL)/final/dmp_$(POWER_LEVEL).v

.PHONY: power-split
power-split:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_split.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) --level $(POWER_LEVEL) \
		--out $(POWER_DIR)/$(POWER_NAME).rst
