# Spare cells on the layout, and a bad case that must fail

SPARES_CHECK = openroad -exit -no_init -no_splash scripts/check_spares.tcl
.PHONY: check-spares check-spares-bad
check-spares: $(FLOW_DIR)/5_2_place.odb
	@CHECK_DEF=$(or $(SPARES_DEF),$(FLOW_DIR)/5_2_place.def) $(SPARES_CHECK) > $(FLOW_DIR)/check_spares.log 2>&1; \
	status=$$?; grep -v '^\[' $(FLOW_DIR)/check_spares.log | grep -v '^read\|generated-by'; exit $$status

check-spares-bad:
	@mkdir -p $(BUILD)
	@if CHECK_DEF=tests/cases/spares_clumped.def $(SPARES_CHECK) > $(BUILD)/check_spares_bad.log 2>&1; then \
	  echo "spare check passed a bad layout"; exit 1; fi
	@for fault in 'no spare mux2' 'clumped' 'not tied'; do \
	  grep -q "$$fault" $(BUILD)/check_spares_bad.log || { echo "spare check missed: $$fault"; exit 1; }; \
	done
	@echo "spare check: the bad case fails as it must"
