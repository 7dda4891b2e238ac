# Power virus composed from the path windows, and its IR maps

VIRUS_DIR      ?= $(BUILD)/virus
VIRUS_NETLIST  ?= $(FLOW_DIR)/8_finish.v
VIRUS_DEF      ?= $(VIRUS_NETLIST:.v=.def)
VIRUS_SPEF     ?= $(VIRUS_DEF:.def=.spef)
VIRUS_WORKLOAD ?= $(firstword $(wildcard $(BUILD)/signoff/power/instances.tsv $(BUILD)/signoff/*/power/instances.tsv))
VIRUS_GROUPS   ?= scripts/virus_groups.tsv
VIRUS_RUN      ?= $(VIRUS_NETLIST)
VIRUS_PATHS    := down0 down1 down2 down3 up0 up1 up2 up3
VIRUS_SAIF     := $(foreach path,$(VIRUS_PATHS),$(VIRUS_DIR)/$(path)/activity.saif)
VIRUS_POWER    := $(foreach path,$(VIRUS_PATHS),$(VIRUS_DIR)/$(path)/instances.tsv)
VIRUS_MODELS   := $(OWN_MODELS) views/bondpad_70x70.v
VIRUS_LIBERTY  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VIRUS_EM_LEF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: virus-windows virus-activity virus-power virus-compose virus-compose-bad ir-virus ir-virus-spots em-virus em-virus-bad
.SECONDARY: $(VIRUS_SAIF) $(VIRUS_POWER)

# window of one path on the RTL
$(VIRUS_DIR)/%/window.txt: $(OWN_RTL) $(VIRUS_MODELS) $(BENCH_TB)
	@mkdir -p $(@D)
	@echo "virus: path $* on the RTL"
	@$(call run_simulation,sata_pm_tb,$(VIRUS_MODELS) $(OWN_RTL) $(BENCH_TB) +test=virus_paths +virus_path=$* +period_ns=40,$(OWN_CELLS)) \
	  > $(@D)/rtl.log 2>&1 || { tail -20 $(@D)/rtl.log; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/rtl.log || { grep -E '^BENCH|path' $(@D)/rtl.log; echo "virus: path $* failed on the RTL"; exit 1; }
	@grep -E '^FIGURE virus_$*_(start|end)_ns' $(@D)/rtl.log | tee $@
	@test $$(wc -l < $@) -eq 2 || { echo "virus: no window for path $*"; rm -f $@; exit 1; }

# activity of one path's window on the netlist
$(VIRUS_DIR)/%/activity.saif: $(VIRUS_DIR)/%/window.txt $(VIRUS_NETLIST)
	@start=$$(awk '/_start_ns/ {print $$3}' $<); end=$$(awk '/_end_ns/ {print $$3}' $<); \
	echo "virus: path $* on $(VIRUS_NETLIST), activity from $$start ns to $$end ns"; \
	$(call run_simulation,sata_pm_tb,$(call sim_activity,$@.part,sata_pm_tb.dut,$${start}000,$${end}000) \
	  $(VIRUS_MODELS) $(VIRUS_NETLIST) $(BENCH_TB) scripts/reset_xcheck.sv +test=virus_paths +virus_path=$* +period_ns=40,$(OWN_CELLS)) \
	  > $(@D)/netlist.log 2>&1 \
	  || $(call sim_stopped_at_limit,$@.part) || { tail -20 $(@D)/netlist.log; exit 1; }; \
	grep -q "^FIGURE virus_$*_start_ns $$start$$" $(@D)/netlist.log \
	  || { echo "virus: path $* has another window on the netlist than on the RTL"; exit 1; }; \
	! grep -q '^BENCH FAIL' $(@D)/netlist.log || { echo "virus: path $* failed on the netlist"; exit 1; }
	@grep 'path $*:' $(@D)/netlist.log
	@mv $@.part $@

# power of each instance in one path's window
$(VIRUS_DIR)/%/instances.tsv: $(VIRUS_DIR)/%/activity.saif $(VIRUS_DEF)
	@set -o pipefail; IR_STEP=power IR_DEF=$(VIRUS_DEF) IR_SPEF=$(VIRUS_SPEF) IR_DIR=$(@D) IR_POWER_TABLE=$@.part \
	  IR_SAIF=$< $(OWN_OPENROAD) scripts/ir_maps.tcl 2>&1 | tee $(@D)/power.log \
	  | grep -E '^ir:|^Total ' && mv $@.part $@

virus-windows: $(foreach path,$(VIRUS_PATHS),$(VIRUS_DIR)/$(path)/window.txt)
virus-activity: $(VIRUS_SAIF)
virus-power: $(VIRUS_POWER)

# the composed virus, each instance and each group
$(VIRUS_DIR)/virus_power.tsv: scripts/virus_compose.py $(VIRUS_GROUPS) $(VIRUS_POWER) $(VIRUS_NETLIST)
	@test -n "$(VIRUS_WORKLOAD)" || { echo "virus: no workload instance power from sign-off"; exit 1; }
	python3 scripts/virus_compose.py --groups $(VIRUS_GROUPS) --netlist $(VIRUS_NETLIST) --liberty $(VIRUS_LIBERTY) \
	  --workload $(VIRUS_WORKLOAD) $(foreach path,$(VIRUS_PATHS),--window $(path)=$(VIRUS_DIR)/$(path)/instances.tsv) \
	  --output $@ --group-table $(VIRUS_DIR)/virus_groups_power.rst --run "$(VIRUS_RUN)"

virus-compose: $(VIRUS_DIR)/virus_power.tsv

# A group that matches no cell, and a path that an earlier group takes at a
# lower power, must each stop the generator.
virus-compose-bad: $(VIRUS_POWER)
	@test -n "$(VIRUS_WORKLOAD)" || { echo "virus: no workload instance power from sign-off"; exit 1; }
	@mkdir -p $(VIRUS_DIR)/bad
	@for case in no_cell below_measured; do \
	  if python3 scripts/virus_compose.py --groups tests/cases/virus_groups_$$case.tsv --netlist $(VIRUS_NETLIST) \
	    --liberty $(VIRUS_LIBERTY) --workload $(VIRUS_WORKLOAD) \
	    $(foreach path,$(VIRUS_PATHS),--window $(path)=$(VIRUS_DIR)/$(path)/instances.tsv) \
	    --output $(VIRUS_DIR)/bad/$$case.tsv > $(VIRUS_DIR)/bad/$$case.log 2>&1; then \
	    echo "virus-compose-bad: $$case passed"; exit 1; fi; \
	  grep '^virus: FAIL' $(VIRUS_DIR)/bad/$$case.log; \
	done
	@grep -q 'matches no cell' $(VIRUS_DIR)/bad/no_cell.log || { echo "virus-compose-bad: no_cell failed for another reason"; exit 1; }
	@grep -q 'below its measured' $(VIRUS_DIR)/bad/below_measured.log \
	  || { echo "virus-compose-bad: below_measured failed for another reason"; exit 1; }
	@echo "virus-compose-bad: both bad cases fail as they must"

# static drop at 1.25 times the composed virus
ir-virus: $(VIRUS_DIR)/virus_power.tsv
	@mkdir -p $(VIRUS_DIR)/ir
	@set -o pipefail; IR_STEP=grid IR_DEF=$(VIRUS_DEF) IR_DIR=$(VIRUS_DIR)/ir IR_POWER_TABLE=$< IR_SRAM_CHARGED=1 \
	  QT_QPA_PLATFORM=offscreen $(OWN_OPENROAD) scripts/ir_maps.tcl 2>&1 | tee $(VIRUS_DIR)/ir/grid.log \
	  | grep -E '^ir:|Worstcase IR drop|Average IR drop'

# worst spots of the virus maps by rail and region
ir-virus-spots: ir-virus
	@set -o pipefail; python3 scripts/ir_spots.py --ir-dir $(VIRUS_DIR)/ir --def $(VIRUS_DEF) \
	  --power $(VIRUS_DIR)/virus_power.tsv | tee $(VIRUS_DIR)/ir/spots.txt

# current density of the grid at 1.25 times the composed virus, against the kit's DC limits
em-virus: $(VIRUS_DIR)/virus_power.tsv
	@mkdir -p $(VIRUS_DIR)/em
	@set -o pipefail; IR_STEP=grid IR_DEF=$(VIRUS_DEF) IR_DIR=$(VIRUS_DIR)/em IR_POWER_TABLE=$< IR_SRAM_CHARGED=1 IR_EM=1 \
	  QT_QPA_PLATFORM=offscreen $(OWN_OPENROAD) scripts/ir_maps.tcl 2>&1 | tee $(VIRUS_DIR)/em/grid.log \
	  | grep -E '^ir:|Worstcase IR drop|Maximum current'
	@set -o pipefail; python3 scripts/em_check.py --lef $(VIRUS_EM_LEF) \
	  $(foreach net,VDD VSS,--rail $(net) $(VIRUS_DIR)/em/$(net).em.csv $(VIRUS_DIR)/em/$(net).shapes.tsv) \
	  --via-table '$(VIRUS_DIR)/em/{net}.vias.tsv' | tee $(VIRUS_DIR)/em/check.txt

# A strap over its limit and a current file with a cut line must each stop
# the check.
em-virus-bad:
	@mkdir -p $(VIRUS_DIR)/em_bad
	@for case in over_limit unparsed; do \
	  if python3 scripts/em_check.py --lef $(VIRUS_EM_LEF) \
	    --rail VSS tests/cases/em_$$case.csv tests/cases/em_shapes.tsv > $(VIRUS_DIR)/em_bad/$$case.log 2>&1; then \
	    echo "em-virus-bad: $$case passed"; exit 1; fi; \
	  grep '^em: FAIL' $(VIRUS_DIR)/em_bad/$$case.log; \
	done
	@grep -q 'over their DC limit' $(VIRUS_DIR)/em_bad/over_limit.log \
	  || { echo "em-virus-bad: over_limit failed for another reason"; exit 1; }
	@grep -q 'unparsed line' $(VIRUS_DIR)/em_bad/unparsed.log \
	  || { echo "em-virus-bad: unparsed failed for another reason"; exit 1; }
	@echo "em-virus-bad: both bad cases fail as they must"
