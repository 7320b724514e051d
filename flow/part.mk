include flow/kit.mk
include flow/part/config.mk

PART_DIR     := $(BUILD)/part
PART_SDC     := constraints/dmp_part.sdc
PART_NETLIST ?= $(PART_DIR)/synth/dmp_part.v
PART_FLOW    := flow/part/open.tcl flow/part/report.tcl flow/kit.mk $(PART_SDC)
export PART_NETLIST PART_SDC

# each stage's settings go to a file, so that a changed value restarts that stage only
$(shell mkdir -p $(PART_DIR)/settings)
$(file >$(PART_DIR)/settings/floorplan,$(foreach v,$(PART_FLOORPLAN_SETTINGS),$(v)=$($(v))))
$(file >$(PART_DIR)/settings/place,$(foreach v,$(PART_PLACE_SETTINGS),$(v)=$($(v))))
$(file >$(PART_DIR)/settings/cts,$(foreach v,$(PART_CTS_SETTINGS),$(v)=$($(v))))

$(eval $(call stamp,part-netlist,$(PART_NETLIST)))
$(STAMPS)/part-netlist.sha256: $(PART_NETLIST)

$(eval $(call stamp,part-floorplan,$(PART_FLOW) $(PART_DIR)/settings/floorplan \
	flow/part/floorplan.tcl flow/part/pins.tcl flow/part/scan_swap.tcl flow/part/pdn.tcl $(PART_PINS)))
$(eval $(call stamp,part-place,$(PART_FLOW) $(PART_DIR)/settings/place \
	flow/part/place.tcl flow/part/scan_stitch.tcl))
$(eval $(call stamp,part-cts,$(PART_FLOW) $(PART_DIR)/settings/cts flow/part/cts.tcl))
$(eval $(call stamp,part-floorplan-db,$(PART_DIR)/1_floorplan.odb))
$(STAMPS)/part-floorplan-db.sha256: $(PART_DIR)/1_floorplan.odb
$(eval $(call stamp,part-place-db,$(PART_DIR)/2_place.odb))
$(STAMPS)/part-place-db.sha256: $(PART_DIR)/2_place.odb

define part_stage
	@mkdir -p $(PART_DIR)/logs
	STAGE_OUT=$@ $(if $(2),STAGE_IN=$(2)) $(PNR_CMD) flow/part/$(1).tcl > $(PART_DIR)/logs/$(1).log 2>&1 \
		|| (tail -40 $(PART_DIR)/logs/$(1).log; exit 1)
	@grep -h -A6 "^stage " $(PART_DIR)/reports/$(basename $(notdir $@)).summary 2>/dev/null || true
endef

$(PART_DIR)/1_floorplan.odb: $(STAMPS)/part-netlist.sha256 $(STAMPS)/part-floorplan.sha256
	$(call part_stage,floorplan)

$(PART_DIR)/2_place.odb: $(STAMPS)/part-floorplan-db.sha256 $(STAMPS)/part-place.sha256
	$(call part_stage,place,$(PART_DIR)/1_floorplan.odb)

$(PART_DIR)/3_cts.odb: $(STAMPS)/part-place-db.sha256 $(STAMPS)/part-cts.sha256
	$(call part_stage,cts,$(PART_DIR)/2_place.odb)

.PHONY: part-floorplan part-place part-cts ci-part-place early-part
part-floorplan: $(PART_DIR)/1_floorplan.odb
part-place: $(PART_DIR)/2_place.odb
part-cts: $(PART_DIR)/3_cts.odb

# the placed partition: constraints, macros and supplies
ci-part-place: $(PART_DIR)/2_place.odb
	STAGE_IN=$(PART_DIR)/2_place.odb STAGE_OUT=$(PART_DIR)/check_place $(PNR_CMD) flow/part/check_place.tcl \
		> $(PART_DIR)/logs/check_place.log 2>&1 || (tail -40 $(PART_DIR)/logs/check_place.log; exit 1)
	$(PNR_LOG_CHECK) $(PART_DIR)/logs/place.log $(PART_DIR)/logs/check_place.log
	@tail -8 $(PART_DIR)/logs/check_place.log

early-part: $(PART_DIR)/2_place.odb signoff/dmp_part.toml
	signoff run signoff/dmp_part.toml --early $(PART_DIR)/2_place.def

# pictures by the open layout viewer
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

$(PART_DIR)/%.png: $(PART_DIR)/%.odb
	PICTURE_DEF=$(PART_DIR)/$*.def PICTURE_OUT=$@ $(PICTURE_CMD) flow/part/picture.tcl > $(PART_DIR)/logs/picture_$*.log 2>&1 \
		|| (tail -20 $(PART_DIR)/logs/picture_$*.log; exit 1)

.PHONY: part-picture
part-picture: $(PART_DIR)/2_place.png
