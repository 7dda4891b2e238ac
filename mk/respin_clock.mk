# Clock structure reports

.PHONY: gated-share gated-share-bad hold-cells sram-checks

# share of flops behind a clock gate in the synthesized netlist
gated-share: $(FLOW_DIR)/1_synth.v
	@python3 scripts/gated_share.py $< | tee $(FLOW_DIR)/gated_share.txt

gated-share-bad:
	@if python3 scripts/gated_share.py tests/cases/gated_share_bad.v > $(BUILD)/gated_share_bad.log 2>&1; then \
	  echo "gated share passed a netlist it cannot read"; exit 1; fi
	@grep -q 'unparsed statement' $(BUILD)/gated_share_bad.log || { cat $(BUILD)/gated_share_bad.log; exit 1; }
	@echo "gated share: the bad case fails as it must"

# hold cells that repair left in the routed layout
hold-cells: $(FLOW_DIR)/8_finish.odb
	@python3 scripts/hold_cells.py $(FLOW_DIR)/8_finish.def $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	  | tee $(FLOW_DIR)/hold_cells.txt

# no SRAM check in shift mode, and some in func mode, on the placed layout
SRAM_CHECK = openroad -exit -no_init -no_splash scripts/sram_checks.tcl
sram-checks: $(FLOW_DIR)/5_2_place.odb
	@for run in shift:none func:some; do \
	  mode=$${run%:*}; expect=$${run#*:}; \
	  SRAM_CHECK_DEF=$(FLOW_DIR)/5_2_place.def SRAM_CHECK_MODE=$$mode SRAM_CHECK_EXPECT=$$expect \
	    $(SRAM_CHECK) > $(FLOW_DIR)/sram_checks_$$mode.log 2>&1; status=$$?; \
	  grep '^sram checks:' $(FLOW_DIR)/sram_checks_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# BIST and functional clock pins of each SRAM port in bist mode, against the
# read data's slack, at both corners of the hand-off views (design review G3)
PAIRS_SPEF_DIR ?= $(FLOW_DIR)
PAIRS_RUN = openroad -exit -no_init -no_splash scripts/sram_clock_pairs.tcl
.PHONY: sram-clock-pairs sram-clock-pairs-bad
sram-clock-pairs: $(FLOW_DIR)/8_finish_slow.spef $(FLOW_DIR)/8_finish_fast.spef
	@for corner in slow fast; do \
	  PAIRS_DEF=$(FLOW_DIR)/8_finish.def PAIRS_SPEF=$(PAIRS_SPEF_DIR)/8_finish_$$corner.spef PAIRS_CORNER=$$corner \
	    PAIRS_TABLE=$(FLOW_DIR)/sram_clock_pairs_$$corner.txt $(PAIRS_RUN) > $(FLOW_DIR)/sram_clock_pairs_$$corner.log 2>&1; \
	  status=$$?; grep '^sram clock pairs:' $(FLOW_DIR)/sram_clock_pairs_$$corner.log || status=1; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# every BIST clock 10 ns late must fail
sram-clock-pairs-bad: $(FLOW_DIR)/8_finish_slow.spef
	@if PAIRS_DEF=$(FLOW_DIR)/8_finish.def PAIRS_SPEF=$(PAIRS_SPEF_DIR)/8_finish_slow.spef PAIRS_CORNER=slow \
	  PAIRS_EXTRA_NS=10 PAIRS_TABLE=$(FLOW_DIR)/sram_clock_pairs_bad.txt $(PAIRS_RUN) \
	  > $(FLOW_DIR)/sram_clock_pairs_bad.log 2>&1; then echo "sram clock pairs: the bad case passed"; exit 1; fi
	@grep -q 'FAIL, 20 of 20 ports' $(FLOW_DIR)/sram_clock_pairs_bad.log \
	  || { grep 'sram clock pairs' $(FLOW_DIR)/sram_clock_pairs_bad.log; echo "sram clock pairs: the bad case failed for another reason"; exit 1; }
	@echo "sram clock pairs: the bad case fails as it must"
