# Pingyao-DMP build. Every result under build/ is rebuilt from committed files.
# A stage reruns when the content of its inputs changes (see flow/stamp.mk).

BUILD      ?= build
THREADS    ?= 8
export BUILD THREADS

# speed grades: the core period of each in ps, and the suffix of its sign-off
# configurations; the layout is built for the 1.2 GHz grade
GRADES            := 1031 1200
GRADE_PERIOD_1031 := 969.697
GRADE_PERIOD_1200 := 833.333
GRADE_SUFFIX_1031 :=
GRADE_SUFFIX_1200 := _1200

.PHONY: all help
all: signoff

help:
	@echo "make kit | cases | bench | synth | part-final | top-final | signoff | ci"

include flow/stamp.mk
-include tools/tools.mk
-include tests/bench.mk
-include tests/bench_top.mk
-include flow/part.mk
-include flow/top.mk
-include flow/handoff.mk
-include flow/pictures.mk
-include flow/models.mk
-include flow/paths.mk
-include flow/correlate.mk
-include scripts/checks.mk
-include scripts/own_checks.mk
-include tests/reset_cdc.mk
-include tests/delay_line.mk
-include flow/spares.mk

# full sign-off from a clean checkout: both levels to GDS, the sign-off
# command at each level and grade, then the project's own checks. Under
# make -j2 the two grades run side by side, the partitions first, since the
# top at each grade reads the partition's report of the same grade
.PHONY: signoff signoff-part signoff-part_1200 signoff-top signoff-top_1200 own-checks bench
bench: bench-part bench-top

signoff: signoff-part signoff-part_1200 .WAIT signoff-top signoff-top_1200 .WAIT own-checks

signoff-part: kit part-final part-views
	signoff run signoff/dmp_part.toml -j $(THREADS)

signoff-part_1200: kit part-final part-views
	signoff run signoff/dmp_part_1200.toml -j $(THREADS)

# under make signoff the .WAIT above runs the partitions first, and a top
# then runs even where its partition's run failed, so that make -k signoff
# judges every level in one pass
signoff_after_part = $(if $(filter signoff,$(MAKECMDGOALS)),,signoff-part$(1))

signoff-top: kit top-gds $(call signoff_after_part,)
	signoff run signoff/dmp_top.toml -j $(THREADS)

signoff-top_1200: kit top-gds $(call signoff_after_part,_1200)
	signoff run signoff/dmp_top_1200.toml -j $(THREADS)

own-checks: check-withdrawn size-spec vt-share-part vt-share-top check-floorplan-part \
	check-floorplan-top clock-part clock-top scan-shift-part scan-shift-top reset-x \
	$(addprefix flat-timing-,$(GRADES)) $(addprefix model-check-,$(GRADES)) clock-insertion size-units \
	handoff-sdc-check spares-part spares-top reset-x-part-netlist reset-x-netlist reset-x-hold-selftest reset-cdc reset-cdc-top reset-cdc-selftest bench-part-1200 delay-line \
	power-up-netlist
