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
FINAL_DEF = $(RESULTS_DIR)/$(DESIGN).def
FINAL_GDS = $(RESULTS_DIR)/$(DESIGN).gds

export DESIGN PLATFORM_DIR THREADS CELLS_DIR RESULTS_DIR REPORTS_DIR NETLIST SDC_FILE

FLOW_SETUP = flow/setup.tcl $(CELLS_DIR)/dont_use.txt $(FUNC_SDC_FILES)

# a stage is redone when the content of an input changes, not its date: each stage depends on a
# stamp with the checksums of its inputs, rewritten only when one differs; a new stamp takes the
# date of its newest input, so a first run decides by dates
STAMP_DIR = $(BUILD_DIR)/stamps
.PHONY: FORCE
FORCE:

define stage_stamp
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if [ ! -e $$@ ]; then mv $$@.new $$@; touch -r "$$$$(ls -t $(2) | head -1)" $$@; \
	  elif cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# approved cell list
.PHONY: cells synth floorplan pdn global_place place image check-cells check-cells-placed \
  check-cells-negative check-floorplan early
cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt &: scripts/cell_list.py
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
	grep -q "not approved: ICGx2p67DC_ASAP7_75t_R" $(BUILD_DIR)/check_cells_negative.txt
	@echo "check_cells rejects tests/cases/unapproved_cells.v as expected"

# synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v
$(eval $(call stage_stamp,synth,$(RTL_FILES) $(FUNC_SDC_FILES) $(CELLS_DIR)/dont_use.txt $(SYNTH_SCRIPT)))
$(SYNTH_DIR)/$(DESIGN).v: $(STAMP_DIR)/synth.sha
	$(run_synthesis)

# place and route, one database a stage
define run_stage
	mkdir -p $(LOG_DIR)
	$(PNR_RUN) $(1) > $(LOG_DIR)/$(2).log 2>&1 || (tail -40 $(LOG_DIR)/$(2).log; exit 1)
endef

floorplan: $(RESULTS_DIR)/1_floorplan.odb
$(eval $(call stage_stamp,1_floorplan,$(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_SETUP)))
$(RESULTS_DIR)/1_floorplan.odb: $(STAMP_DIR)/1_floorplan.sha
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

pdn: $(RESULTS_DIR)/2_pdn.odb
$(eval $(call stage_stamp,2_pdn,$(RESULTS_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_SETUP)))
$(RESULTS_DIR)/2_pdn.odb: $(STAMP_DIR)/2_pdn.sha
	$(call run_stage,flow/pdn.tcl,2_pdn)

global_place: $(RESULTS_DIR)/3_global_place.odb
$(eval $(call stage_stamp,3_global_place,$(RESULTS_DIR)/2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_SETUP)))
$(RESULTS_DIR)/3_global_place.odb: $(STAMP_DIR)/3_global_place.sha
	$(call run_stage,flow/global_place.tcl,3_global_place)

place: $(PLACED_DEF)
$(eval $(call stage_stamp,4_place,$(RESULTS_DIR)/3_global_place.odb flow/place.tcl flow/spare_cells.tcl $(FLOW_SETUP)))
$(PLACED_DEF) $(RESULTS_DIR)/4_place.odb: $(STAMP_DIR)/4_place.sha
	$(call run_stage,flow/place.tcl,4_place)

# layout picture, drawn by OpenROAD's GUI without a display
image: $(REPORTS_DIR)/placed.png
$(REPORTS_DIR)/placed.png: $(PLACED_DEF) flow/image.tcl flow/image_layout.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(LOG_DIR)/image.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/image.log; exit 1)

# placed cells by unit, and placement density with a table by region; OpenROAD reads the
# placed design and writes the shapes, KLayout draws them
UNITS_IMAGE = $(BUILD_DIR)/$(DESIGN)_units.png
DENSITY_IMAGE = $(BUILD_DIR)/$(DESIGN)_density.png
DENSITY_TABLE = $(BUILD_DIR)/$(DESIGN)_density.txt

define draw_image
	klayout -zz -r flow/draw_image.py -rd shapes=$(basename $(1)).shapes -rd style=$(2) -rd width=$(3) -rd out=$(1) \
	  > $(LOG_DIR)/$(2)_image_draw.log 2>&1 || (tail -20 $(LOG_DIR)/$(2)_image_draw.log; exit 1)
endef

.PHONY: readme_image density_image
readme_image: $(UNITS_IMAGE)
$(UNITS_IMAGE): $(PLACED_DEF) flow/unit_image.tcl flow/image_layout.tcl flow/draw_image.py
	mkdir -p $(LOG_DIR)
	IMAGE_DEF=$(PLACED_DEF) IMAGE_SHAPES=$(basename $@).shapes openroad -exit -no_init flow/unit_image.tcl \
	  > $(LOG_DIR)/units_image.log 2>&1 || (tail -20 $(LOG_DIR)/units_image.log; exit 1)
	grep "^unit_image:" $(LOG_DIR)/units_image.log
	$(call draw_image,$@,units,800)

# the routed cells by unit with the clock gates marked
GATES_IMAGE = $(BUILD_DIR)/$(DESIGN)_gates.png
.PHONY: gates_image
gates_image: $(GATES_IMAGE)
$(GATES_IMAGE): $(FINAL_DEF) flow/unit_image.tcl flow/image_layout.tcl flow/draw_image.py
	mkdir -p $(LOG_DIR)
	IMAGE_DEF=$(FINAL_DEF) IMAGE_GATES=1 IMAGE_SHAPES=$(basename $@).shapes openroad -exit -no_init flow/unit_image.tcl \
	  > $(LOG_DIR)/gates_image.log 2>&1 || (tail -20 $(LOG_DIR)/gates_image.log; exit 1)
	grep "^unit_image:" $(LOG_DIR)/gates_image.log
	$(call draw_image,$@,gates,800)

density_image: $(DENSITY_IMAGE)
$(DENSITY_IMAGE) $(DENSITY_TABLE) &: $(PLACED_DEF) flow/density_image.tcl flow/image_layout.tcl flow/draw_image.py
	mkdir -p $(LOG_DIR)
	IMAGE_DEF=$(PLACED_DEF) IMAGE_SHAPES=$(basename $(DENSITY_IMAGE)).shapes openroad -exit -no_init flow/density_image.tcl \
	  > $(LOG_DIR)/density_image.log 2>&1 || (tail -20 $(LOG_DIR)/density_image.log; exit 1)
	sed -n "s/^density: //p" $(LOG_DIR)/density_image.log > $(DENSITY_TABLE)
	grep -q "^core " $(DENSITY_TABLE)
	cat $(DENSITY_TABLE)
	$(call draw_image,$(DENSITY_IMAGE),density,1000)

# floorplan, scan and layer targets on the placed design
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --flow flow --package rtl/vailima_pkg.sv

# the check must reject a placed design with a low utilization, a flipped bank, a cut chain, a spare flop
# that drives a load and a grown die
# the case starts from the placed database of the release whose layout this build holds: its own,
# or for a change on a routed release that release's, so that no placement is made for it here
CHECK_FLOORPLAN_DIR = $(BUILD_DIR)/check_floorplan
CHECK_FLOORPLAN_DB = $(if $(ECO_BASE_DIR),$(ECO_BASE_DIR)/pnr/results/4_place.odb,$(RESULTS_DIR)/4_place.odb)
.PHONY: check-floorplan-negative
check-floorplan-negative: $(CHECK_FLOORPLAN_DB)
	mkdir -p $(CHECK_FLOORPLAN_DIR)
	STAGE_DB=$< STAGE_EDIT=tests/cases/floorplan_faults.tcl STAGE_DEF=$(CHECK_FLOORPLAN_DIR)/floorplan_faults.def \
	  $(PNR_RUN) flow/write_def.tcl > $(CHECK_FLOORPLAN_DIR)/write_def.log 2>&1
	! python3 scripts/check_floorplan.py --def $(CHECK_FLOORPLAN_DIR)/floorplan_faults.def --flow flow --package rtl/vailima_pkg.sv \
	  > $(CHECK_FLOORPLAN_DIR)/check.log
	grep -q "^FAIL utilization .* below the 46%" $(CHECK_FLOORPLAN_DIR)/check.log
	grep -q "^FAIL bank 3 is FS" $(CHECK_FLOORPLAN_DIR)/check.log
	grep -q "^FAIL chain 20 has 0 flops" $(CHECK_FLOORPLAN_DIR)/check.log
	grep -q "^FAIL die 366.282 x 245.700 um, the frozen die" $(CHECK_FLOORPLAN_DIR)/check.log
	grep -q "^FAIL spare flop spare_fault_11 drives" $(CHECK_FLOORPLAN_DIR)/check.log
	@echo "the floorplan check rejects tests/cases/floorplan_faults.tcl as expected"

# constraints and taps before routing
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

# flow checks on the global placement: constraints in both modes, endpoints, macros and supplies
GLOBAL_PLACE_DB = $(RESULTS_DIR)/3_global_place.odb
CHECK_FLOW_DIR = $(BUILD_DIR)/check_flow

.PHONY: check-flow check-flow-negative
check-flow: $(GLOBAL_PLACE_DB)
	mkdir -p $(CHECK_FLOW_DIR)
	CHECK_DB=$< CHECK_SDC=constraints/func.sdc $(PNR_RUN) flow/check_flow.tcl > $(CHECK_FLOW_DIR)/func.log 2>&1 \
	  || (grep -E "^FAIL|^Error|check_flow" $(CHECK_FLOW_DIR)/func.log; exit 1)
	CHECKS=sdc CHECK_DB=$< CHECK_SDC=constraints/shift.sdc $(PNR_RUN) flow/check_flow.tcl > $(CHECK_FLOW_DIR)/shift.log 2>&1 \
	  || (grep -E "^FAIL|^Error|check_flow" $(CHECK_FLOW_DIR)/shift.log; exit 1)
	grep -h "check_flow" $(CHECK_FLOW_DIR)/func.log $(CHECK_FLOW_DIR)/shift.log

# each case must fail its own check, with the fault named
check-flow-negative: $(GLOBAL_PLACE_DB) $(CELLS_DIR)/dont_use.txt
	mkdir -p $(CHECK_FLOW_DIR)
	! CHECKS=endpoints CHECK_NETLIST=tests/cases/unclocked_flop.v CHECK_TOP=unclocked_flop CHECK_SDC=tests/cases/unclocked_flop.sdc \
	  $(PNR_RUN) flow/check_flow.tcl > $(CHECK_FLOW_DIR)/unclocked_flop.log 2>&1
	grep -q "^FAIL endpoints" $(CHECK_FLOW_DIR)/unclocked_flop.log
	! CHECKS=sdc CHECK_NETLIST=tests/cases/unclocked_flop.v CHECK_TOP=unclocked_flop CHECK_SDC=tests/cases/missing_port.sdc \
	  $(PNR_RUN) flow/check_flow.tcl > $(CHECK_FLOW_DIR)/missing_port.log 2>&1
	grep -q "^FAIL tests/cases/missing_port.sdc.*q_late" $(CHECK_FLOW_DIR)/missing_port.log
	! CHECKS=macros CHECK_DB=$(GLOBAL_PLACE_DB) CHECK_EDIT=tests/cases/macro_faults.tcl CHECK_SDC= \
	  $(PNR_RUN) flow/check_flow.tcl > $(CHECK_FLOW_DIR)/macro_faults.log 2>&1
	grep -Eq "^FAIL macro .*bank[^0-9]+1[^0-9].* pin .* is off the M4 tracks" $(CHECK_FLOW_DIR)/macro_faults.log
	grep -Eq "^FAIL macro .*bank[^0-9]+3[^0-9].* is MX" $(CHECK_FLOW_DIR)/macro_faults.log
	grep -Eq "^FAIL macro .*bank[^0-9]+(8|9)[^0-9].* overlaps .*bank[^0-9]+(8|9)[^0-9]" $(CHECK_FLOW_DIR)/macro_faults.log
	grep -q "^FAIL macro .*table_hi.* lies outside the core" $(CHECK_FLOW_DIR)/macro_faults.log
	! CHECKS=supply CHECK_DB=$(GLOBAL_PLACE_DB) CHECK_EDIT=tests/cases/supply_open.tcl CHECK_SDC= \
	  $(PNR_RUN) flow/check_flow.tcl > $(CHECK_FLOW_DIR)/supply_open.log 2>&1
	grep -q "^FAIL supply pin .*/VDD is not on a POWER net" $(CHECK_FLOW_DIR)/supply_open.log
	grep -q "^FAIL supply pin .*u_ram/VSS is not on a GROUND net" $(CHECK_FLOW_DIR)/supply_open.log
	@echo "the flow checks reject every case in tests/cases as expected"

# netlist of a stage
$(RESULTS_DIR)/%.v: $(RESULTS_DIR)/%.odb flow/write_netlist.tcl
	mkdir -p $(LOG_DIR)
	STAGE_DB=$< STAGE_NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $(LOG_DIR)/$*_netlist.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/$*_netlist.log; exit 1)

# utilization and SLVT share of the placed design
.PHONY: check-placed
check-placed: check-cells-placed check-floorplan

# clock tree, routing and hand-off; every stage from here on times the slow and fast corners
CORNER_SETUP = flow/corners.tcl $(CELLS_DIR)/dont_use.txt $(FUNC_SDC_FILES)

.PHONY: cts global_route detail_route eco finish gds routed_image

cts: $(RESULTS_DIR)/5_cts.odb
$(eval $(call stage_stamp,5_cts,$(RESULTS_DIR)/4_place.odb flow/cts.tcl flow/scan_order.tcl $(CORNER_SETUP)))
$(RESULTS_DIR)/5_cts.odb: $(STAMP_DIR)/5_cts.sha
	$(call run_stage,flow/cts.tcl,5_cts)

global_route: $(RESULTS_DIR)/6_global_route.odb
$(eval $(call stage_stamp,6_global_route,$(RESULTS_DIR)/5_cts.odb flow/global_route.tcl $(CORNER_SETUP)))
$(RESULTS_DIR)/6_global_route.odb: $(STAMP_DIR)/6_global_route.sha
	$(call run_stage,flow/global_route.tcl,6_global_route)

detail_route: $(RESULTS_DIR)/7_route.odb
$(eval $(call stage_stamp,7_route,$(RESULTS_DIR)/6_global_route.odb flow/detail_route.tcl $(CORNER_SETUP)))
$(RESULTS_DIR)/7_route.odb: $(STAMP_DIR)/7_route.sha
	$(call run_stage,flow/detail_route.tcl,7_route)

eco: $(RESULTS_DIR)/7_eco.odb
$(eval $(call stage_stamp,7_eco,$(RESULTS_DIR)/7_route.odb flow/eco.tcl $(CORNER_SETUP)))
$(RESULTS_DIR)/7_eco.odb: $(STAMP_DIR)/7_eco.sha
	$(call run_stage,flow/eco.tcl,7_eco)

finish: $(FINAL_DEF)
ifeq ($(ECO_BASE_DIR),)
$(eval $(call stage_stamp,8_finish,$(RESULTS_DIR)/7_eco.odb flow/finish.tcl $(CORNER_SETUP)))
$(FINAL_DEF) $(RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/$(DESIGN)_final.v $(RESULTS_DIR)/$(DESIGN).spef &: \
  $(STAMP_DIR)/8_finish.sha
	$(call run_stage,flow/finish.tcl,8_finish)
else
# a functional change made on the routed database of the last release: that release is rebuilt in
# a folder of its own from its RTL, the current RTL with the change taken back out
BASE_RTL_DIR = $(ECO_BASE_DIR)/rtl
BASE_RESULTS_DIR = $(ECO_BASE_DIR)/pnr/results
BASE_RTL_FILES = $(addprefix $(BASE_RTL_DIR)/,$(notdir $(RTL_FILES)))
ECO_DIR = $(BUILD_DIR)/eco
ECO_GUIDES = $(BASE_RESULTS_DIR)/route.guide
ECO_PATCH = $(ECO_DIR)/patch.tcl
export ECO_GUIDES ECO_PATCH ECO_PREFIX

$(eval $(call stage_stamp,base_rtl,$(RTL_FILES) $(ECO_RTL_PATCH) $(ECO_BASE_SUMS)))
$(BASE_RTL_DIR)/sums.txt: $(STAMP_DIR)/base_rtl.sha
	rm -rf $(BASE_RTL_DIR)
	mkdir -p $(BASE_RTL_DIR)
	cp $(RTL_FILES) $(BASE_RTL_DIR)/
	patch -R -s -p2 -d $(BASE_RTL_DIR) < $(ECO_RTL_PATCH)
	cd $(BASE_RTL_DIR) && sha256sum -c --quiet $(CURDIR)/$(ECO_BASE_SUMS)
	cd $(BASE_RTL_DIR) && sha256sum *.sv > sums.txt

.PHONY: base
base: $(BASE_RTL_DIR)/sums.txt
	$(MAKE) finish $(BASE_VIEWS) BUILD_DIR=$(ECO_BASE_DIR) $(ECO_BASE_ARGS) RTL_FILES="$(BASE_RTL_FILES)" \
	  NETLIST=$(ECO_BASE_DIR)/synth/$(DESIGN).v

$(BASE_RESULTS_DIR)/8_final.odb $(BASE_RESULTS_DIR)/$(DESIGN)_final.v $(BASE_RESULTS_DIR)/$(DESIGN).def \
  $(BASE_RESULTS_DIR)/route.guide: base

# the logic that the new RTL's netlist has and the release's routed netlist lacks, proved equal
# once patched, registers matched by name
$(eval $(call stage_stamp,9_patch,$(SYNTH_DIR)/$(DESIGN).v $(BASE_RESULTS_DIR)/$(DESIGN)_final.v scripts/eco_diff.py))
$(ECO_PATCH): $(STAMP_DIR)/9_patch.sha
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_diff.py --new $(SYNTH_DIR)/$(DESIGN).v --routed $(BASE_RESULTS_DIR)/$(DESIGN)_final.v \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --hold scan_en=0 --skip-output scan_out --prefix $(ECO_PREFIX) $(ECO_DIFF_ARGS) \
	  $(foreach drive,1 2 3,$(foreach flavour,R L,--scan-cell DFFHQNx$(drive)_ASAP7_75t_$(flavour)=SDFHx$(drive)_ASAP7_75t_$(flavour))) \
	  --work $(ECO_DIR) --patch $@ --report $(ECO_DIR)/patch.rpt

ifeq ($(ECO_KIND),metal)
# a change in metal alone: the new logic goes onto spare cells of the release, and only the nets
# that it touches are routed again, in a scratch copy where every other net is held
ECO_SPARE_KINDS = INVx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1 OA21x2 BUFx4
ECO_DIFF_ARGS = --rectify --keep-unloaded --spare-prefix spare_ \
  --spare-kinds $(subst $(space),$(comma),$(foreach kind,$(ECO_SPARE_KINDS),$(kind)_ASAP7_75t_R))

$(eval $(call stage_stamp,10_metal,$(BASE_RESULTS_DIR)/8_final.odb $(ECO_PATCH) flow/eco_metal.tcl \
  flow/eco_metal_route.tcl flow/splice_routes.py flow/eco_metal_finish.tcl $(CORNER_SETUP)))
$(FINAL_DEF) $(RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/$(DESIGN)_final.v $(RESULTS_DIR)/$(DESIGN).spef &: \
  $(STAMP_DIR)/10_metal.sha
	mkdir -p $(RESULTS_DIR)
	cp $(BASE_RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/8_start.odb
	$(call run_stage,flow/eco_metal.tcl,10_metal)
	$(call run_stage,flow/eco_metal_route.tcl,10_route)
	python3 flow/splice_routes.py --patched $(RESULTS_DIR)/10_patched.def --routed $(RESULTS_DIR)/10_routed.def \
	  --touched $(RESULTS_DIR)/10_touched.txt --out $(RESULTS_DIR)/10_final.def
	$(call run_stage,flow/eco_metal_finish.tcl,10_finish)
	rm $(RESULTS_DIR)/8_start.odb $(RESULTS_DIR)/10_patched.def $(RESULTS_DIR)/10_routed.def
else
# the change, the spare cells and the routes they need, on a copy of the release's database
$(eval $(call stage_stamp,9_change,$(BASE_RESULTS_DIR)/8_final.odb $(ECO_PATCH) flow/eco_change.tcl flow/spare_cells.tcl $(CORNER_SETUP)))
$(FINAL_DEF) $(RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/$(DESIGN)_final.v $(RESULTS_DIR)/$(DESIGN).spef &: \
  $(STAMP_DIR)/9_change.sha
	mkdir -p $(RESULTS_DIR)
	cp $(BASE_RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/8_start.odb
	$(call run_stage,flow/eco_change.tcl,9_change)
	rm $(RESULTS_DIR)/8_start.odb
endif
endif

# GDS: the cells' layouts merged under the routed DEF; the SRAMs have no layout in the kit
gds: $(FINAL_GDS)
$(eval $(call stage_stamp,9_gds,$(FINAL_DEF) flow/gds.py))
$(FINAL_GDS): $(STAMP_DIR)/9_gds.sha
	klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(FINAL_DEF) -rd out=$@ \
	  -rd srams="$(SRAM_CELLS)" > $(LOG_DIR)/9_gds.log 2>&1 || (tail -20 $(LOG_DIR)/9_gds.log; exit 1)

routed_image: $(BUILD_DIR)/$(DESIGN)_routed.png
$(BUILD_DIR)/$(DESIGN)_routed.png: $(FINAL_DEF) flow/image.tcl flow/image_layout.tcl
	IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl \
	  > $(LOG_DIR)/routed_image.log 2>&1 || (tail -20 $(LOG_DIR)/routed_image.log; exit 1)

# the netlist comparison on a small case: it must copy the new gate and prove the patch, and must
# fail when a copied cell is left out
ECO_CASE_DIR = $(BUILD_DIR)/eco_case
ECO_CASE = python3 scripts/eco_diff.py --new tests/cases/eco_new.v --routed tests/cases/eco_routed.v \
  $(addprefix --lib ,$(SYNTH_LIBS)) --hold scan_en=0 --prefix eco --work $(ECO_CASE_DIR)
.PHONY: eco-diff-case eco-diff-negative
eco-diff-case:
	mkdir -p $(ECO_CASE_DIR)
	$(ECO_CASE) --patch $(ECO_CASE_DIR)/patch.tcl --report $(ECO_CASE_DIR)/patch.rpt > $(ECO_CASE_DIR)/case.log
	grep -q "^added eco_cell_[0-9]* XOR2x2_ASAP7_75t_R" $(ECO_CASE_DIR)/patch.rpt
	grep -q "^removed g3" $(ECO_CASE_DIR)/patch.rpt
	tail -1 $(ECO_CASE_DIR)/patch.rpt

eco-diff-negative:
	mkdir -p $(ECO_CASE_DIR)
	! $(ECO_CASE) --patch $(ECO_CASE_DIR)/dropped.tcl --report $(ECO_CASE_DIR)/dropped.rpt --drop-copied \
	  > $(ECO_CASE_DIR)/dropped.log 2>&1
	grep -q "still differs" $(ECO_CASE_DIR)/dropped.log
	@echo "the netlist comparison rejects a patch without its copied cell as expected"

# the change's cells and the spare clusters over the routed layout
ECO_IMAGE = $(BUILD_DIR)/$(DESIGN)_eco.png
.PHONY: eco_image
eco_image: $(ECO_IMAGE)
ifeq ($(ECO_KIND),metal)
$(ECO_IMAGE): $(FINAL_DEF) flow/metal_image.tcl flow/image_layout.tcl flow/draw_image.py
	mkdir -p $(LOG_DIR)
	IMAGE_DEF=$(FINAL_DEF) IMAGE_SHAPES=$(basename $@).shapes openroad -exit -no_init flow/metal_image.tcl \
	  > $(LOG_DIR)/eco_image.log 2>&1 || (tail -20 $(LOG_DIR)/eco_image.log; exit 1)
	grep "^metal_image:" $(LOG_DIR)/eco_image.log
	$(call draw_image,$@,metal,800)
else
$(ECO_IMAGE): $(FINAL_DEF) $(ECO_BASE_DIR)/pnr/results/$(DESIGN).def flow/eco_image.tcl flow/image_layout.tcl \
  flow/draw_image.py
	mkdir -p $(LOG_DIR)
	IMAGE_DEF=$(FINAL_DEF) IMAGE_START_DEF=$(ECO_BASE_DIR)/pnr/results/$(DESIGN).def IMAGE_SHAPES=$(basename $@).shapes \
	  ECO_PREFIX=$(ECO_PREFIX) openroad -exit -no_init \
	  flow/eco_image.tcl > $(LOG_DIR)/eco_image.log 2>&1 || (tail -20 $(LOG_DIR)/eco_image.log; exit 1)
	grep "^eco_image:" $(LOG_DIR)/eco_image.log
	$(call draw_image,$@,eco,800)
endif

# cells by unit and kind after synthesis, placement and routing
.PHONY: cell-breakdown
cell-breakdown: $(NETLIST) $(PLACED_DEF) $(RESULTS_DIR)/$(DESIGN)_final.v
	for netlist in $^; do python3 scripts/cell_breakdown.py --rst $$netlist || exit 1; done

# hand-off views, all from the routed database, in one folder
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEWS = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_lvs.v $(VIEWS_DIR)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef $(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) $(VIEWS_DIR)/approved.txt
VIEW_CHECKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORTS_DIR)/views_check_$(mode)_$(corner).rpt))
export VIEWS_DIR

.PHONY: views
views: $(VIEWS) $(VIEW_CHECKS)

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/approved.txt: $(CELLS_DIR)/approved.txt
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# netlists, abstract and parasitics
$(eval $(call stage_stamp,views,$(RESULTS_DIR)/8_final.odb flow/views.tcl flow/corners.tcl))
$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_lvs.v $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_slow.spef &: \
  $(STAMP_DIR)/views.sha
	$(call run_stage,flow/views.tcl,views)

# the kit has one set of extraction rules, so every corner gets the same parasitics, as in the
# sign-off command
$(VIEWS_DIR)/$(DESIGN)_typical.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef: $(VIEWS_DIR)/$(DESIGN)_slow.spef
	cp $< $@

# timing views, one session a corner, since a view written with several corners loaded mixes them;
# each session also compares the view's arcs with the block's own paths
$(eval $(call stage_stamp,views_timing,flow/views_timing.tcl $(CORNER_SETUP)))
$(VIEWS_DIR)/$(DESIGN)_%.lib $(REPORTS_DIR)/views_arrival_%.txt $(REPORTS_DIR)/views_timing_%.rpt: \
  $(VIEWS_DIR)/$(DESIGN)_%.spef $(STAMP_DIR)/views_timing.sha
	mkdir -p $(LOG_DIR)
	PNR_CORNERS=$* $(PNR_RUN) flow/views_timing.tcl > $(LOG_DIR)/views_$*.log 2>&1 \
	  || (tail -40 $(LOG_DIR)/views_$*.log; exit 1)

# the SoC's constraints by mode, generated from the block's, and each read alone at every corner
VIEW_ARRIVALS = $(foreach corner,$(VIEW_CORNERS),$(REPORTS_DIR)/views_arrival_$(corner).txt)
$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc constraints/common.sdc constraints/scan_chains.tcl flow/views_sdc.tcl \
  $(VIEWS_DIR)/$(DESIGN).v $(VIEW_ARRIVALS)
	tclsh flow/views_sdc.tcl $< $(VIEWS_DIR)/$(DESIGN).v $@ $(VIEW_ARRIVALS)

# the generator must refuse a constraint on an inner pin
.PHONY: views-sdc-negative
views-sdc-negative: flow/views_sdc.tcl tests/cases/views_inner_pin.sdc tests/cases/unclocked_flop.v
	mkdir -p $(BUILD_DIR)/views_negative
	echo "clk 100.0" > $(BUILD_DIR)/views_negative/views_arrival_slow.txt
	! tclsh flow/views_sdc.tcl tests/cases/views_inner_pin.sdc tests/cases/unclocked_flop.v \
	  $(BUILD_DIR)/views_negative/inner_pin.sdc $(BUILD_DIR)/views_negative/views_arrival_slow.txt \
	  > $(BUILD_DIR)/views_negative/inner_pin.log 2>&1
	grep -q "^set_case_analysis on pin:first/D: the SoC's constraints name ports only" $(BUILD_DIR)/views_negative/inner_pin.log
	@echo "the SoC constraint generator rejects tests/cases/views_inner_pin.sdc as expected"

define view_check
$(REPORTS_DIR)/views_check_$(1)_$(2).rpt: $(VIEWS_DIR)/$(DESIGN)_$(1).sdc $(VIEWS_DIR)/$(DESIGN)_$(2).spef \
  $(STAMP_DIR)/views_timing.sha
	PNR_CORNERS=$(2) VIEWS_MODE=$(1) $(PNR_RUN) flow/views_timing.tcl > $(LOG_DIR)/views_check_$(1)_$(2).log 2>&1 \
	  || (tail -40 $(LOG_DIR)/views_check_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_check,$(mode),$(corner)))))

# the clock gates' enables (setup) and the inputs of the flops behind them (hold), one corner a session
GATE_DIR = $(BUILD_DIR)/gates
.PHONY: gate-report
gate-report: $(foreach corner,slow fast,$(GATE_DIR)/$(corner).rpt)
$(GATE_DIR)/%.rpt: $(RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/$(DESIGN).spef flow/gate_report.tcl
	mkdir -p $(GATE_DIR) $(LOG_DIR)
	PNR_CORNERS=$* GATE_REPORT=$@ $(PNR_RUN) flow/gate_report.tcl > $(LOG_DIR)/gates_$*.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/gates_$*.log; exit 1)
	grep "slack (" $@

# clock insertion and skew at each corner, one corner a session
CLOCK_DIR = $(BUILD_DIR)/clock
.PHONY: clock-report
clock-report: $(foreach corner,slow typical fast,$(CLOCK_DIR)/$(corner).rpt)
$(CLOCK_DIR)/%.rpt: $(RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/$(DESIGN).spef flow/clock_report.tcl
	mkdir -p $(CLOCK_DIR) $(LOG_DIR)
	PNR_CORNERS=$* CLOCK_REPORT=$@ $(PNR_RUN) flow/clock_report.tcl > $(LOG_DIR)/clock_$*.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/clock_$*.log; exit 1)

# power on the workload by group, from the sign-off run's folder, at its typical corner
POWER_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)
POWER_DIR = $(BUILD_DIR)/power
.PHONY: power-breakdown
power-breakdown: flow/power_breakdown.tcl scripts/power_breakdown.py
	mkdir -p $(POWER_DIR)
	POWER_SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) POWER_TABLE=$(POWER_DIR)/instances.tsv \
	  openroad -no_splash -no_init -threads 1 -exit flow/power_breakdown.tcl > $(POWER_DIR)/breakdown.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/breakdown.log; exit 1)
	python3 scripts/power_breakdown.py --table $(POWER_DIR)/instances.tsv \
	  --activity $(POWER_SIGNOFF_DIR)/activity/activity.tcl --report $(POWER_SIGNOFF_DIR)/report.json \
	  --limits signoff/$(DESIGN).limits.toml --json $(POWER_DIR)/breakdown.json > $(POWER_DIR)/breakdown.txt \
	  || (cat $(POWER_DIR)/breakdown.txt; exit 1)
	cat $(POWER_DIR)/breakdown.txt
