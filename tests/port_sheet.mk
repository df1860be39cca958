SLOW_LANE = 3
SLOW_LANE_STAGE = feedback_lane_slow
SLOW_LANE_SHEET = $(BACKEND_REPORTS)/port_sheet_pairing_bad.txt

$(BACKEND_DIR)/$(SLOW_LANE_STAGE).odb port-sheet-pairing-bad: FLOW_THREADS = $(BACKEND_THREADS)

# lane sizing with one lane slowed
$(BACKEND_DIR)/$(SLOW_LANE_STAGE).odb: $(BACKEND_DIR)/10_feedback_lanes.odb \
    $(call sums,tests/cases/feedback_lane_slow.tcl tests/port_sheet.mk $(BACKEND_INPUTS))
	$(call backend_logged,$(SLOW_LANE_STAGE),SLOW_LANE=$(SLOW_LANE) $(PLACE_ROUTE) tests/cases/feedback_lane_slow.tcl)

# The slowed lane misses the window only where late data is held against the early clock and
# early data against the late clock. With data and clock of the same derate it stays inside at ss
# and ff, as the sheet's clock columns must show, so the sheet has to fail on this lane alone.
# The sheet is removed first because a failed timing session leaves the last one in place.
port-sheet-pairing-bad: $(BACKEND_DIR)/$(SLOW_LANE_STAGE).odb
	rm -f $(SLOW_LANE_SHEET)
	! python3 scripts/port_sheet.py --router "$(PLACE_ROUTE)" --stage $(SLOW_LANE_STAGE) \
	    --out $(SLOW_LANE_SHEET) $(DAC_BUDGET) $(FEEDBACK_BUDGET)
	grep -F ': fb_data_i[$(SLOW_LANE)] is ' $(SLOW_LANE_SHEET)
	! grep '^# FAIL' $(SLOW_LANE_SHEET) | grep -vF ': fb_data_i[$(SLOW_LANE)] is '
	awk -F '\t' -v port='fb_data_i[$(SLOW_LANE)]' -v window=$(lastword $(FEEDBACK_BUDGET)) ' \
	    FNR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
	    $$column["lane"] == "feedback" && $$column["port"] == port { \
	        gap = $$column["clock_late_ns"] - $$column["clock_early_ns"]; \
	        early = $$column["early_ns"] + gap; late = $$column["late_ns"] - gap; \
	        printf "%s %s stated %s %s same-derate %.3f %.3f\n", $$column["corner"], port, \
	            $$column["early_ns"], $$column["late_ns"], early, late; \
	        rows++; \
	        if (early > window || -early > window || late > window || -late > window) outside++ \
	    } \
	    END { exit !(rows == 2 && outside == 0) }' $(SLOW_LANE_SHEET).slow.tsv $(SLOW_LANE_SHEET).fast.tsv

backend-checks-bad: port-sheet-pairing-bad

.PHONY: port-sheet-pairing-bad
