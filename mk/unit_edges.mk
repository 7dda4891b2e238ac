# Edge unit testbench

UNIT_EDGES_DIR := $(BUILD)/unit_edges
UNIT_EDGES_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_EDGES_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

UNIT_EDGES_SOURCES := \
	rtl/pm_pkg.sv \
	rtl/synchronizer.sv \
	rtl/reset_synchronizer.sv \
	rtl/clock_mux.sv \
	rtl/clock_gate.sv \
	rtl/fis_buffer.sv \
	rtl/rx_front_end.sv \
	rtl/tx_back_end.sv \
	tb/unit/edge_unit_tb.sv

UNIT_EDGES_MODELS := \
	$(UNIT_EDGES_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(UNIT_EDGES_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	-v $(UNIT_EDGES_CELLS)/sg13g2_udp.v \
	-v $(UNIT_EDGES_CELLS)/sg13g2_stdcell.v

UNIT_EDGES_FAULT ?=

.PHONY: unit-edges
unit-edges: $(UNIT_EDGES_DIR)/Vedge_unit_tb
	$(UNIT_EDGES_DIR)/Vedge_unit_tb $(if $(UNIT_EDGES_FAULT),+fault=$(UNIT_EDGES_FAULT)) | tee $(UNIT_EDGES_DIR)/run.log
	grep -q '^[0-9]* passed, 0 failed$$' $(UNIT_EDGES_DIR)/run.log

$(UNIT_EDGES_DIR)/Vedge_unit_tb: $(UNIT_EDGES_SOURCES)
	mkdir -p $(UNIT_EDGES_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL --top-module edge_unit_tb \
		--Mdir $(UNIT_EDGES_DIR)/obj -o ../Vedge_unit_tb \
		$(UNIT_EDGES_SOURCES) $(UNIT_EDGES_MODELS)
