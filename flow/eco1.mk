# ECO 1 on release 1.2: the scale register resets to 0x6. The checkout keeps
# release 1.2's sources, which rebuild its layouts; the change is a patch that
# is applied to a copy under the build folder.
ECO1_DIR   := $(BUILD)/eco1
ECO1_SRC   := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_TREES := rtl model tb tests sim

$(eval $(call stamp,eco1-sources,$(ECO1_PATCH) $(shell find $(ECO1_TREES) -type f | LC_ALL=C sort)))

$(ECO1_SRC)/applied: $(STAMPS)/eco1-sources.sha256
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREES) $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	@echo "eco1: $(ECO1_PATCH) applied to $(ECO1_SRC)"
	@touch $@

ECO1_PART_RTL := $(addprefix $(ECO1_SRC)/,$(PART_RTL))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied
