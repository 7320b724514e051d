ifndef KIT_MK
KIT_MK := 1

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

# cell libraries by corner, LVT first so that flops and clock buffers default to it
VT_TAGS := LVT SLVT
kit_libs = $(foreach vt,$(VT_TAGS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# the register file has a typical view only; it serves every corner
MACRO_NAME := fakeregfile_64x64
MACRO_LIB  := $(LIB_DIR)/$(MACRO_NAME).lib
MACRO_LEF  := $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef

SLOW_LIBS := $(call kit_libs,SS) $(MACRO_LIB)
FAST_LIBS := $(call kit_libs,FF) $(MACRO_LIB)
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# DFFHQx4 has no scan twin, and the weak xp cells and latches have no use here
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF*

export SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEF DONT_USE

# parasitics of a routed stage by the open layout tool's extractor, as
# sign-off extracts them (flow/extract.tcl): the stage's DEF, its LEFs and
# the log, into the SPEF beside the DEF
EXTRACT_CMD ?= openroad -threads $(THREADS) -no_splash -exit
EXTRACT_LIB := $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
define extract_stage
	EXT_DEF=$(1) EXT_SPEF=$(basename $(1)).spef EXT_LEFS="$(2)" EXT_LIB=$(EXTRACT_LIB) \
		$(EXTRACT_CMD) flow/extract.tcl > $(3) 2>&1 || (tail -20 $(3); exit 1)
	@grep -q "^extract: .* written" $(3) || { echo "extract: FAIL $(1)"; exit 1; }
endef

endif
