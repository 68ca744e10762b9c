# tail_guard outside the bench runs, with the model's TAIL rule on

TAIL_GUARD_BENCH = tb/vailima_model_pkg.sv tb/vailima_bfm_pkg.sv tb/vailima_tb.sv
TAIL_GUARD_ARGS = -I tb --timescale 1ns/1ps --top vailima_tb +test=tail_guard +tail_rule +error_limit=200
TAIL_GUARD_FIXED_DIR = $(BUILD_DIR)/tail_guard_fixed
TAIL_GUARD_FIXED_COMMIT = d5db1fb

# run_tail_guard: log name, RTL files
define run_tail_guard
	mkdir -p $(SIM_DIR)
	$(SIM_RUN) $(2) sim/*.sv $(TAIL_GUARD_BENCH) $(TAIL_GUARD_ARGS) > $(SIM_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E "^ERROR" $(SIM_DIR)/$(1).log | head -12; \
	  grep -E "errors$$|^BENCH" $(SIM_DIR)/$(1).log; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(SIM_DIR)/$(1).log
endef

.PHONY: tail-guard tail-guard-fixed

# a listed miss on release 1.2, whose RTL takes every TAIL write, so this target fails there
tail-guard: $(RTL_FILES) $(TAIL_GUARD_BENCH) tb/vailima_tests.svh
	$(call run_tail_guard,tail_guard,$(RTL_FILES))

# the same test on a copy of the RTL with the TAIL check, which must pass; the copy must differ
# from the current RTL, or the target fails
tail-guard-fixed: $(RTL_FILES) $(TAIL_GUARD_BENCH) tb/vailima_tests.svh
	rm -rf $(TAIL_GUARD_FIXED_DIR)
	mkdir -p $(TAIL_GUARD_FIXED_DIR)/rtl
	cp $(RTL_FILES) $(TAIL_GUARD_FIXED_DIR)/rtl/
	git show $(TAIL_GUARD_FIXED_COMMIT):rtl/reg_file.sv > $(TAIL_GUARD_FIXED_DIR)/rtl/reg_file.sv
	grep -q "tail_allowed" $(TAIL_GUARD_FIXED_DIR)/rtl/reg_file.sv
	! cmp -s rtl/reg_file.sv $(TAIL_GUARD_FIXED_DIR)/rtl/reg_file.sv
	$(call run_tail_guard,tail_guard_fixed,$(addprefix $(TAIL_GUARD_FIXED_DIR)/,$(RTL_FILES)))
