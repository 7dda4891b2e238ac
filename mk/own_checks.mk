# Own checks: reset X, utilization, clock tree and IR maps

OWN_DIR := $(BUILD)/own_checks
IR_DIR  := $(BUILD)/ir
OWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OWN_MODELS := tb/phy_link_pkg.sv phy/sata_phy_host_model.sv phy/sata_phy_drive_model.sv \
              $(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
OWN_CELLS := $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(OWN_KIT)/sg13g2_io/verilog/sg13g2_io.v
OWN_OPENROAD := openroad -exit -no_init -no_splash

# the latest layout of the flow, and the latest from the clock tree on
OWN_LAYOUT_DEF ?= $(lastword $(sort $(wildcard $(FLOW_DIR)/[5-9]_*.def)))
OWN_CLOCK_DEF  ?= $(lastword $(sort $(wildcard $(FLOW_DIR)/[6-9]_*.def)))
OWN_CLOCK_SPEF ?= $(wildcard $(OWN_CLOCK_DEF:.def=.spef))
OWN_NETLIST    ?= $(FLOW_DIR)/5_2_place.v

.PHONY: own-checks own-checks-bad reset-xcheck reset-xcheck-bad utilization utilization-bad \
        clock-report clock-report-placed clock-report-bad ir-maps ir-maps-bad

own-checks: reset-xcheck utilization clock-report ir-maps
own-checks-bad: reset-xcheck-bad utilization-bad clock-report-bad ir-maps-bad

# four-state reset check of the chip top: $(1) name, $(2) design files
define reset_xcheck
	@mkdir -p $(OWN_DIR)
	@echo "reset-xcheck: $(1)"
	@$(call run_simulation,reset_xcheck_tb,$(OWN_MODELS) $(2) scripts/reset_xcheck.sv,$(OWN_CELLS)) \
	  | tee $(OWN_DIR)/reset_xcheck_$(1).log | grep -E '^\[xcheck\]|XCHECK'; \
	status=$${PIPESTATUS[0]}; log=$(OWN_DIR)/reset_xcheck_$(1).log; \
	if [ $$status -eq 0 ] && tail -5 $$log | grep -q '^RESET XCHECK PASS'; then echo "reset-xcheck: $(1) passed"; \
	elif grep -q '^RESET XCHECK FAIL' $$log; then echo "reset-xcheck: $(1) FAILED"; exit 1; \
	else tail -20 $$log; echo "reset-xcheck: $(1) did not run to its end (exit $$status), see $$log"; exit 1; fi
endef

reset-xcheck:
	$(call reset_xcheck,rtl,$(OWN_RTL))
	@test -f $(OWN_NETLIST) || { echo "reset-xcheck: no netlist at $(OWN_NETLIST)"; exit 1; }
	$(call reset_xcheck,netlist,$(OWN_NETLIST))

# the RTL with the drive power register's reset value dropped must fail
reset-xcheck-bad:
	@mkdir -p $(OWN_DIR)/bad_rtl
	@sed -f tests/cases/ownchk_reset_no_power_reset.sed rtl/control_registers.sv > $(OWN_DIR)/bad_rtl/control_registers.sv
	@! cmp -s rtl/control_registers.sv $(OWN_DIR)/bad_rtl/control_registers.sv \
	  || { echo "reset-xcheck-bad: the bad case changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory reset-xcheck-one-bad; then \
	  echo "reset-xcheck-bad: the check passed a design with an unknown output"; exit 1; fi
	@grep -q 'drive_power_en is' $(OWN_DIR)/reset_xcheck_bad.log \
	  || { echo "reset-xcheck-bad: failed, but not on drive_power_en"; exit 1; }
	@echo "reset-xcheck-bad: the bad case fails as it must"

.PHONY: reset-xcheck-one-bad
reset-xcheck-one-bad:
	$(call reset_xcheck,bad,$(subst rtl/control_registers.sv,$(OWN_DIR)/bad_rtl/control_registers.sv,$(OWN_RTL)))

# utilization and squareness of the core
utilization:
	@mkdir -p $(OWN_DIR)
	@test -n "$(OWN_LAYOUT_DEF)" || { echo "utilization: no layout in $(FLOW_DIR)"; exit 1; }
	@set -o pipefail; UTILIZATION_DEF=$(OWN_LAYOUT_DEF) $(OWN_OPENROAD) scripts/utilization.tcl 2>&1 \
	  | tee $(OWN_DIR)/utilization.log | grep -v '^\['

utilization-bad:
	@mkdir -p $(OWN_DIR)
	@if UTILIZATION_DEF=tests/cases/ownchk_utilization_bad.def $(OWN_OPENROAD) scripts/utilization.tcl \
	  > $(OWN_DIR)/utilization_bad.log 2>&1; then \
	  echo "utilization-bad: the check passed a bad core"; exit 1; fi
	@grep -v '^\[' $(OWN_DIR)/utilization_bad.log
	@for fault in 'is outside' 'not square' 'not the fixed outline'; do \
	  grep -q "$$fault" $(OWN_DIR)/utilization_bad.log || { echo "utilization-bad: missed: $$fault"; exit 1; }; \
	done
	@echo "utilization-bad: the bad case fails as it must"

# clock skew and insertion delay by mode and corner: $(1) layout, $(2) propagate, $(3) folder, $(4) parasitics
define clock_report
	@mkdir -p $(3)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  CLOCK_DEF=$(1) CLOCK_TREE_BUILT=$(2) CLOCK_DIR=$(3) CLOCK_SPEF=$(4) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    $(OWN_OPENROAD) scripts/clock_report.tcl > $(3)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep '^clock:' $(3)/$${mode}_$$corner.log || { echo "clock: $$mode $$corner did not run"; status=1; }; \
	done; done; exit $$status
endef

clock-report:
	@test -n "$(OWN_CLOCK_DEF)" || { echo "clock-report: no clock tree layout in $(FLOW_DIR) yet"; exit 1; }
	$(call clock_report,$(OWN_CLOCK_DEF),1,$(OWN_DIR)/clock,$(OWN_CLOCK_SPEF))

# the placed layout with ideal clocks, before the tree exists
clock-report-placed:
	$(call clock_report,$(FLOW_DIR)/5_2_place.def,0,$(OWN_DIR)/clock_placed,)

clock-report-bad:
	@mkdir -p $(OWN_DIR)/clock_bad
	@if CLOCK_DEF=tests/cases/ownchk_clock_bad.def CLOCK_SDC=tests/cases/ownchk_clock_bad.sdc CLOCK_TREE_BUILT=1 \
	  CLOCK_DIR=$(OWN_DIR)/clock_bad CLOCK_MODE=func CLOCK_CORNER=slow \
	  $(OWN_OPENROAD) scripts/clock_report.tcl > $(OWN_DIR)/clock_bad/run.log 2>&1; then \
	  echo "clock-report-bad: the check passed a clock without a tree"; exit 1; fi
	@grep '^clock:' $(OWN_DIR)/clock_bad/run.log
	@for fault in 'with no buffer' 'stopped_flop has no clock'; do \
	  grep -q "$$fault" $(OWN_DIR)/clock_bad/run.log || { echo "clock-report-bad: missed: $$fault"; exit 1; }; \
	done
	@echo "clock-report-bad: the bad case fails as it must"

# IR maps at 1.25 times the power of the workload's power-virus window. Sign-off's
# own instance power is taken once it exists, else the workload runs on the
# netlist. A table that another run left in the build folder is never taken.
IR_SIGNOFF_POWER ?= $(firstword $(wildcard $(BUILD)/signoff/sata_pm/power/instances.tsv $(BUILD)/signoff/power/instances.tsv))
IR_DEF ?= $(OWN_LAYOUT_DEF)
IR_NETLIST ?= $(IR_DEF:.def=.v)
IR_SPEF ?= $(wildcard $(IR_DEF:.def=.spef))

$(IR_DIR)/workload/window.txt: $(OWN_RTL) $(OWN_MODELS) $(BENCH_TB)
	@mkdir -p $(@D)
	@echo "ir-maps: workload on the RTL, for the power-virus window"
	@$(call run_simulation,sata_pm_tb,$(OWN_MODELS) views/bondpad_70x70.v $(OWN_RTL) $(BENCH_TB) +test=workload +period_ns=40,$(OWN_CELLS)) \
	  > $(IR_DIR)/workload/rtl.log 2>&1 || { tail -20 $(IR_DIR)/workload/rtl.log; exit 1; }
	@grep -q '^BENCH PASS' $(IR_DIR)/workload/rtl.log || { echo "ir-maps: the workload failed on the RTL"; exit 1; }
	@grep -E '^FIGURE virus_(start|end)_ns' $(IR_DIR)/workload/rtl.log | tee $@
	@test $$(wc -l < $@) -eq 2 || { echo "ir-maps: no power-virus window in the workload"; rm -f $@; exit 1; }

$(IR_DIR)/workload/virus.saif: $(IR_DIR)/workload/window.txt $(IR_NETLIST)
	@start=$$(awk '/virus_start_ns/ {print $$3}' $<); end=$$(awk '/virus_end_ns/ {print $$3}' $<); \
	echo "ir-maps: workload on $(IR_NETLIST), activity from $$start ns to $$end ns"; \
	$(call run_simulation,sata_pm_tb,$(call sim_activity,$@.part,sata_pm_tb.dut,$${start}000,$${end}000) \
	  $(OWN_MODELS) $(IR_NETLIST) $(BENCH_TB) scripts/reset_xcheck.sv +test=workload +period_ns=40,$(OWN_CELLS)) \
	  > $(IR_DIR)/workload/netlist.log 2>&1 \
	  || $(call sim_stopped_at_limit,$@.part) || { tail -20 $(IR_DIR)/workload/netlist.log; exit 1; }; \
	grep -q "^FIGURE virus_start_ns $$start$$" $(IR_DIR)/workload/netlist.log \
	  || { echo "ir-maps: the netlist run's window differs from the RTL's"; exit 1; }
	@mv $@.part $@

$(IR_DIR)/instances.tsv: $(if $(IR_SIGNOFF_POWER),$(IR_SIGNOFF_POWER),$(IR_DIR)/workload/virus.saif $(IR_DEF))
	@mkdir -p $(IR_DIR)
	@if [ -n "$(IR_SIGNOFF_POWER)" ]; then \
	  echo "ir-maps: instance power from $(IR_SIGNOFF_POWER)"; cp $(IR_SIGNOFF_POWER) $@; \
	else \
	  set -o pipefail; IR_STEP=power IR_DEF=$(IR_DEF) IR_SPEF=$(IR_SPEF) IR_DIR=$(IR_DIR) IR_POWER_TABLE=$@.part \
	  IR_SAIF=$(IR_DIR)/workload/virus.saif $(OWN_OPENROAD) scripts/ir_maps.tcl 2>&1 | tee $(IR_DIR)/power.log \
	  | grep -E '^ir:|^(Group|Sequential|Combinational|Clock|Macro|Pad|Total) ' && mv $@.part $@; \
	fi

ir-maps: $(IR_DIR)/instances.tsv
	@set -o pipefail; IR_STEP=grid IR_DEF=$(IR_DEF) IR_DIR=$(IR_DIR) IR_POWER_TABLE=$< QT_QPA_PLATFORM=offscreen \
	  $(OWN_OPENROAD) scripts/ir_maps.tcl 2>&1 | tee $(IR_DIR)/grid.log \
	  | grep -E '^ir:|Worstcase IR drop|Average IR drop'

# four times the loads must break the limit
ir-maps-bad: $(IR_DIR)/instances.tsv
	@mkdir -p $(OWN_DIR)/ir_bad
	@awk -F'\t' -v OFS='\t' 'NR == 1 {for (i = 1; i <= NF; i++) if ($$i ~ /^(power_mw|total_mw|power|total_w)$$/) column = i; print; next} \
	  {$$column = 4 * $$column; print} END {if (!column) exit 1}' $< > $(OWN_DIR)/ir_bad/instances.tsv
	@if IR_STEP=grid IR_DEF=$(IR_DEF) IR_DIR=$(OWN_DIR)/ir_bad IR_POWER_TABLE=$(OWN_DIR)/ir_bad/instances.tsv \
	  QT_QPA_PLATFORM=offscreen $(OWN_OPENROAD) scripts/ir_maps.tcl > $(OWN_DIR)/ir_bad/grid.log 2>&1; then \
	  echo "ir-maps-bad: the check passed four times the load"; exit 1; fi
	@grep '^ir:' $(OWN_DIR)/ir_bad/grid.log | grep -E 'worst drop|FAIL'
	@grep -q 'over the limit' $(OWN_DIR)/ir_bad/grid.log || { echo "ir-maps-bad: failed, but not on the limit"; exit 1; }
	@echo "ir-maps-bad: the bad case fails as it must"
