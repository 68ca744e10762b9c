# the bank arbiter's unit testbench, on the RTL and on the arbiter that served the stream output first
ARBITER_DIR = $(BUILD_DIR)/arbiter
ARBITER_NEGATIVE_DIR = $(BUILD_DIR)/arbiter_negative
ARBITER_BENCH = tests/arbiter/bank_arbiter_tb.sv
ARBITER_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module bank_arbiter_tb -o bench

.PHONY: arbiter-check arbiter-check-negative
arbiter-check: rtl/vailima_pkg.sv rtl/bank_arbiter.sv $(ARBITER_BENCH)
	rm -rf $(ARBITER_DIR)
	mkdir -p $(ARBITER_DIR)
	verilator $(ARBITER_FLAGS) --Mdir $(ARBITER_DIR)/obj $^ > $(ARBITER_DIR)/build.log 2>&1 \
	  || (tail -20 $(ARBITER_DIR)/build.log; exit 1)
	$(ARBITER_DIR)/obj/bench +verilator+quiet > $(ARBITER_DIR)/bench.log 2>&1; status=$$?; \
	tail -25 $(ARBITER_DIR)/bench.log; \
	[ $$status = 0 ] && grep -q "^BENCH PASS" $(ARBITER_DIR)/bench.log

# the bench must build, then fail on the host class's round robin
arbiter-check-negative: rtl/vailima_pkg.sv tests/cases/bank_arbiter_output_first.sv $(ARBITER_BENCH)
	rm -rf $(ARBITER_NEGATIVE_DIR)
	mkdir -p $(ARBITER_NEGATIVE_DIR)
	verilator $(ARBITER_FLAGS) --Mdir $(ARBITER_NEGATIVE_DIR)/obj $^ > $(ARBITER_NEGATIVE_DIR)/build.log 2>&1 \
	  || (tail -20 $(ARBITER_NEGATIVE_DIR)/build.log; exit 1)
	! $(ARBITER_NEGATIVE_DIR)/obj/bench +verilator+quiet > $(ARBITER_NEGATIVE_DIR)/bench.log 2>&1
	tail -25 $(ARBITER_NEGATIVE_DIR)/bench.log
	grep -q "^BENCH FAIL" $(ARBITER_NEGATIVE_DIR)/bench.log
	grep -q "host round robin" $(ARBITER_NEGATIVE_DIR)/bench.log
