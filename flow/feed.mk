FEED_DEF ?= $(BUILD_DIR)/7_placed.def
FEED_CONFIG = signoff/dpd.toml
FEED_DIR = $(BUILD_DIR)/feed_points

# writes the feed points from DEF $(1) into a copy $(2) of the configuration, or into the configuration itself
feed_points = python3 scripts/feed_points.py --def $(1) --nets $(POWER_NET) $(GROUND_NET) --config $(if $(3),$(3),$(FEED_CONFIG)) --out $(2)

# feed points of the ir check, written into the configuration
feed-points: $(BUILD_DIR)/7_placed.odb
	$(call feed_points,$(FEED_DEF),$(FEED_CONFIG))

# the committed points must equal those of the placed design
feed-points-check: $(BUILD_DIR)/7_placed.odb
	mkdir -p $(FEED_DIR)
	$(call feed_points,$(FEED_DEF),$(FEED_DIR)/dpd.toml)
	diff -u $(FEED_CONFIG) $(FEED_DIR)/dpd.toml

# a moved strap must fail the comparison on its two points alone, and a slanted one must stop the script
feed-points-check-bad: $(BUILD_DIR)/7_placed.odb
	mkdir -p $(FEED_DIR)
	sed -f tests/cases/feed_points_moved.sed $(FEED_DEF) > $(FEED_DIR)/moved.def
	! cmp -s $(FEED_DEF) $(FEED_DIR)/moved.def
	! { $(call feed_points,$(FEED_DIR)/moved.def,$(FEED_DIR)/moved.toml) && \
	    diff -u $(FEED_CONFIG) $(FEED_DIR)/moved.toml; } > $(FEED_DIR)/moved.txt
	cat $(FEED_DIR)/moved.txt
	test $$(grep -c '^-    \["met5", ' $(FEED_DIR)/moved.txt) -eq 1
	test $$(grep -c '^+    \["met5", ' $(FEED_DIR)/moved.txt) -eq 1
	sed -f tests/cases/feed_points_slanted.sed $(FEED_DEF) > $(FEED_DIR)/slanted.def
	! $(call feed_points,$(FEED_DIR)/slanted.def,$(FEED_DIR)/slanted.toml) 2> $(FEED_DIR)/slanted.txt
	cat $(FEED_DIR)/slanted.txt
	grep -q '^FAIL  .*: a met5 strap that is not horizontal' $(FEED_DIR)/slanted.txt

.PHONY: feed-points feed-points-check feed-points-check-bad
