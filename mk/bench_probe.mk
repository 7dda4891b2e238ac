# Top-level testbench with the link turnaround probe bound to the PHY models

BENCH_PROBE_DIR := $(BUILD)/bench_probe

.PHONY: bench-turnaround

$(BENCH_PROBE_DIR)/obj/Vsata_pm_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) $(BENCH_DIR)/pads.sv design.json tb/probe/turnaround_probe.sv
	mkdir -p $(BENCH_PROBE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DFUNCTIONAL \
	  --top-module sata_pm_tb --Mdir $(BENCH_PROBE_DIR)/obj -o Vsata_pm_tb \
	  $(BENCH_CELLS) tb/phy_link_pkg.sv $(filter-out tb/phy_link_pkg.sv,$(BENCH_MODELS)) $(BENCH_RTL) \
	  $(filter-out tb/phy_link_pkg.sv,$(BENCH_TB)) tb/probe/turnaround_probe.sv \
	  > $(BENCH_PROBE_DIR)/build.log 2>&1 || (grep -m 20 "%Error" $(BENCH_PROBE_DIR)/build.log; exit 1)

# every bench run, then the worst turnaround over all links and runs
bench-turnaround: $(BENCH_PROBE_DIR)/obj/Vsata_pm_tb
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  $(BENCH_PROBE_DIR)/obj/Vsata_pm_tb +test=$$test +period_ns=40 > $(BENCH_PROBE_DIR)/$$test.log 2>&1; \
	  echo "$$test: $$(grep -E '^BENCH' $(BENCH_PROBE_DIR)/$$test.log | tail -1)"; \
	  grep -q "^BENCH PASS" $(BENCH_PROBE_DIR)/$$test.log || status=1; \
	done; \
	cat $(BENCH_PROBE_DIR)/*.log | python3 scripts/turnaround_worst.py --limit 11 || status=1; \
	exit $$status

# the judge must fail on a figure over the limit and on an unparsed line
.PHONY: bench-turnaround-bad
bench-turnaround-bad:
	@for case in turnaround_over_limit turnaround_unparsed; do \
	  if python3 scripts/turnaround_worst.py --limit 11 < tests/cases/$$case.log; then \
	    echo "bench-turnaround-bad: $$case passed, it must fail"; exit 1; \
	  fi; \
	  echo "bench-turnaround-bad: $$case fails, as it must"; \
	done
