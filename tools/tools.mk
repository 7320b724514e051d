include flow/kit.mk

# command lines of the synthesis, layout, simulation and equivalence tools
SYNTH_CMD  = gatesyn
PNR_CMD    = laypnr -threads $(THREADS) -no_splash -exit
SIM_CMD    = poppy sim
SIM_PART_CMD = poppy sim --top
SIM_X_CMD  = poppy sim
EQ_CMD     = eqcheck
export PNR_CMD

# partition synthesis
PART_RTL    ?= $(filter-out %fakeregfile_64x64.v,$(sort $(wildcard rtl/*.v rtl/*.sv)))
PART_SDC    := constraints/dmp_part.sdc
PART_SYNTH  := $(BUILD)/part/synth
PART_NETLIST := $(PART_SYNTH)/dmp_part.v
export PART_RTL PART_SDC

$(eval $(call stamp,part-synth-inputs,$(PART_RTL) $(PART_SDC) tools/synth_part.tcl flow/kit.mk))

$(PART_NETLIST): $(STAMPS)/part-synth-inputs.sha256
	@mkdir -p $(PART_SYNTH)
	SYNTH_OUT=$(PART_SYNTH) $(SYNTH_CMD) tools/synth_part.tcl > $(PART_SYNTH)/synth.log 2>&1 || (tail -30 $(PART_SYNTH)/synth.log; exit 1)
	@grep -q . $@

.PHONY: synth-part synth
synth-part: $(PART_NETLIST)
synth: synth-part

# messages of the router that fail a CI run: a constraint that matches nothing
PNR_LOG_CHECK = tools/check_pnr_log.sh
