# protocol models: make model checks both, make model-faults shows that each
# fault switch of a model is found

MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 2
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_NAMES := ownership table_pipeline

OWNERSHIP_FAULTS := EARLY_RECORD NO_SPARE_RETURN NO_SPARE_CREDIT BURST_SPANS_PACKETS WHOLE_COMMAND_HANDOVER RESERVE_WITHOUT_PACKET_LIMIT
TABLE_PIPELINE_FAULTS := NO_LIST_GUARD NO_GRANT_BYPASS LIST_FROM_RESET PUSH_BEFORE_WRITE_COUNTS PUSH_COUNTED_WHILE_LEAVING

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found; install the Debian package rumur"; exit 1; }
	@command -v gcc >/dev/null || { echo "model: gcc not found"; exit 1; }

# each model must report no error within the time limit
model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection off model/$$name.m --output $(MODEL_BUILD)/$$name.c || exit 1; \
	  gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then echo "model $$name: did not finish in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	  echo "model $$name: passed, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log), $$seconds s"; \
	done

# each fault switch, set alone, must give an error trace within the time limit
model-faults: model-tools
	@mkdir -p $(MODEL_BUILD)
	@for pair in $(foreach f,$(OWNERSHIP_FAULTS),ownership:$(f)) $(foreach f,$(TABLE_PIPELINE_FAULTS),table_pipeline:$(f)); do \
	  name=$${pair%%:*}; fault=$${pair##*:}; variant=$(MODEL_BUILD)/$$name-$$fault; \
	  sed "s/^  $$fault: false;/  $$fault: true;/" model/$$name.m > $$variant.m; \
	  grep -q "^  $$fault: true;" $$variant.m || { echo "model $$name: no fault switch $$fault"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection off $$variant.m --output $$variant.c || exit 1; \
	  gcc $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model $$name with $$fault: did not finish"; exit 1; fi; \
	  if [ $$status -eq 0 ]; then echo "model $$name with $$fault: no error found"; exit 1; fi; \
	  echo "model $$name with $$fault: $$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property .* violated' $$variant.log | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //')"; \
	done
