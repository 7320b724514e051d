# content stamps: $(call stamp,NAME,FILES) keeps build/stamps/NAME.sha256 and
# rewrites it only when the hashes of FILES change, so make sees a new date
# only after a real change of content.
STAMPS := $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:
