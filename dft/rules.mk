# ==============================================================================
# rules.mk  Test rule check of the scan netlist
# ==============================================================================

# NETLIST from the command line or the environment wins. The simulation
# rules give NETLIST a default of release 1.6's routed netlist for every
# layout, so that default is passed over here for the layout's own.
ifneq ($(filter command line environment,$(origin NETLIST)),)
TEST_RULES_NETLIST ?= $(NETLIST)
else
TEST_RULES_NETLIST ?= $(ECO_RESULTS)/6_final.v
endif
TEST_RULES_WORK  ?= build/test_rules/$(LAYOUT)
TEST_RULES_LIBS  := $(LIBS_SS) $(LIB_SRAM)
TEST_RULES_CHECK := python3 dft/test_rules.py --liberty $(TEST_RULES_LIBS)

.PHONY: test-rules test-rules-bad

test-rules:
	@mkdir -p $(TEST_RULES_WORK)
	$(TEST_RULES_CHECK) --report $(TEST_RULES_WORK)/test_rules.txt -- $(TEST_RULES_NETLIST)

# One flip-flop is cut from chain 0, and the check must fail on R1 and name it.
test-rules-bad:
	@mkdir -p $(TEST_RULES_WORK)
	python3 dft/rules/cut_chain.py $(TEST_RULES_NETLIST) --liberty $(TEST_RULES_LIBS) \
	  --output $(TEST_RULES_WORK)/cut_chain.v | tee $(TEST_RULES_WORK)/cut_chain.txt
	@test -s $(TEST_RULES_WORK)/cut_chain.v || { echo "test-rules-bad: no cut netlist"; exit 1; }
	@$(TEST_RULES_CHECK) --report $(TEST_RULES_WORK)/test_rules_bad.txt -- $(TEST_RULES_WORK)/cut_chain.v; \
	  status=$$?; \
	  test $$status -eq 1 || { echo "test-rules-bad: the check exited $$status on the cut chain"; exit 1; }
	@cut=$$(sed -n 's/^cut \(.*\) from chain .*/\1/p' $(TEST_RULES_WORK)/cut_chain.txt); \
	  grep -q '^R1 .* FAIL ' $(TEST_RULES_WORK)/test_rules_bad.txt \
	    || { echo "test-rules-bad: R1 did not fail"; exit 1; }; \
	  grep -qF "  $$cut (" $(TEST_RULES_WORK)/test_rules_bad.txt \
	    || { echo "test-rules-bad: R1 does not name $$cut"; exit 1; }; \
	  echo "test-rules-bad: PASS, R1 fails and names $$cut"
