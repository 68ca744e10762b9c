# tool commands behind the flow's steps

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
PNR_RUN = $(PNR_TOOL) -exit
SYNTH_SCRIPT = tools/synth.tcl

# synthesis libraries: standard cells first (they set the units), SRAM views last
SYNTH_VT ?= LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
  $(foreach family,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib.gz))) \
  $(foreach sram,$(SRAM_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach sram,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(sram).lef)

define run_synthesis
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(DESIGN) $(SYNTH_DIR) constraints/func.sdc $(THREADS) \
	  $(CELLS_DIR)/dont_use.txt $(SYNTH_LIBS) -- $(SYNTH_LEFS) -- $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^registers|^area|slack" $(SYNTH_DIR)/synth.log
endef
