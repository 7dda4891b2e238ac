# Implementation flow through placement

FLOW_DIR         ?= $(BUILD)/flow
FLOW_THREADS     ?= 6
FLOW_TOP         ?= sata_pm
DESCRIPTOR_DEPTH ?= 4
FLOW_SDC         ?= constraints/func.sdc
FLOW_RTL         ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_BLACKBOXES  ?=

# environment of the layout steps in experiments, such as SCAN_REVERSE_SYNCHRONIZERS=1
FLOW_LAYOUT_ENV  ?=

FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SLOW_LIBS := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(FLOW_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(FLOW_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                  phy/sata_phy_host_slow.lib phy/sata_phy_drive_slow.lib views/bondpad_70x70.lib
FLOW_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
             $(FLOW_PLATFORM)/lef/sg13g2_io.lef $(FLOW_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
             phy/sata_phy_host.lef phy/sata_phy_drive.lef

include tools/tools.mk

# A stage runs again only when the content of its inputs changes. Each key
# holds a sum over the stage's own inputs and the key of the stage before.
flow_sum = $(shell cat $(sort $(1)) | sha256sum | cut -c1-32)
FLOW_KEY_1_synth := $(call flow_sum,$(FLOW_RTL) $(FLOW_SDC) $(wildcard constraints/*) $(FLOW_SLOW_LIBS) $(FLOW_LEFS) flow/config.tcl tools/synth.tcl tools/tools.mk) \
                    depth=$(DESCRIPTOR_DEPTH) boxes=$(FLOW_BLACKBOXES) threads=$(FLOW_THREADS) $(TOOL_VERSIONS)
FLOW_KEY_2_floorplan := $(call flow_sum,flow/floorplan.tcl) \
                        $(FLOW_LAYOUT_ENV) $(FLOW_KEY_1_synth)
FLOW_KEY_3_scan      := $(call flow_sum,flow/scan_swap.tcl) $(FLOW_KEY_2_floorplan)
FLOW_KEY_4_pdn       := $(call flow_sum,flow/pdn.tcl) $(FLOW_KEY_3_scan)
FLOW_KEY_5_1_gplace  := $(call flow_sum,flow/global_place.tcl) $(FLOW_KEY_4_pdn)
FLOW_KEY_5_1_stitch  := $(call flow_sum,flow/scan_stitch.tcl) $(FLOW_KEY_5_1_gplace)
FLOW_KEY_5_2_place   := $(call flow_sum,flow/place.tcl) $(FLOW_KEY_5_1_stitch)
FLOW_KEY_6_cts       := $(call flow_sum,flow/cts.tcl) $(FLOW_KEY_5_2_place)
FLOW_KEY_7_route     := $(call flow_sum,flow/route.tcl) $(FLOW_KEY_6_cts)
FLOW_KEY_7_eco       := $(call flow_sum,flow/eco.tcl) $(FLOW_KEY_7_route)
FLOW_KEY_8_finish    := $(call flow_sum,flow/finish.tcl) $(FLOW_KEY_7_eco)
FLOW_KEY_8_gds       := $(call flow_sum,flow/gds.py) $(FLOW_KEY_8_finish)

$(FLOW_DIR)/%.key: FORCE
	@mkdir -p $(@D)
	@echo '$(FLOW_KEY_$*)' | cmp -s - $@ || echo '$(FLOW_KEY_$*)' > $@

.PHONY: FORCE synth floorplan scan pdn global-place stitch place
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
global-place: $(FLOW_DIR)/5_1_gplace.odb
stitch: $(FLOW_DIR)/5_1_stitch.odb
place: $(FLOW_DIR)/5_2_place.odb $(FLOW_DIR)/place.png

# cells of each unit and registers by group, beside the chip's synthesis
.PHONY: unit-cells
unit-cells: $(FLOW_DIR)/1_synth.v
	@echo "unit cells: synthesis with the hierarchy kept"
	@mkdir -p $(FLOW_DIR)/unit_cells
	@$(call run_unit_cells,$(FLOW_DIR)/unit_cells,$(FLOW_DIR)/unit_cells/synth.log)
	@python3 tools/unit_cells.py $(FLOW_DIR)/unit_cells/unit_cells.txt $< > $(FLOW_DIR)/unit_cells/table.txt
	@cat $(FLOW_DIR)/unit_cells/table.txt

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.key
	@echo "synthesis: $(FLOW_TOP), DESCRIPTOR_DEPTH=$(DESCRIPTOR_DEPTH)"
	@rm -rf $(FLOW_DIR)/1_synth_stages
	@start=$$(date +%s); \
	$(call run_synthesis,$@,$(FLOW_DIR)/1_synth_stages,$(FLOW_DIR)/1_synth.log) && \
	echo "synthesis: done in $$(( $$(date +%s) - start )) s"
	@cat $(FLOW_DIR)/synth_results.txt

# $(1) stage, $(2) script
define layout_stage
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key | $(3)
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	$$(call run_layout,$(2),$(FLOW_DIR)/$(1).log) && \
	echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s"
endef
$(eval $(call layout_stage,2_floorplan,flow/floorplan.tcl,$(FLOW_DIR)/1_synth.v))
$(eval $(call layout_stage,3_scan,flow/scan_swap.tcl,$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,4_pdn,flow/pdn.tcl,$(FLOW_DIR)/3_scan.odb))
$(eval $(call layout_stage,5_1_gplace,flow/global_place.tcl,$(FLOW_DIR)/4_pdn.odb))
$(eval $(call layout_stage,5_1_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/5_1_gplace.odb))
$(eval $(call layout_stage,5_2_place,flow/place.tcl,$(FLOW_DIR)/5_1_stitch.odb))
$(eval $(call layout_stage,6_cts,flow/cts.tcl,$(FLOW_DIR)/5_2_place.odb))
$(eval $(call layout_stage,7_route,flow/route.tcl,$(FLOW_DIR)/6_cts.odb))
$(eval $(call layout_stage,7_eco,flow/eco.tcl,$(FLOW_DIR)/7_route.odb))
$(eval $(call layout_stage,8_finish,flow/finish.tcl,$(FLOW_DIR)/7_eco.odb))

.PHONY: cts route eco finish handoff
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/7_eco.odb
finish: $(FLOW_DIR)/8_finish.gds

# GDS of the chip: the kit's cells, pads, bond pads and SRAM in place of their
# views, the PHYs as black boxes with their pins alone, seal ring and fill
FLOW_BLACK_BOXES := sata_phy_host sata_phy_drive
FLOW_GDS_FILES   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
                    $(FLOW_PLATFORM)/gds/bondpad_70x70.gds \
                    $(FLOW_SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
$(FLOW_DIR)/8_finish.gds: $(FLOW_DIR)/8_gds.key | $(FLOW_DIR)/8_finish.odb
	@echo "gds: $@"
	@start=$$(date +%s); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	klayout -n sg13g2 -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/8_finish.def -rd output=$@ \
	  -rd "lef_files=$(abspath $(FLOW_LEFS) $(FLOW_PLATFORM)/lef/bondpad_70x70.lef)" -rd "gds_files=$(FLOW_GDS_FILES)" \
	  -rd map_file=$(FLOW_PLATFORM)/sg13g2.map -rd "black_boxes=$(FLOW_BLACK_BOXES)" -rd threads=$(FLOW_THREADS) \
	  > $(FLOW_DIR)/8_gds.log 2>&1 || { grep -v Box.destroy $(FLOW_DIR)/8_gds.log | tail -20; rm -f $@; exit 1; }; \
	grep '^gds:' $(FLOW_DIR)/8_gds.log; echo "gds: done in $$(( $$(date +%s) - start )) s"

# parasitics and timing view of each corner, one corner a session
FLOW_VIEW_CORNERS := slow typical fast
$(FLOW_DIR)/8_finish_%.spef $(FLOW_DIR)/8_finish_%.lib: $(FLOW_DIR)/8_finish.odb flow/views.tcl $(FLOW_SDC) $(wildcard constraints/*)
	@echo "views: $*"
	@FLOW_VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(FLOW_DIR)/8_view_$*.log)
	@grep '^views:' $(FLOW_DIR)/8_view_$*.log

# Hand-off views of the chip
HANDOFF_DIR ?= $(BUILD)/handoff
handoff: $(FLOW_DIR)/8_finish.gds $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_DIR)/8_finish_$(corner).lib $(FLOW_DIR)/8_finish_$(corner).spef)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@cp $(FLOW_DIR)/8_finish.gds $(HANDOFF_DIR)/$(FLOW_TOP).gds
	@cp $(FLOW_DIR)/8_finish.lef $(HANDOFF_DIR)/$(FLOW_TOP).lef
	@cp $(FLOW_DIR)/8_finish.v $(HANDOFF_DIR)/$(FLOW_TOP).v
	@for corner in $(FLOW_VIEW_CORNERS); do \
	  cp $(FLOW_DIR)/8_finish_$$corner.lib $(HANDOFF_DIR)/$(FLOW_TOP)_$$corner.lib; \
	  cp $(FLOW_DIR)/8_finish_$$corner.spef $(HANDOFF_DIR)/$(FLOW_TOP)_$$corner.spef; \
	done
	@for mode in $(FLOW_MODES); do cp $(FLOW_DIR)/8_finish_$$mode.sdc $(HANDOFF_DIR)/$(FLOW_TOP)_$$mode.sdc; done
	@cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS && ls -l

# picture of the placed chip
$(FLOW_DIR)/place.png: $(FLOW_DIR)/5_2_place.odb
	@echo "picture: $@"
	@FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) PICTURE_DEF=$(FLOW_DIR)/5_2_place.def PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# constraints of every mode on the placed netlist: nothing unmatched, and no
# endpoint left untimed in all modes
FLOW_MODES       ?= func shift bist
FLOW_CONSTRAINTS ?= constraints
.PHONY: check-constraints
check-constraints: $(FLOW_DIR)/5_1_stitch.odb
	@for mode in $(FLOW_MODES); do \
	  echo "constraints: $$mode"; \
	  CHECK_MODE=$$mode CHECK_SDC=$(FLOW_CONSTRAINTS)/$$mode.sdc $(call run_layout,flow/check_constraints.tcl,$(FLOW_DIR)/check_$$mode.log) || exit 1; \
	  tail -1 $(FLOW_DIR)/check_$$mode.log; \
	  $(call check_constraints_matched,$(FLOW_DIR)/check_$$mode.log); \
	done
	@python3 -c 'import sys; lists = [set(open(f).read().split()) for f in sys.argv[1:]]; \
	never = sorted(set.intersection(*lists)); \
	print("constraints: %d endpoints untimed in every mode" % len(never)); \
	[print("  " + name) for name in never[:20]]; sys.exit(1 if never else 0)' \
	$(foreach mode,$(FLOW_MODES),$(FLOW_DIR)/check_$(mode).unconstrained)

# floorplan and scan targets on the placed design, and a bad case that must fail
FLOORPLAN_CHECK = openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_DIR)/5_2_place.odb
	@CHECK_DEF=$(FLOW_DIR)/5_2_place.def $(FLOORPLAN_CHECK) > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	status=$$?; grep -v '^\[' $(FLOW_DIR)/check_floorplan.log; exit $$status

check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if CHECK_DEF=tests/cases/floorplan_bad.def $(FLOORPLAN_CHECK) > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	@for fault in 'not one of R0 MX' 'off the manufacturing grid' 'keep-out' 'edge holds' 'without scan' 'not on a supply net' 'no routing tracks' 'above Metal5'; do \
	  grep -q "$$fault" $(BUILD)/check_floorplan_bad.log || { echo "floorplan check missed: $$fault"; exit 1; }; \
	done
	@echo "floorplan check: the bad case fails as it must"

# The sign-off reader splits a net's RC tree where one DEF path starts at the
# end of the last and five or more pieces meet there. The finish stage writes
# such paths apart; this check reads the DEF that sign-off reads.
.PHONY: check-junctions check-junctions-bad
check-junctions: $(FLOW_DIR)/8_finish.odb
	@CHECK_DEF=$(FLOW_DIR)/8_finish.def openroad -exit -no_init -no_splash scripts/check_junctions.tcl \
	  > $(FLOW_DIR)/check_junctions.log 2>&1; status=$$?; grep -v '^\[' $(FLOW_DIR)/check_junctions.log | tail -5; exit $$status

check-junctions-bad:
	@mkdir -p $(BUILD)
	@if CHECK_DEF=tests/cases/junction_bad.def openroad -exit -no_init -no_splash scripts/check_junctions.tcl \
	  > $(BUILD)/check_junctions_bad.log 2>&1; then echo "junction check passed a joined junction"; exit 1; fi
	@grep -q 'FAIL net1453' $(BUILD)/check_junctions_bad.log || { echo "junction check failed, but not on net1453"; exit 1; }
	@echo "junction check: the bad case fails as it must"

# TopMetal2 space beside wide lines (the kit's rule TM2.bR), which the kit's
# deck as run by sign-off did not report on two wide lines; the check passes
# only on its own pass line. $(1) GDS, $(2) top cell, $(3) output stem
define wide_space
	@klayout -b -r scripts/topmetal2_wide_space.drc -rd input=$(1) -rd top_cell=$(2) -rd report=$(3).lyrdb \
	  > $(3).log 2>&1; status=$$?; grep -E '^TM2\.bR|^TopMetal2:' $(3).log | tail -12; \
	if [ $$status -ne 0 ] || ! tail -1 $(3).log | grep -Eq '^TOPMETAL2 WIDE SPACE (PASS|FAIL)$$'; then \
	  tail -20 $(3).log; echo "wide space: the check did not run to its end (exit $$status), see $(3).log"; exit 2; fi; \
	tail -1 $(3).log; tail -1 $(3).log | grep -q 'PASS$$'
endef

.PHONY: check-wide-space check-wide-space-bad
check-wide-space: $(FLOW_DIR)/8_finish.gds
	$(call wide_space,$<,$(FLOW_TOP),$(FLOW_DIR)/wide_space)

# two of five drawn places break the rule, and the check must name both
check-wide-space-bad:
	@mkdir -p $(BUILD)/wide_space_bad
	@rm -f $(BUILD)/wide_space_bad/wide_bad.gds
	@klayout -b -r tests/cases/topmetal2_wide_bad.py -rd output=$(BUILD)/wide_space_bad/wide_bad.gds
	@test -s $(BUILD)/wide_space_bad/wide_bad.gds || { echo "wide space: the bad case was not drawn"; exit 1; }
	@if $(MAKE) --no-print-directory check-wide-space-one-bad; then \
	  echo "wide space: the check passed the bad case"; exit 1; fi
	@log=$(BUILD)/wide_space_bad/check.log; \
	grep -q '^TOPMETAL2 WIDE SPACE FAIL$$' $$log && grep -q '^TM2.bR: 2 markers$$' $$log \
	  && grep -q '^TM2.bR marker centred at (134.59, 102.44)' $$log && grep -q '^TM2.bR marker centred at (480.00, 102.50)' $$log \
	  || { echo "wide space: the bad case failed, but not on its two places"; exit 1; }
	@echo "wide space: the bad case fails on its two places, as it must"

.PHONY: check-wide-space-one-bad
check-wide-space-one-bad:
	$(call wide_space,$(BUILD)/wide_space_bad/wide_bad.gds,wide_bad,$(BUILD)/wide_space_bad/check)

# equivalence of the placed netlist with the RTL
.PHONY: equivalence
equivalence: $(FLOW_DIR)/5_2_place.odb
	@$(call run_equivalence,$(FLOW_DIR)/5_2_place.v,$(FLOW_DIR)/equivalence)

# equivalence of the routed netlist with the RTL
.PHONY: equivalence-routed
equivalence-routed: $(FLOW_DIR)/8_finish.odb
	@$(call run_equivalence,$(FLOW_DIR)/8_finish.v,$(FLOW_DIR)/equivalence_routed)

# sign-off's early checks on the placed design
.PHONY: early
early: $(FLOW_DIR)/5_2_place.odb
	signoff run signoff/sata_pm.toml --early $(FLOW_DIR)/5_2_place.def --out $(BUILD)/early

# the flow in continuous integration
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory $(FLOW_DIR)/5_2_place.odb
	$(MAKE) --no-print-directory check-constraints
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-junctions-bad
	$(MAKE) --no-print-directory check-wide-space-bad
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory ci-scan
	$(MAKE) --no-print-directory early
