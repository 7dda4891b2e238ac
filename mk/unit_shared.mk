# Unit testbenches of the shared units

PDK_ROOT ?= /opt/pdk
UNIT_SHARED_BUILD := $(BUILD)/unit_shared
UNIT_SHARED_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_SHARED_CELLS := $(UNIT_SHARED_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(UNIT_SHARED_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
UNIT_SHARED_SRAM := $(UNIT_SHARED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(UNIT_SHARED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UNIT_SHARED_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL

UNIT_SHARED_REGS_FILES := rtl/pm_pkg.sv rtl/synchronizer.sv rtl/spi_target.sv \
  rtl/control_registers.sv tb/unit/shared_regs_tb.sv $(UNIT_SHARED_CELLS)
UNIT_SHARED_MBIST_FILES := rtl/clock_mux.sv rtl/clock_gate.sv rtl/fis_buffer.sv rtl/mbist_controller.sv \
  rtl/mbist_collar.sv tb/unit/shared_mbist_tb.sv $(UNIT_SHARED_CELLS) $(UNIT_SHARED_SRAM)

UNIT_SHARED_BROKEN := regs:dummy regs:first regs:port15 regs:same mbist:pass mbist:stuck

.PHONY: unit-shared unit-shared-broken

$(UNIT_SHARED_BUILD)/regs/Vshared_regs_tb: $(UNIT_SHARED_REGS_FILES) mk/unit_shared.mk
	@mkdir -p $(UNIT_SHARED_BUILD)/regs
	verilator $(UNIT_SHARED_FLAGS) --top-module shared_regs_tb --Mdir $(UNIT_SHARED_BUILD)/regs \
	  $(UNIT_SHARED_REGS_FILES) >$(UNIT_SHARED_BUILD)/regs/build.log 2>&1 \
	  || { tail -40 $(UNIT_SHARED_BUILD)/regs/build.log; exit 1; }

$(UNIT_SHARED_BUILD)/mbist/Vshared_mbist_tb: $(UNIT_SHARED_MBIST_FILES) mk/unit_shared.mk
	@mkdir -p $(UNIT_SHARED_BUILD)/mbist
	verilator $(UNIT_SHARED_FLAGS) --top-module shared_mbist_tb --Mdir $(UNIT_SHARED_BUILD)/mbist \
	  $(UNIT_SHARED_MBIST_FILES) >$(UNIT_SHARED_BUILD)/mbist/build.log 2>&1 \
	  || { tail -40 $(UNIT_SHARED_BUILD)/mbist/build.log; exit 1; }

# run both benches and add up their closing lines
unit-shared: $(UNIT_SHARED_BUILD)/regs/Vshared_regs_tb $(UNIT_SHARED_BUILD)/mbist/Vshared_mbist_tb
	@status=0; \
	for bench in regs mbist; do \
	  echo "unit-shared: running $$bench"; \
	  $(UNIT_SHARED_BUILD)/$$bench/Vshared_$${bench}_tb | tee $(UNIT_SHARED_BUILD)/$$bench/run.log || status=1; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(UNIT_SHARED_BUILD)/$$bench/run.log || status=1; \
	done; \
	cat $(UNIT_SHARED_BUILD)/regs/run.log $(UNIT_SHARED_BUILD)/mbist/run.log \
	  | awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	         END { if (n != 2) f++; printf "%d passed, %d failed\n", p, f }'; \
	exit $$status

# show every test failing once on a broken input
unit-shared-broken: $(UNIT_SHARED_BUILD)/regs/Vshared_regs_tb $(UNIT_SHARED_BUILD)/mbist/Vshared_mbist_tb
	@status=0; \
	for case in $(UNIT_SHARED_BROKEN); do \
	  bench=$${case%%:*}; name=$${case#*:}; \
	  log=$(UNIT_SHARED_BUILD)/$$bench/broken_$$name.log; \
	  $(UNIT_SHARED_BUILD)/$$bench/Vshared_$${bench}_tb +break=$$name >$$log 2>&1; \
	  if grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	    echo "unit-shared-broken: $$case fails as it must: $$(grep -c '^  FAIL' $$log) checks"; \
	  else \
	    echo "unit-shared-broken: $$case passed on a broken input"; status=1; \
	  fi; \
	done; \
	exit $$status
