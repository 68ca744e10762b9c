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

# equivalence of the global-placement netlist with the RTL
# the checker refuses inputs through a symbolic link or in its own folder, so it runs in the real
# build folder with its inputs one level down; scan is held off and the scan outputs are dropped
EQUIV_TOOL ?= eqcheck
EQUIV_DIR = $(BUILD_DIR)/equivalence
comma = ,
space = $(empty) $(empty)

# the layout's folders are set in the flow's include, which comes later
.SECONDEXPANSION:
.PHONY: equivalence
equivalence: $$(RESULTS_DIR)/3_global_place.odb $$(SYNTH_DIR)/$$(DESIGN).v tools/equivalence.yaml tools/equivalence_netlist.tcl
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	EQUIV_DB=$< EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v $(PNR_RUN) tools/equivalence_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed "s|LIBERTY|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|" tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && /usr/bin/time -f "equivalence: %e s wall, %M KB" $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

# simulations of the project's own sign-off scripts
SIM_TOOL ?= poppy
SIM_DIR = $(BUILD_DIR)/sim
SIM_CELLS_DIR = $(SIM_DIR)/cells
SCAN_NETLIST ?= $(RESULTS_DIR)/4_place.v
SIM_RUN = $(SIM_TOOL) sim --threads $(THREADS)

# the kit's models, which hold the regular-Vt names only, copied for every flavour; its flop and clock
# gate models instantiate unnamed primitives that the simulator refuses, so sim/ models those cells
$(SIM_CELLS_DIR)/models.f:
	mkdir -p $(SIM_CELLS_DIR)
	for model in $(filter-out %SEQ_RVT_TT_220101.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)); do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SIM_CELLS_DIR)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	python3 scripts/clock_gate_models.py --out $(SIM_CELLS_DIR)/clock_gates.v --skip ICGx1_ASAP7_75t_R \
	  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_[LR]VT_SS_nldm_*.lib)
	ls $(SIM_CELLS_DIR)/*.v > $@

# scan shift at 10 ns through every chain of the placed netlist
.PHONY: scan-shift scan-shift-negative
scan-shift: $$(SCAN_NETLIST) $(SIM_CELLS_DIR)/models.f tb/scan_shift_tb.sv
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --out $(SIM_DIR)/chains.txt > $(SIM_DIR)/scan_chains.log \
	  || (grep FAIL $(SIM_DIR)/scan_chains.log; exit 1)
	tail -1 $(SIM_DIR)/scan_chains.log
	$(SIM_RUN) -nospecify rtl/vailima_pkg.sv $(SCAN_NETLIST) -f $(SIM_CELLS_DIR)/models.f sim/*.sv tb/scan_shift_tb.sv \
	  --top scan_shift_tb +chains=$(SIM_DIR)/chains.txt > $(SIM_DIR)/scan_shift.log 2>&1 \
	  || (grep -E "error|ERROR|passed" $(SIM_DIR)/scan_shift.log | head -20; exit 1)
	tail -1 $(SIM_DIR)/scan_shift.log

# a chain whose scan enable is tied low must fail, and only that chain
scan-shift-negative: $$(RESULTS_DIR)/4_place.odb $(SIM_CELLS_DIR)/models.f tb/scan_shift_tb.sv
	STAGE_DB=$< STAGE_EDIT=tests/cases/scan_enable_tied.tcl STAGE_NETLIST=$(SIM_DIR)/scan_enable_tied.v \
	  $(PNR_RUN) flow/write_netlist.tcl > $(SIM_DIR)/scan_enable_tied_netlist.log 2>&1
	python3 scripts/scan_chains.py $(SIM_DIR)/scan_enable_tied.v --out $(SIM_DIR)/scan_enable_tied_chains.txt > /dev/null
	! $(SIM_RUN) -nospecify rtl/vailima_pkg.sv $(SIM_DIR)/scan_enable_tied.v -f $(SIM_CELLS_DIR)/models.f sim/*.sv \
	  tb/scan_shift_tb.sv --top scan_shift_tb +chains=$(SIM_DIR)/scan_enable_tied_chains.txt > $(SIM_DIR)/scan_enable_tied.log 2>&1
	grep -q "scan_shift: chain 9 of" $(SIM_DIR)/scan_enable_tied.log
	grep -q "^$$(( $$(wc -l < $(SIM_DIR)/scan_enable_tied_chains.txt) - 1 )) passed, 1 failed" $(SIM_DIR)/scan_enable_tied.log
	@echo "scan shift rejects tests/cases/scan_enable_tied.tcl as expected"

# four-state run from reset: no control output unknown
# the RTL's own assertions are left out, because they sample the resets while these are still unknown
.PHONY: reset-x reset-x-netlist reset-x-negative
reset-x: $(RTL_FILES) tb/reset_x_tb.sv
	mkdir -p $(SIM_DIR)
	$(SIM_RUN) --no-assert $(RTL_FILES) sim/*.sv tb/reset_x_tb.sv --top reset_x_tb > $(SIM_DIR)/reset_x.log 2>&1 \
	  || (grep -E "unknown|error|ERROR" $(SIM_DIR)/reset_x.log | sort | uniq -c | head -20; exit 1)
	tail -1 $(SIM_DIR)/reset_x.log

reset-x-netlist: $$(SCAN_NETLIST) $(SIM_CELLS_DIR)/models.f tb/reset_x_tb.sv
	$(SIM_RUN) -nospecify rtl/vailima_pkg.sv $(SCAN_NETLIST) -f $(SIM_CELLS_DIR)/models.f sim/*.sv tb/reset_x_tb.sv \
	  --top reset_x_tb > $(SIM_DIR)/reset_x_netlist.log 2>&1 \
	  || (grep -E "unknown|error|ERROR" $(SIM_DIR)/reset_x_netlist.log | sort | uniq -c | head -20; exit 1)
	tail -1 $(SIM_DIR)/reset_x_netlist.log

# a clock gate that stays closed through reset must leave uas_out_tlast unknown
reset-x-negative: $(RTL_FILES) tb/reset_x_tb.sv tests/cases/clock_gate_closed.sv
	mkdir -p $(SIM_DIR)
	! $(SIM_RUN) --no-assert $(filter-out rtl/clock_gate.sv,$(RTL_FILES)) tests/cases/clock_gate_closed.sv sim/*.sv \
	  tb/reset_x_tb.sv --top reset_x_tb > $(SIM_DIR)/reset_x_negative.log 2>&1
	grep -q "reset_x: uas_out_tlast is unknown" $(SIM_DIR)/reset_x_negative.log
	@echo "the four-state run rejects tests/cases/clock_gate_closed.sv as expected"
