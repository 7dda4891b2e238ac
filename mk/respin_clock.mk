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
