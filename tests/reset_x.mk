RESET_X_DIR = build/reset-x
RESET_X_MODELS = --lib-dir $(LIB_DIR)/.. --sram-kit $(SRAM_KIT) --macros $(SRAM_MACROS)

# four-state reset check of the rtl
reset-x:
	python3 scripts/reset_x.py --simulator "$(SIMULATE)" $(RESET_X_MODELS) --work $(RESET_X_DIR)/good --rtl $(RTL_FILES)

# the bridge without the reset of its pready register must fail on apb_pready alone, in every case
RESET_X_BAD_FILE = rtl/apb_bridge.sv
RESET_X_BAD_COPY = $(RESET_X_DIR)/bad/$(notdir $(RESET_X_BAD_FILE))
reset-x-bad:
	mkdir -p $(RESET_X_DIR)/bad
	sed -f tests/cases/reset_x_bad.sed $(RESET_X_BAD_FILE) > $(RESET_X_BAD_COPY)
	! cmp -s $(RESET_X_BAD_FILE) $(RESET_X_BAD_COPY)
	! python3 scripts/reset_x.py --simulator "$(SIMULATE)" $(RESET_X_MODELS) --work $(RESET_X_DIR)/bad \
	    --rtl $(patsubst $(RESET_X_BAD_FILE),$(RESET_X_BAD_COPY),$(RTL_FILES)) > $(RESET_X_DIR)/bad/result.txt
	cat $(RESET_X_DIR)/bad/result.txt
	test $$(grep -c '^FAIL  case [a-z_]*: apb_pready unknown' $(RESET_X_DIR)/bad/result.txt) -eq 3
	test $$(grep -c '^FAIL' $(RESET_X_DIR)/bad/result.txt) -eq 3

.PHONY: reset-x reset-x-bad

# the same check on a gate netlist with its scan chains stitched
RESET_X_NETLIST ?= $(FINAL_NETLIST)
reset-x-netlist: $(if $(filter $(FINAL_NETLIST),$(RESET_X_NETLIST)),$(FINAL_DEF))
	python3 scripts/reset_x.py --simulator "$(SIMULATE)" $(RESET_X_MODELS) --work $(RESET_X_DIR)/netlist \
	    --netlist $(RESET_X_NETLIST)

# the copy ties off the reset pin of the pready flop and holds the flop while apb_rst_n is low, as the
# rtl without that reset would, because with the tie-off alone its d logic clears it during reset.
# it must add a failure on apb_pready in every case, and nothing else, to the run on the netlist itself.
RESET_X_NETLIST_BAD = $(RESET_X_DIR)/netlist-bad
RESET_X_NETLIST_FAULT ?= tests/cases/reset_x_netlist_bad.sed
reset-x-netlist-bad: $(if $(filter $(FINAL_NETLIST),$(RESET_X_NETLIST)),$(FINAL_DEF))
	mkdir -p $(RESET_X_NETLIST_BAD)
	sed -f $(RESET_X_NETLIST_FAULT) $(RESET_X_NETLIST) > $(RESET_X_NETLIST_BAD)/netlist.v
	! cmp -s $(RESET_X_NETLIST) $(RESET_X_NETLIST_BAD)/netlist.v
	-python3 scripts/reset_x.py --simulator "$(SIMULATE)" $(RESET_X_MODELS) --work $(RESET_X_NETLIST_BAD)/clean \
	    --netlist $(RESET_X_NETLIST) > $(RESET_X_NETLIST_BAD)/clean.txt
	! python3 scripts/reset_x.py --simulator "$(SIMULATE)" $(RESET_X_MODELS) --work $(RESET_X_NETLIST_BAD)/bad \
	    --netlist $(RESET_X_NETLIST_BAD)/netlist.v > $(RESET_X_NETLIST_BAD)/result.txt
	cat $(RESET_X_NETLIST_BAD)/result.txt
	grep -q '^reset x: ' $(RESET_X_NETLIST_BAD)/clean.txt
	! grep -q '^FAIL  case [a-z_]*: apb_pready' $(RESET_X_NETLIST_BAD)/clean.txt
	test $$(grep -c '^FAIL  case [a-z_]*: apb_pready unknown' $(RESET_X_NETLIST_BAD)/result.txt) -eq 3
	grep '^FAIL' $(RESET_X_NETLIST_BAD)/clean.txt > $(RESET_X_NETLIST_BAD)/clean_failures.txt || true
	grep '^FAIL' $(RESET_X_NETLIST_BAD)/result.txt | grep -v '^FAIL  case [a-z_]*: apb_pready unknown' \
	    > $(RESET_X_NETLIST_BAD)/other_failures.txt || true
	cmp $(RESET_X_NETLIST_BAD)/clean_failures.txt $(RESET_X_NETLIST_BAD)/other_failures.txt

.PHONY: reset-x-netlist reset-x-netlist-bad
