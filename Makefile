DESIGN = vailima_bdm
BUILD_DIR = build
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# release 2.0 is built from its RTL; a later change on its routed database sets ECO_BASE_DIR to the
# folder where the release is rebuilt, with ECO_KIND (metal or cells), ECO_RTL_PATCH and ECO_BASE_SUMS
ECO_BASE_DIR ?=
ECO_KIND ?= metal
ECO_PREFIX ?= eco
BASE_VIEWS ?= views
ECO_BASE_ARGS ?= ECO_BASE_DIR=

# the flow's platform files, where the machine does not say
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/flow.mk
include flow/views_compare.mk
-include model/model.mk
include tb/tail_guard.mk
include tests/bench/rates.mk
include tests/arbiter/arbiter.mk

.PHONY: all test bench lint signoff release clean mutant-proofs

all: place

# RTL lint with the simulator's front end
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module $(DESIGN) $(RTL_FILES) sim/*.sv

# Proofs that three surviving mutants change nothing at the ports, outside CI. Each mutated
# copy is made from the current RTL and must differ from it, or the target fails.
PROOF_DIR = $(BUILD_DIR)/proofs
PROOF_JOBS ?= 3
mutant-proofs:
	mkdir -p $(PROOF_DIR)
	sed -e 's/^module bank_move /module bank_move_mutant /' \
	  -e "s/accept_q <= 1'b0;/accept_q <= request_q \&\& !refuse;/" rtl/bank_move.sv > $(PROOF_DIR)/bank_move_mutant.sv
	grep -q "accept_q <= request_q && !refuse;" $(PROOF_DIR)/bank_move_mutant.sv
	sed -e 's/^module cfg_bridge /module cfg_bridge_mutant /' \
	  -e 's/ack_q & !request_q/ack_q \& request_q/' rtl/cfg_bridge.sv > $(PROOF_DIR)/cfg_bridge_mutant.sv
	! grep -q "ack_q & !request_q" $(PROOF_DIR)/cfg_bridge_mutant.sv
	for name in h2b_contexts h2b_walker h2b_writer; do sed -n '1,/^);/p' rtl/$$name.sv; echo endmodule; done > $(PROOF_DIR)/h2b_cut.sv
	for name in bank_move_accept h2b_order_room bridge_ack; do \
	  sby -f -j $(PROOF_JOBS) --prefix $(PROOF_DIR)/$$name tests/proofs/$$name.sby > $(PROOF_DIR)/$$name.log 2>&1 || { tail -20 $(PROOF_DIR)/$$name.log; exit 1; }; \
	  grep -E "DONE|summary: +(failed|reached|successful)" $(PROOF_DIR)/$$name.log; \
	done

# lock, design, testbench, coverage and mutants through the sign-off command
SIGNOFF_CORES ?= 12
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

# the checks of every landing
test: lint bench check-cells-negative reset-x reset-x-negative check-flow check-flow-negative equivalence \
  check-placed check-floorplan-negative early views-sdc-negative \
  views-compare-negative views-compare-case views-release-compare-negative pins-compare-negative \
  arbiter-check arbiter-check-negative

# the whole run's DRC windows and simulations share these cores; its peak memory was about 16 GB
SIGNOFF_LAYOUT_CORES ?= 10
FINAL_NETLIST = $(RESULTS_DIR)/$(DESIGN)_final.v

# release 1.2's routed layout, the start of the frozen comparison of ports and pin order; the
# comparison needs the layout's cells, so the pin extract that the floorplan reads does not serve
RELEASE_1_2_DEF = $(BUILD_DIR)/release-1.2/build/pnr/results/$(DESIGN).def
$(RELEASE_1_2_DEF):
	$(MAKE) release-1.2

# the whole level from RTL to GDS, the project's own scripts on the routed netlist, then the
# sign-off command; every part runs, and the target fails if any part failed
SIGNOFF_FLAGS ?=
signoff: gds views routed_image gates_image clock-report gate-report $(RELEASE_1_2_DEF)
	status=0; \
	$(if $(ECO_BASE_DIR),$(MAKE) views-compare || status=1;) \
	$(MAKE) scan-shift reset-x-netlist SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) scan-shift-negative reset-x-negative check-cells-negative || status=1; \
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt $(addprefix --macro ,$(SRAM_CELLS)) \
	  --slvt-max-pct 32 $(FINAL_DEF) || status=1; \
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --flow flow --package rtl/vailima_pkg.sv || status=1; \
	$(MAKE) check-floorplan-negative || status=1; \
	$(MAKE) views-release-compare || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_LAYOUT_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) power-breakdown || status=1; \
	exit $$status

# the release bars on the signed-off build, with reports of their own; nothing may stand open
RELEASE_OUT ?= $(BUILD_DIR)/release
release:
	signoff run $(SIGNOFF_CONFIG) --release --out $(RELEASE_OUT) -j $(SIGNOFF_LAYOUT_CORES)

# an earlier release, rebuilt to GDS from its own commit in a folder of its own
RELEASE_COMMITS = 1.0:bb53584 1.1:773801b 1.2:2312223
RELEASE_BUILD = $(BUILD_DIR)/release-$*
.PHONY: release-1.0 release-1.1 release-1.2
release-1.0 release-1.1 release-1.2: release-%:
	rm -rf $(RELEASE_BUILD)
	mkdir -p $(RELEASE_BUILD)/source $(RELEASE_BUILD)/build
	git archive $(patsubst $*:%,%,$(filter $*:%,$(RELEASE_COMMITS))) | tar -x -C $(RELEASE_BUILD)/source
	$(MAKE) -C $(RELEASE_BUILD)/source gds BUILD_DIR=$(abspath $(RELEASE_BUILD)/build) THREADS=$(THREADS)

clean:
	rm -rf $(BUILD_DIR)/*
