# timing views of this build against the previous release's, corner by corner
# a metal-only change is bounded by the integrator's port budgets for delays
VIEWS_COMPARE_MAX_PS = 10
# transitions at the largest table loads are set by the pin's own capacitance, so this bound is in percent
VIEWS_COMPARE_MAX_TRANSITION_PCT = 10
VIEWS_COMPARE_CORNERS = slow typical fast
VIEWS_COMPARE_CASE_DIR = $(BUILD_DIR)/views_compare_case

.PHONY: views-compare views-compare-negative views-compare-case
# the views are left out of the prerequisites, because with VIEWS_DIR or ECO_BASE_DIR set to another
# release's build make would rebuild that release from this checkout; a missing view fails the script
views-compare: scripts/compare_views.py
	mkdir -p $(REPORTS_DIR)
	python3 scripts/compare_views.py --max-ps $(VIEWS_COMPARE_MAX_PS) \
	  --max-transition-pct $(VIEWS_COMPARE_MAX_TRANSITION_PCT) --report $(REPORTS_DIR)/views_compare.txt \
	  $(foreach corner,$(VIEWS_COMPARE_CORNERS),\
	    --pair $(ECO_BASE_DIR)/views/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).lib)

# the case removes an arc, turns an input into an output, moves one delay point by 20 ps and raises a
# transition table by 30%
views-compare-negative: scripts/compare_views.py tests/cases/views_old.lib tests/cases/views_new.lib
	mkdir -p $(VIEWS_COMPARE_CASE_DIR)
	! python3 scripts/compare_views.py --max-ps 10 --max-transition-pct 10 \
	  --pair tests/cases/views_old.lib tests/cases/views_new.lib --report $(VIEWS_COMPARE_CASE_DIR)/report.txt > $(VIEWS_COMPARE_CASE_DIR)/compare.log 2>&1
	grep -qxF "FAIL: arc count[1] rising_edge from clk sdf_cond 1'b1 only in the old file (removed)" \
	  $(VIEWS_COMPARE_CASE_DIR)/compare.log
	grep -qxF "FAIL: direction of pin ready changed from input to output" $(VIEWS_COMPARE_CASE_DIR)/compare.log
	grep -qxF "FAIL: arc data_out rising_edge from clk differs by 20.00 ps in cell_rise, over the bound of 10 ps" \
	  $(VIEWS_COMPARE_CASE_DIR)/compare.log
	grep -qxF "FAIL: arc data_out rising_edge from clk sdf_cond 1'b1 differs by 30.00% in rise_transition, over the bound of 10%" \
	  $(VIEWS_COMPARE_CASE_DIR)/compare.log
	@echo "the views comparison rejects tests/cases/views_new.lib as expected"

# the case moves data_out's first load point with its capacitance, ends the setup check's clock slew
# axis lower and drops one load point of valid's fall transition, all with the same delays
# tight bounds, so that a point taken from the wrong segment or held at an axis end fails
views-compare-case: scripts/compare_views.py tests/cases/views_axes_old.lib tests/cases/views_axes_new.lib
	mkdir -p $(VIEWS_COMPARE_CASE_DIR)
	python3 scripts/compare_views.py --max-ps 0.1 --max-transition-pct 0.5 \
	  --pair tests/cases/views_axes_old.lib tests/cases/views_axes_new.lib --report $(VIEWS_COMPARE_CASE_DIR)/axes_report.txt \
	  > $(VIEWS_COMPARE_CASE_DIR)/axes.log 2>&1 || (cat $(VIEWS_COMPARE_CASE_DIR)/axes.log; exit 1)
	grep -qxF "  arc data_out rising_edge from clk: axes differ, compared at the old points in cell_fall cell_rise fall_transition rise_transition, total_output_net_capacitance(0.5,10,40) -> (0.55,10,40), extrapolated linearly to total_output_net_capacitance 0.5 outside the new axis" \
	  $(VIEWS_COMPARE_CASE_DIR)/axes.log
	grep -qxF "  arc data_in setup_rising from clk: axes differ, compared at the old points in fall_constraint rise_constraint, related_pin_transition(10,80) -> (10,60), extrapolated linearly to related_pin_transition 80 outside the new axis" \
	  $(VIEWS_COMPARE_CASE_DIR)/axes.log
	grep -qxF "  arc valid rising_edge from clk: axes differ, compared at the old points in fall_transition, total_output_net_capacitance(0.5,5,10,40) -> (0.5,10,40)" \
	  $(VIEWS_COMPARE_CASE_DIR)/axes.log
	@echo "the views comparison passes tests/cases/views_axes_new.lib, whose axes differ, as expected"

# release 1.2's views, built by its own commit in the folder that make release-1.2 rebuilt
# release 1.2 is a change in metal on release 1.1, so its views target first checks releases 1.0 and
# 1.1 in base and base11 of that folder. The stamps there hold absolute paths: a folder that is moved
# or copied needs its stamps' paths rewritten, or every stage of the three releases runs again.
RELEASE_1_2_BUILD = $(BUILD_DIR)/release-1.2/build
RELEASE_1_2_VIEWS_DIR = $(RELEASE_1_2_BUILD)/views
RELEASE_1_2_VIEWS = $(RELEASE_1_2_VIEWS_DIR)/$(DESIGN).lef \
  $(foreach corner,$(VIEWS_COMPARE_CORNERS),$(RELEASE_1_2_VIEWS_DIR)/$(DESIGN)_$(corner).lib)

.PHONY: release-1.2-views views-release-compare views-release-compare-negative pins-compare-negative
release-1.2-views: $(RELEASE_1_2_VIEWS)
$(RELEASE_1_2_VIEWS) &: $(RELEASE_1_2_BUILD)/pnr/results/$(DESIGN).def
	$(MAKE) -C $(BUILD_DIR)/release-1.2/source views BUILD_DIR=$(abspath $(RELEASE_1_2_BUILD)) THREADS=$(THREADS)

# release 2.0 against release 1.2: the pins, buses and arcs must be the same and the pins keep their
# names, layers, edges and order; delays, transitions and coordinates are reported without a bound
# the delays are also read at the port budgets' load
VIEWS_RELEASE_LOAD_FF = 10
views-release-compare: scripts/compare_views.py scripts/compare_pins.py $(RELEASE_1_2_VIEWS)
	mkdir -p $(REPORTS_DIR)
	status=0; \
	python3 scripts/compare_views.py --unbounded --load $(VIEWS_RELEASE_LOAD_FF) \
	  --report $(REPORTS_DIR)/views_release_compare.txt \
	  $(foreach corner,$(VIEWS_COMPARE_CORNERS),\
	    --pair $(RELEASE_1_2_VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	  > $(REPORTS_DIR)/views_release_compare.log 2>&1 || status=1; \
	python3 scripts/compare_pins.py --report $(REPORTS_DIR)/pins_release_compare.txt \
	  $(RELEASE_1_2_VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).lef > $(REPORTS_DIR)/pins_release_compare.log 2>&1 \
	  || status=1; \
	grep -hE "^(FAIL|summary|differences in [^,]+, [^,]+: )|comparison (passed|failed)" \
	  $(REPORTS_DIR)/views_release_compare.txt $(REPORTS_DIR)/pins_release_compare.txt; \
	exit $$status

# the case removes a pin and an arc and reverses a bus, and moves a delay by 60 ps and a transition
# by 40%, which the comparison without bounds must report and not fail on
views-release-compare-negative: scripts/compare_views.py tests/cases/views_old.lib tests/cases/views_release_new.lib
	mkdir -p $(VIEWS_COMPARE_CASE_DIR)
	! python3 scripts/compare_views.py --unbounded --load 10 --pair tests/cases/views_old.lib tests/cases/views_release_new.lib \
	  --report $(VIEWS_COMPARE_CASE_DIR)/release_report.txt > $(VIEWS_COMPARE_CASE_DIR)/release.log 2>&1
	grep -qxF "FAIL: pin ready only in the old file (removed)" $(VIEWS_COMPARE_CASE_DIR)/release.log
	grep -qxF "FAIL: arc data_in hold_rising from clk only in the old file (removed)" $(VIEWS_COMPARE_CASE_DIR)/release.log
	grep -qxF "FAIL: bus type count changed its bit_from from 1 to 0" $(VIEWS_COMPARE_CASE_DIR)/release.log
	grep -qxF "FAIL: pin order differs from position 4: pin count[1] -> pin count[0]" $(VIEWS_COMPARE_CASE_DIR)/release.log
	grep -qF "differences in delay, views_case_slow: 8 arcs with delay or constraint tables, largest +60.00 ps at data_out rising_edge from clk (cell_rise)" \
	  $(VIEWS_COMPARE_CASE_DIR)/release_report.txt
	grep -qF "  +56.40 ps  data_out rising_edge from clk  (rise_transition, +40.00%)" $(VIEWS_COMPARE_CASE_DIR)/release_report.txt
	! grep -q "over the bound" $(VIEWS_COMPARE_CASE_DIR)/release.log
	@echo "the views comparison without bounds rejects tests/cases/views_release_new.lib as expected"

# the case removes one pin, adds one, changes a layer, moves a pin to another edge and swaps two
# pins, all in a smaller outline; pin e only moves along its edge and must pass
pins-compare-negative: scripts/compare_pins.py tests/cases/pins_old.lef tests/cases/pins_new.lef
	mkdir -p $(VIEWS_COMPARE_CASE_DIR)
	! python3 scripts/compare_pins.py tests/cases/pins_old.lef tests/cases/pins_new.lef > $(VIEWS_COMPARE_CASE_DIR)/pins.log 2>&1
	grep -qxF "FAIL: pin b only in the old abstract (removed)" $(VIEWS_COMPARE_CASE_DIR)/pins.log
	grep -qxF "FAIL: pin d only in the new abstract (added)" $(VIEWS_COMPARE_CASE_DIR)/pins.log
	grep -qxF "FAIL: layer of pin clk changed from M4 to M6" $(VIEWS_COMPARE_CASE_DIR)/pins.log
	grep -qxF "FAIL: pin c moved from the north edge to the south" $(VIEWS_COMPARE_CASE_DIR)/pins.log
	grep -qxF "FAIL: pin order on the west edge differs from position 0 (a[0] -> a[1]), 2 pins out of place" \
	  $(VIEWS_COMPARE_CASE_DIR)/pins.log
	grep -qxF "pin comparison failed: 5 faults" $(VIEWS_COMPARE_CASE_DIR)/pins.log
	@echo "the pin comparison rejects tests/cases/pins_new.lef as expected"
