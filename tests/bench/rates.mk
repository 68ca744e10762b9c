# rate runs of the second testbench at 12 banks, outside sign-off, whose benches may not set a
# parameter: the bench is built from a copy of the RTL with a NUM_BANKS default of 12, and the
# copy must differ from the RTL, or the target fails
RATES_12_DIR = $(BUILD_DIR)/rates_12
# each case: name, round trip, packet size code, both hosts on every cycle; three inbound seeds,
# one where the hosts send on every cycle and no seed is drawn
RATES_12_CASES = long_both:480:5:0 short_4k_both:64:5:0 short_both:64:3:0 flood:64:5:1 flood_long:480:5:1
RATES_12_SEEDS = 1 2 3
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
	status=0; \
	for case in $(RATES_12_CASES); do \
	  set -- $$(echo $$case | tr : ' '); name=$$1; latency=$$2; mps=$$3; flood=$$4; \
	  for seed in $(RATES_12_SEEDS); do \
	    if [ $$flood = 1 ] && [ $$seed != 1 ]; then continue; fi; \
	    log=$(RATES_12_DIR)/rate_$${name}_$$seed.log; \
	    $(RATES_12_DIR)/obj/bench +verilator+seed+1 +test=rate +latency=$$latency +mps=$$mps +inbound=1 \
	      +flood=$$flood +rate_seed=$$seed +banks=12 +period_ns=0.943 > $$log 2>&1 \
	      && grep -q "^BENCH PASS" $$log || status=1; \
	    grep -E "^RATE|^BENCH" $$log | sed "s/^RATE rate /RATE rate_$$name /"; \
	  done; \
	done; \
	exit $$status
