# Sign-off, own checks and hand-off of the functional ECO

ECO_SIGNOFF_CONFIG := signoff/sata_pm_eco.toml
ECO_SIGNOFF_OUT    := $(ECO_DIR)/signoff/sata_pm_eco
ECO_OWN_DIR        := $(ECO_DIR)/own_checks
ECO_OWN            ?= eco-scan-flush eco-reset-xcheck eco-utilization eco-clock-report eco-ir-maps \
                      eco-check-floorplan eco-check-junctions eco-check-pinout

# files of the patched design, read when a recipe runs, since the copy is made by then
eco_design_files = $$(python3 -c 'import json; d = json.load(open("$(ECO_DIR)/design.json")); print(" ".join($(1)))')
ECO_RTL_FILES   = $(call eco_design_files,d["files"])
ECO_BENCH_FILES = $(call eco_design_files,d["bench"]["files"])

.PHONY: signoff-eco-command eco-own-checks handoff handoff-eco $(ECO_OWN)

# the sign-off command on the ECO's layout; the frozen check starts from the release's
signoff-eco-command: handoff eco-frozen-check $(FLOW_DIR)/8_finish.odb
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)

eco-own-checks: $(ECO_OWN)

# parasitics and timing view of each corner of the ECO's layout
$(ECO_FLOW_DIR)/8_finish_%.spef $(ECO_FLOW_DIR)/8_finish_%.lib: private FLOW_DIR = $(ECO_FLOW_DIR)
$(ECO_FLOW_DIR)/8_finish_%.spef $(ECO_FLOW_DIR)/8_finish_%.lib: $(ECO_FLOW_DIR)/8_finish.odb flow/views.tcl $(FLOW_SDC) $(wildcard constraints/*)
	@echo "views: ECO, $*"
	@FLOW_VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(ECO_FLOW_DIR)/8_view_$*.log)
	@grep '^views:' $(ECO_FLOW_DIR)/8_view_$*.log

# hand-off views of the chip, from the ECO's layout
handoff: handoff-eco
handoff-eco: $(ECO_FLOW_DIR)/8_finish.gds $(foreach corner,$(FLOW_VIEW_CORNERS),$(ECO_FLOW_DIR)/8_finish_$(corner).lib $(ECO_FLOW_DIR)/8_finish_$(corner).spef)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@cp $(ECO_FLOW_DIR)/8_finish.gds $(HANDOFF_DIR)/$(FLOW_TOP).gds
	@cp $(ECO_FLOW_DIR)/8_finish.lef $(HANDOFF_DIR)/$(FLOW_TOP).lef
	@cp $(ECO_FLOW_DIR)/8_finish.v $(HANDOFF_DIR)/$(FLOW_TOP).v
	@for corner in $(FLOW_VIEW_CORNERS); do \
	  cp $(ECO_FLOW_DIR)/8_finish_$$corner.lib $(HANDOFF_DIR)/$(FLOW_TOP)_$$corner.lib; \
	  cp $(ECO_FLOW_DIR)/8_finish_$$corner.spef $(HANDOFF_DIR)/$(FLOW_TOP)_$$corner.spef; \
	done
	@for mode in $(FLOW_MODES); do cp $(ECO_FLOW_DIR)/8_finish_$$mode.sdc $(HANDOFF_DIR)/$(FLOW_TOP)_$$mode.sdc; done
	@cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS && ls -l

# Scan flush through every chain of the ECO's routed netlist, which also gives
# the chains, since the ECO put its new registers into them
eco-scan-flush: private SCAN_STITCHED = $(ECO_FLOW_DIR)/8_finish.v
eco-scan-flush: private SCAN_NETLIST = $(ECO_FLOW_DIR)/8_finish.v
eco-scan-flush: $(ECO_FLOW_DIR)/8_finish.odb
	@$(call scan_prepare,$(ECO_DIR)/scan/flush)
	@$(call scan_simulate,$(ECO_DIR)/scan/flush,$(ECO_FLOW_DIR)/8_finish.v)

# four-state reset check of the patched RTL and the ECO's routed netlist
eco-reset-xcheck: $(ECO_FLOW_DIR)/8_finish.odb
	@$(MAKE) --no-print-directory reset-xcheck OWN_DIR=$(ECO_OWN_DIR) OWN_RTL="$(ECO_RTL_FILES)" \
	  OWN_NETLIST=$(ECO_FLOW_DIR)/8_finish.v

eco-utilization: $(ECO_FLOW_DIR)/8_finish.odb
	@$(MAKE) --no-print-directory utilization OWN_DIR=$(ECO_OWN_DIR) OWN_LAYOUT_DEF=$(ECO_FLOW_DIR)/8_finish.def

eco-clock-report: $(ECO_FLOW_DIR)/8_finish.odb
	@$(MAKE) --no-print-directory clock-report OWN_DIR=$(ECO_OWN_DIR) OWN_CLOCK_DEF=$(ECO_FLOW_DIR)/8_finish.def \
	  OWN_CLOCK_SPEF=$(ECO_FLOW_DIR)/8_finish.spef

# IR maps of the workload on the ECO's layout, from the ECO sign-off's instance power
eco-ir-maps: $(ECO_FLOW_DIR)/8_finish.odb
	@test -f $(ECO_SIGNOFF_OUT)/power/instances.tsv || { echo "eco-ir-maps: no instance power from the ECO's sign-off"; exit 1; }
	@$(MAKE) --no-print-directory ir-maps IR_DIR=$(ECO_DIR)/ir IR_DEF=$(ECO_FLOW_DIR)/8_finish.def \
	  IR_SIGNOFF_POWER=$(ECO_SIGNOFF_OUT)/power/instances.tsv OWN_RTL="$(ECO_RTL_FILES)" BENCH_TB="$(ECO_BENCH_FILES)"

# floorplan and scan targets on the ECO's routed layout before fill
eco-check-floorplan: $(ECO_FLOW_DIR)/7_eco.def
	@mkdir -p $(ECO_OWN_DIR)
	@CHECK_DEF=$(ECO_FLOW_DIR)/7_eco.def CHECK_GROWTH=0 $(FLOORPLAN_CHECK) > $(ECO_OWN_DIR)/check_floorplan.log 2>&1; \
	status=$$?; grep -v '^\[' $(ECO_OWN_DIR)/check_floorplan.log; exit $$status

eco-check-junctions: $(ECO_FLOW_DIR)/8_finish.odb
	@mkdir -p $(ECO_OWN_DIR)
	@CHECK_DEF=$(ECO_FLOW_DIR)/8_finish.def openroad -exit -no_init -no_splash scripts/check_junctions.tcl \
	  > $(ECO_OWN_DIR)/check_junctions.log 2>&1; status=$$?; grep -v '^\[' $(ECO_OWN_DIR)/check_junctions.log | tail -5; exit $$status

eco-check-pinout: $(ECO_FLOW_DIR)/8_finish.odb
	@$(MAKE) --no-print-directory check-pinout PINOUT_DIR=$(ECO_DIR)/pinout PINOUT_DEF=$(ECO_FLOW_DIR)/8_finish.def

# drop and grid current at 1.25 times the virus composed on the ECO's layout
.PHONY: eco-ir-virus
eco-ir-virus: $(ECO_FLOW_DIR)/8_finish.odb
	@test -f $(ECO_SIGNOFF_OUT)/power/instances.tsv || { echo "eco-ir-virus: no instance power from the ECO's sign-off"; exit 1; }
	@$(MAKE) --no-print-directory ir-virus-spots em-virus VIRUS_DIR=$(ECO_DIR)/virus VIRUS_NETLIST=$(ECO_FLOW_DIR)/8_finish.v \
	  VIRUS_WORKLOAD=$(ECO_SIGNOFF_OUT)/power/instances.tsv OWN_RTL="$(ECO_RTL_FILES)" BENCH_TB="$(ECO_BENCH_FILES)"

# The ECO's chip bench on the patched RTL, and on release 1.0's RTL, where
# each run written for a fault must fail and every other run must pass
ECO_FAULT_RUNS := resets not_ready data_hold
ECO_BENCH_TESTS = $$(python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(ECO_DIR)/design.json"))["bench"]["plusargs"]))')

.PHONY: eco-bench eco-bench-release
eco-bench: eco-src
	@$(MAKE) --no-print-directory bench-all BENCH_DIR=$(ECO_DIR)/bench BENCH_RTL="$(ECO_RTL_FILES)" \
	  BENCH_TB="$(ECO_BENCH_FILES)" BENCH_TESTS="$(ECO_BENCH_TESTS)"

eco-bench-release: eco-src
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_DIR)/bench_release BENCH_TB="$(ECO_BENCH_FILES)"
	@status=0; for test in $(ECO_BENCH_TESTS); do \
	  $(ECO_DIR)/bench_release/obj/Vsata_pm_tb +test=$$test +period_ns=40 > $(ECO_DIR)/bench_release/$$test.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_DIR)/bench_release/$$test.log | tail -1); \
	  echo "$$test on release 1.0: $${result:-no verdict}"; \
	  case " $(ECO_FAULT_RUNS) " in \
	    *" $$test "*) echo "$$result" | grep -q '^BENCH FAIL' || { echo "  expected to fail on release 1.0"; status=1; } ;; \
	    *) echo "$$result" | grep -q '^BENCH PASS' || { echo "  expected to pass on release 1.0"; status=1; } ;; \
	  esac; \
	done; exit $$status

# the frozen table of the ECO's sign-off, from the ECO stage's change list
ECO_FROZEN := signoff/sata_pm_eco_frozen.toml
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_FLOW_DIR)/8_finish.odb
	python3 scripts/eco_frozen.py --changes $(ECO_FLOW_DIR)/eco_changes.txt --start $(FLOW_DIR)/8_finish.def --output $(ECO_FROZEN)

eco-frozen-check: $(ECO_FLOW_DIR)/8_finish.odb
	@mkdir -p $(ECO_DIR)/signoff
	@python3 scripts/eco_frozen.py --changes $(ECO_FLOW_DIR)/eco_changes.txt --start $(FLOW_DIR)/8_finish.def \
	  --output $(ECO_DIR)/signoff/frozen.toml
	@cmp -s $(ECO_FROZEN) $(ECO_DIR)/signoff/frozen.toml \
	  || { echo "eco-frozen-check: $(ECO_FROZEN) differs from the ECO's change list (make eco-frozen)"; exit 1; }
	@echo "eco-frozen-check: $(ECO_FROZEN) matches the ECO's change list"
