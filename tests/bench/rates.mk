# rate runs of the second testbench at 12 banks, outside sign-off, whose benches may not set a
# parameter: the bench is built from a copy of the RTL with a NUM_BANKS default of 12, and the
# copy must differ from the RTL, or the target fails
RATES_12_DIR = $(BUILD_DIR)/rates_12
# each case: name, round trip, packet size code, both hosts on every cycle, number of runs; run N
# takes seed N for the inbound pattern and the data and phase N-1, which moves the reset length
# and the register writes
RATES_12_CASES = long_both:480:5:0:8 flood_long:480:5:1:8 short_4k_both:64:5:0:4 short_both:64:3:0:4 \
  flood:64:5:1:12
RATES_BENCH = tb/vailima_model_pkg.sv tb/vailima_bfm_pkg.sv tests/bench/vailima_reset_fill_tb.sv
RATES_MODELS = sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.sv
RATES_JOBS ?= 4

.PHONY: rates-12
rates-12: $(RTL_FILES) $(RATES_BENCH) $(RATES_MODELS)
	rm -rf $(RATES_12_DIR)
	mkdir -p $(RATES_12_DIR)/rtl
	cp $(RTL_FILES) $(RATES_12_DIR)/rtl/
	sed -i 's/^\(  parameter int NUM_BANKS = \)16$$/\112/' $(RATES_12_DIR)/rtl/vailima_bdm.sv
	! cmp -s rtl/vailima_bdm.sv $(RATES_12_DIR)/rtl/vailima_bdm.sv
	grep -q "^  parameter int NUM_BANKS = 12$$" $(RATES_12_DIR)/rtl/vailima_bdm.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -j $(RATES_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(RATES_12_DIR)/obj --top-module vailima_reset_fill_tb -o bench -Itb -Itests/bench \
	  $(RATES_MODELS) $(addprefix $(RATES_12_DIR)/,$(RTL_FILES)) $(RATES_BENCH) > $(RATES_12_DIR)/build.log 2>&1 \
	  || (tail -20 $(RATES_12_DIR)/build.log; exit 1)
	for case in $(RATES_12_CASES); do \
	  set -- $$(echo $$case | tr : ' '); \
	  for seed in $$(seq $$5); do echo $$1 $$2 $$3 $$4 $$seed; done; \
	done | xargs -P $(RATES_JOBS) -L 1 sh -c '$(RATES_12_DIR)/obj/bench +verilator+seed+$$4 +test=rate +latency=$$1 \
	  +mps=$$2 +inbound=1 +flood=$$3 +rate_seed=$$4 +phase=$$(($$4 - 1)) +banks=12 +period_ns=0.943 \
	  > $(RATES_12_DIR)/rate_$$0_$$4.log 2>&1; true'
	status=0; \
	for case in $(RATES_12_CASES); do \
	  set -- $$(echo $$case | tr : ' '); \
	  for seed in $$(seq $$5); do \
	    log=$(RATES_12_DIR)/rate_$${1}_$$seed.log; \
	    grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log || status=1; \
	    grep -E "^RATE" $$log | sed "s/^RATE rate /RATE rate_$$1 /" || { echo "rate_$${1} seed $$seed: no rate line"; status=1; }; \
	    grep -q "^BENCH PASS" $$log || echo "rate_$${1} seed $$seed: BENCH FAIL"; \
	  done; \
	done; \
	exit $$status
