# Sign-off of the chip

SIGNOFF_CONFIG := signoff/sata_pm.toml
SIGNOFF_DIR    := $(BUILD)/signoff
SIGNOFF_OWN    ?= scan-flush reset-xcheck utilization clock-report ir-maps check-floorplan check-junctions check-views check-pinout sram-clock-pairs check-wide-space

# --record renews runs/signoff.csv from this run
SIGNOFF_ARGS   ?=

.PHONY: signoff signoff-command

# the sign-off command on the finished layout, after its hand-off views
signoff-command: handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/sata_pm

# The sign-off command and the project's own checks on the finished layout;
# every one runs, and any failure fails
signoff:
	@mkdir -p $(SIGNOFF_DIR); passed=0; failed=0; \
	for check in signoff-command $(SIGNOFF_OWN); do \
	  echo "== signoff: $$check"; \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "signoff: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$check FAILED"; \
	  fi; \
	  tail -5 $(SIGNOFF_DIR)/$$check.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
