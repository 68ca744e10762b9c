DESIGN = vailima_bdm
BUILD_DIR = build
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# the flow's platform files, where the machine does not say
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/flow.mk
-include model/model.mk

.PHONY: all test bench lint signoff clean

all: place

# RTL lint with the simulator's front end
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module $(DESIGN) $(RTL_FILES) sim/*.sv

# lock, design, testbench, coverage and mutants through the sign-off command
SIGNOFF_CORES ?= 12
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

# the checks of every landing
test: lint bench check-cells-negative reset-x reset-x-negative check-flow check-flow-negative equivalence \
  check-placed early

clean:
	rm -rf $(BUILD_DIR)/*
