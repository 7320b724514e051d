# Pingyao-DMP build. Every result under build/ is rebuilt from committed files.
# A stage reruns when the content of its inputs changes (see flow/stamp.mk).

BUILD      ?= build
THREADS    ?= 8
export BUILD THREADS

.PHONY: all help
all: signoff

help:
	@echo "make kit | cases | bench | synth | part-final | top-final | signoff | ci"

include flow/stamp.mk
-include tools/tools.mk
-include tests/bench.mk
-include tests/bench_1200.mk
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
-include flow/spares.mk

# full sign-off from a clean checkout: both levels to GDS, the sign-off
# command at each level, then the project's own checks
.PHONY: signoff signoff-part signoff-top own-checks bench
bench: bench-part bench-top

signoff: signoff-part signoff-top own-checks

signoff-part: kit part-final part-views
	signoff run signoff/dmp_part.toml -j $(THREADS)

signoff-top: kit top-gds signoff-part
	signoff run signoff/dmp_top.toml -j $(THREADS)

own-checks: check-withdrawn size-spec vt-share-part vt-share-top check-floorplan-part \
	check-floorplan-top clock-part clock-top scan-shift-part scan-shift-top reset-x flat-timing \
	model-check clock-insertion size-units handoff-sdc-check spares-part spares-top
