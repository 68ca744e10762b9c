DESIGN ?= vailima_bdm
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
BUILD_DIR ?= build
CELLS_DIR = $(BUILD_DIR)/cells
SYNTH_DIR = $(BUILD_DIR)/synth
PNR_DIR = $(BUILD_DIR)/pnr
RESULTS_DIR = $(PNR_DIR)/results
REPORTS_DIR = $(PNR_DIR)/reports
LOG_DIR = $(PNR_DIR)/logs
SRAM_CELLS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
RTL_FILES ?= rtl/vailima_pkg.sv $(filter-out rtl/vailima_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC_FILES = constraints/func.sdc constraints/common.sdc constraints/scan_chains.tcl
NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
SDC_FILE ?= constraints/func.sdc
PLACED_DEF = $(RESULTS_DIR)/$(DESIGN)_placed.def

export DESIGN PLATFORM_DIR THREADS CELLS_DIR RESULTS_DIR REPORTS_DIR NETLIST SDC_FILE

FLOW_SETUP = flow/setup.tcl $(CELLS_DIR)/dont_use.txt $(FUNC_SDC_FILES)

# approved cell list
.PHONY: cells synth floorplan pdn global_place place image check-cells check-cells-placed \
  check-cells-negative check-floorplan early
cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt: scripts/cell_list.py
	python3 scripts/cell_list.py --out $(CELLS_DIR)

check-cells: $(NETLIST) $(CELLS_DIR)/approved.txt
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt $(addprefix --macro ,$(SRAM_CELLS)) \
	  --slvt-max-pct 32 $(NETLIST)

check-cells-placed: $(PLACED_DEF) $(CELLS_DIR)/approved.txt
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt $(addprefix --macro ,$(SRAM_CELLS)) \
	  --slvt-max-pct 32 $(PLACED_DEF)

# the check must reject this netlist, and name each removed cell in it
check-cells-negative: $(CELLS_DIR)/approved.txt
	! python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt tests/cases/unapproved_cells.v \
	  > $(BUILD_DIR)/check_cells_negative.txt
	grep -q "not approved: AOI211x1_ASAP7_75t_R" $(BUILD_DIR)/check_cells_negative.txt
	grep -q "not approved: INVxp67_ASAP7_75t_R" $(BUILD_DIR)/check_cells_negative.txt
	grep -q "not approved: DFFHQNx1_ASAP7_75t_SL" $(BUILD_DIR)/check_cells_negative.txt
	@echo "check_cells rejects tests/cases/unapproved_cells.v as expected"

# synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v
$(SYNTH_DIR)/$(DESIGN).v: $(RTL_FILES) $(FUNC_SDC_FILES) $(CELLS_DIR)/dont_use.txt $(SYNTH_SCRIPT)
	$(run_synthesis)

# place and route, one database a stage
define run_stage
	mkdir -p $(LOG_DIR)
	$(PNR_RUN) $(1) > $(LOG_DIR)/$(2).log 2>&1 || (tail -40 $(LOG_DIR)/$(2).log; exit 1)
endef

floorplan: $(RESULTS_DIR)/1_floorplan.odb
$(RESULTS_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_SETUP)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

pdn: $(RESULTS_DIR)/2_pdn.odb
$(RESULTS_DIR)/2_pdn.odb: $(RESULTS_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_SETUP)
	$(call run_stage,flow/pdn.tcl,2_pdn)

global_place: $(RESULTS_DIR)/3_global_place.odb
$(RESULTS_DIR)/3_global_place.odb: $(RESULTS_DIR)/2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_SETUP)
	$(call run_stage,flow/global_place.tcl,3_global_place)

place: $(PLACED_DEF)
$(PLACED_DEF) $(RESULTS_DIR)/4_place.odb: $(RESULTS_DIR)/3_global_place.odb flow/place.tcl $(FLOW_SETUP)
	$(call run_stage,flow/place.tcl,4_place)

# layout picture, drawn by OpenROAD's GUI without a display
image: $(REPORTS_DIR)/placed.png
$(REPORTS_DIR)/placed.png: $(PLACED_DEF) flow/image.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(LOG_DIR)/image.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/image.log; exit 1)

# floorplan, scan and layer targets on the placed design
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --flow flow --package rtl/vailima_pkg.sv

# constraints and taps before routing
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)
