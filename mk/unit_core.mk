# Core unit testbench

UNIT_CORE_DIR := $(BUILD)/unit_core
UNIT_CORE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_CORE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

UNIT_CORE_RTL := \
	rtl/pm_pkg.sv \
	rtl/clock_mux.sv \
	rtl/clock_gate.sv \
	rtl/synchronizer.sv \
	rtl/reset_synchronizer.sv \
	rtl/fis_buffer.sv \
	rtl/rx_front_end.sv \
	rtl/tx_back_end.sv \
	rtl/frame_engine.sv \
	rtl/link_control.sv \
	rtl/pm_port.sv \
	rtl/pm_switch.sv \
	rtl/control_registers.sv \
	rtl/spi_target.sv \
	rtl/mbist_collar.sv \
	rtl/mbist_controller.sv \
	rtl/pm_core.sv

UNIT_CORE_BENCH := \
	tb/unit/core_far_end.sv \
	tb/unit/clock_gate_watch.sv \
	tb/unit/core_unit_tb.sv

UNIT_CORE_MODELS := \
	$(UNIT_CORE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(UNIT_CORE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	-v $(UNIT_CORE_CELLS)/sg13g2_udp.v \
	-v $(UNIT_CORE_CELLS)/sg13g2_stdcell.v

# run one group with UNIT_CORE_TEST=basic, errors, markers, throughput, switch,
# capture, frame_start, resets, cont_reset, host_first, host_turn, head_cycle or
# host_turn_data
UNIT_CORE_TEST ?= all

.PHONY: unit-core
unit-core: $(UNIT_CORE_DIR)/Vcore_unit_tb
	$(UNIT_CORE_DIR)/Vcore_unit_tb +test=$(UNIT_CORE_TEST) | tee $(UNIT_CORE_DIR)/run.log
	@grep -q '^[0-9]* passed, 0 failed$$' $(UNIT_CORE_DIR)/run.log

$(UNIT_CORE_DIR)/Vcore_unit_tb: $(UNIT_CORE_RTL) $(UNIT_CORE_BENCH)
	mkdir -p $(UNIT_CORE_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL --top-module core_unit_tb \
		--Mdir $(UNIT_CORE_DIR)/obj -o ../Vcore_unit_tb \
		$(UNIT_CORE_RTL) $(UNIT_CORE_BENCH) $(UNIT_CORE_MODELS)

# Survivors of the mutation run and one-line faults, each rebuilt from a mutated
# copy of the RTL.
# A target passes only when the bench runs to its end and the named check
# fails on the mutated port. A build failure or a crash fails the target.
UNIT_CORE_MUTANTS := 110 25 109 15 16 port_field

unit-core-mutant110: MUTANT_TEST := basic
unit-core-mutant110: MUTANT_FILES := rtl/frame_engine.sv
unit-core-mutant110: MUTANT_LINES := 1
unit-core-mutant110: MUTANT_CHECK := FAIL drive 3 frame engine ends each non-data FIS on the beat of its last Dword

unit-core-mutant25: MUTANT_TEST := basic
unit-core-mutant25: MUTANT_FILES := rtl/link_control.sv rtl/pm_port.sv
unit-core-mutant25: MUTANT_LINES := 5
unit-core-mutant25: MUTANT_CHECK := FAIL drive 1 link control goes from SEND straight to SYNC after each answer

unit-core-mutant109: MUTANT_TEST := markers
unit-core-mutant109: MUTANT_FILES := rtl/frame_engine.sv
unit-core-mutant109: MUTANT_LINES := 1
unit-core-mutant109: MUTANT_CHECK := FAIL drive 0 receives every FIS intact and in order past full transmit markers

unit-core-mutant15: MUTANT_TEST := markers
unit-core-mutant15: MUTANT_FILES := rtl/clock_gate.sv rtl/frame_engine.sv
unit-core-mutant15: MUTANT_LINES := 3
unit-core-mutant15: MUTANT_CHECK := FAIL every gated clock rises with its source clock

unit-core-mutant16: MUTANT_TEST := capture
unit-core-mutant16: MUTANT_FILES := rtl/clock_mux.sv rtl/pm_core.sv
unit-core-mutant16: MUTANT_LINES := 3
unit-core-mutant16: MUTANT_CHECK := FAIL host FIS answered in test mode with the core on test_clk

# One-line fault: only bits 10:8 of the port field written on upstream frames,
# so a drive's bit 11 reaches the host
unit-core-mutantport_field: MUTANT_TEST := basic
unit-core-mutantport_field: MUTANT_FILES := rtl/frame_engine.sv
unit-core-mutantport_field: MUTANT_LINES := 1
unit-core-mutantport_field: MUTANT_CHECK := FAIL host receives each drive FIS with port field 0 to 15 sent as its drive port number

.PHONY: unit-core-mutants $(addprefix unit-core-mutant,$(UNIT_CORE_MUTANTS))
unit-core-mutants: $(addprefix unit-core-mutant,$(UNIT_CORE_MUTANTS))

$(addprefix unit-core-mutant,$(UNIT_CORE_MUTANTS)): unit-core-mutant%: $(UNIT_CORE_RTL) $(UNIT_CORE_BENCH) tests/cases/mutant%.sed
	@dir=$(UNIT_CORE_DIR)_mutant$*; rm -rf $$dir; mkdir -p $$dir/rtl; \
	echo "unit-core-mutant$*: mutating $(MUTANT_FILES) with tests/cases/mutant$*.sed"; \
	changed=0; \
	for file in $(MUTANT_FILES); do \
	  sed -f tests/cases/mutant$*.sed $$file > $$dir/rtl/$$(basename $$file); \
	  changed=$$((changed + $$(diff $$file $$dir/rtl/$$(basename $$file) | grep -c '^>'))); \
	done; \
	if [ $$changed -ne $(MUTANT_LINES) ]; then \
	  echo "unit-core-mutant$*: the script changed $$changed lines, not $(MUTANT_LINES)"; exit 1; \
	fi; \
	sources=""; \
	for file in $(UNIT_CORE_RTL); do \
	  if [ -f $$dir/rtl/$$(basename $$file) ]; then sources="$$sources $$dir/rtl/$$(basename $$file)"; \
	  else sources="$$sources $$file"; fi; \
	done; \
	echo "unit-core-mutant$*: building the core bench in $$dir"; \
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module core_unit_tb --Mdir $$dir/obj -o ../Vcore_unit_tb \
	  $$sources $(UNIT_CORE_BENCH) $(UNIT_CORE_MODELS) > $$dir/build.log 2>&1 \
	  || { grep -m 20 '%Error' $$dir/build.log; echo "unit-core-mutant$*: FAILED, the mutant did not build"; exit 1; }; \
	echo "unit-core-mutant$*: running +test=$(MUTANT_TEST)"; \
	$$dir/Vcore_unit_tb +test=$(MUTANT_TEST) > $$dir/run.log 2>&1; status=$$?; \
	grep -E '^FAIL|^[0-9]+ passed, [0-9]+ failed$$' $$dir/run.log; \
	if [ $$status -ne 0 ]; then echo "unit-core-mutant$*: FAILED, the bench exited with $$status"; exit 1; fi; \
	if ! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$dir/run.log; then \
	  echo "unit-core-mutant$*: FAILED, the bench did not end with failed checks"; exit 1; fi; \
	if grep -q '^FAIL watchdog' $$dir/run.log; then \
	  echo "unit-core-mutant$*: FAILED, the bench ran into its watchdog"; exit 1; fi; \
	if ! grep -q '^$(MUTANT_CHECK)' $$dir/run.log; then \
	  echo "unit-core-mutant$*: FAILED, no line '$(MUTANT_CHECK)'"; exit 1; fi; \
	echo "unit-core-mutant$*: the mutant is caught"
