# Continuous integration

CI_DIR    := $(BUILD)/ci
CI_CHECKS ?= function views units flow-checks

.PHONY: ci ci-function ci-views ci-units ci-flow-checks

# run every check, report each, and fail if any failed
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "== ci: $$check"; \
	  if $(MAKE) --no-print-directory ci-$$check > $(CI_DIR)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$check passed"; tail -3 $(CI_DIR)/$$check.log; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$check FAILED"; tail -40 $(CI_DIR)/$$check.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sign-off's function checks on the RTL and the bench, coverage included
ci-function:
	signoff run signoff/sata_pm.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff

# PHY views against their generator and the interface budget
ci-views: check-views check-views-bad

# unit benches of the edge units, the core and the shared units, and the
# bad cases of the turnaround judge
ci-units: unit-edges unit-core unit-core-mutants unit-shared bench-turnaround-bad

# the flow through placement with its checks, and the bad cases of the grid's current judge
ci-flow-checks: ci-flow em-virus-bad
