include flow/kit.mk

# command lines of the synthesis, layout, simulation and equivalence tools
SYNTH_CMD  = gatesyn
PNR_CMD    = laypnr -threads $(THREADS) -no_splash -exit
SIM_CMD    = poppy sim
SIM_PART_CMD = poppy sim --top
SIM_X_CMD  = poppy sim
EQ_CMD     = eqcheck
export PNR_CMD

# options of the router's own that the top's layout steps append: clock
# trees balanced for skew alone, where the tree builder would otherwise
# spend skew on timing, and hold repair after global routing only at the
# ends under the margin, where it would otherwise pad every end near it
PNR_TREE_ARGS = -no_timing
PNR_HOLD_ARGS = -hold_missed_only
export PNR_TREE_ARGS PNR_HOLD_ARGS

# the router's timer settings, which every layout session sources after its
# constraints
PNR_TIMER_TCL = tools/pnr_timer.tcl
export PNR_TIMER_TCL

# partition synthesis
PART_RTL    ?= $(filter-out %fakeregfile_64x64.v,$(sort $(wildcard rtl/*.v rtl/*.sv)))
PART_SDC    := constraints/dmp_part.sdc
PART_SYNTH  := $(BUILD)/part/synth
PART_NETLIST := $(PART_SYNTH)/dmp_part.v
export PART_RTL PART_SDC

$(eval $(call stamp,part-synth-inputs,$(PART_RTL) $(PART_SDC) tools/synth_part.tcl flow/kit.mk))

$(PART_NETLIST): $(STAMPS)/part-synth-inputs.sha256
	@mkdir -p $(PART_SYNTH)
	$(PYTHON) scripts/check_withdrawn.py $(PART_RTL)
	SYNTH_OUT=$(PART_SYNTH) $(SYNTH_CMD) tools/synth_part.tcl > $(PART_SYNTH)/synth.log 2>&1 || (tail -30 $(PART_SYNTH)/synth.log; exit 1)
	@grep -q . $@
	$(PYTHON) scripts/check_withdrawn.py $@

.PHONY: synth-part synth
synth-part: $(PART_NETLIST)
synth: synth-part

# messages of the router that fail a CI run: a constraint that matches nothing
PNR_LOG_CHECK = tools/check_pnr_log.sh

# equivalence of the placed netlist of the CI flow against the RTL; the
# checker refuses linked paths and inputs in its own folder
PART_EQ := $(BUILD)/part/eq

.PHONY: ci-equivalence
ci-equivalence: $(BUILD)/part/2_place.odb
	rm -rf $(PART_EQ) && mkdir -p $(PART_EQ)/in
	$(SYNTH_CMD) ref --top dmp_part $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(PART_EQ)/in/ref.v $(PART_RTL) > $(PART_EQ)/ref.log 2>&1 || (tail -20 $(PART_EQ)/ref.log; exit 1)
	perl -0pe 's/,\s*scan_out\);/);/; s/\bscan_out,\s*//; s/^ *output \[8:0\] scan_out;\n//m; s/^ *assign scan_out\[.*\n//mg' \
		$(BUILD)/part/2_place.v > $(PART_EQ)/in/net.v
	cp -r $(PART_SYNTH)/stages $(PART_EQ)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'dmp_part'" \
		"verilog_design2_top: 'dmp_part'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk', 'ring_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"budget_wall_s: 900" > $(PART_EQ)/job.yaml
	cd $$(realpath $(PART_EQ)) && $(EQ_CMD) --config job.yaml > eq.log 2>&1; status=$$?; tail -15 eq.log; exit $$status

comma := ,

# gate-level runs with the kit's cell models, cell timing off; every
# register starts unknown
SIM_NETLIST_BASE = poppy sim -nospecify --timescale 1ns/1ps --threads 4
SIM_NETLIST = $(SIM_NETLIST_BASE) --seed 1
sim_netlist = $(SIM_NETLIST) --top $(1) -f $(2)

# gate-level runs from a random start of every register (the kit's
# sequential cells), drawn from the run's own seed; without -initreg the
# netlist starts unknown whatever the seed, so every seed gives one start
sim_netlist_random = $(SIM_NETLIST_BASE) --seed $(3) -initreg random:$(3) --top $(1) -f $(2)

# RTL runs from a random start of one module's registers, with its seed
sim_random = $(SIM_CMD) --seed $(2) --two-state=random:$(2) --two-state-module $(1)
