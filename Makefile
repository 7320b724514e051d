# Pingyao-DMP build. Every result under build/ is rebuilt from committed files.
# A stage reruns when the content of its inputs changes (see flow/stamp.mk).

BUILD      ?= build
THREADS    ?= 8
K          ?= 8
export BUILD THREADS

.PHONY: all help
all: signoff

help:
	@echo "make kit | cases | bench | synth | part | top | signoff | ci | model"

include flow/stamp.mk
-include tools/tools.mk
-include tests/bench.mk
-include flow/part.mk
-include flow/top.mk
-include scripts/checks.mk
-include scripts/own_checks.mk
