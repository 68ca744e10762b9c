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
