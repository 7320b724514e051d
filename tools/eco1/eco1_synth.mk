# ECO 1 only, kept as it stood in tools/tools.mk at commit 5bf1d21; outside
# the build and CI
# synthesis of the patched partition of ECO 1, whose netlist is the
# reference of the ECO's equivalence check and the source of its cones
ECO1_PART_SYNTH := $(BUILD)/eco1/part/synth

$(ECO1_PART_SYNTH)/dmp_part.v: $(BUILD)/eco1/src/applied $(STAMPS)/part-synth-inputs.sha256
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_withdrawn.py $(ECO1_PART_RTL)
	PART_RTL="$(ECO1_PART_RTL)" SYNTH_OUT=$(@D) $(SYNTH_CMD) tools/synth_part.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@grep -q . $@
	$(PYTHON) scripts/check_withdrawn.py $@

.PHONY: synth-part-eco1
synth-part-eco1: $(ECO1_PART_SYNTH)/dmp_part.v
