# Functional ECO on the released routed database

ECO_DIR      ?= $(BUILD)/eco
ECO_PATCHES  ?= $(sort $(wildcard eco/*.patch))
ECO_SRC      := $(ECO_DIR)/src
ECO_FLOW_DIR := $(ECO_DIR)/flow

# the release's folder, which flow.mk also sets, but only after this file
FLOW_DIR        ?= $(BUILD)/flow
ECO_RELEASE_DIR := $(FLOW_DIR)

# Each stage keeps a key file, rewritten only when the content of its inputs
# changes. The layout stages hold the key of the stage before, and synthesis
# holds the sums of the patched RTL alone, so that a change to a bench or a
# make file copies the tree again but synthesizes nothing. The sums are taken
# when the key is made, because the patched sources exist only by then.
# $(1) files, $(2) settings, $(3) key of the stage before
define eco_key
@mkdir -p $(@D)
@key="$$(cat $(1) | sha256sum | cut -c1-32) $(2) $$(cat $(3) 2>/dev/null)"; \
echo "$$key" | cmp -s - $@ || echo "$$key" > $@
endef

# files of the patched design, from its own design.json
eco_files = $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d[$(2)]))' $(1))

.PHONY: eco-src eco-synth eco-layout eco-picture eco-equivalence eco
eco-src: $(ECO_DIR)/design.json
eco-synth: $(ECO_FLOW_DIR)/1_synth.v
eco-layout: $(ECO_FLOW_DIR)/8_finish.gds
eco-picture: $(ECO_FLOW_DIR)/eco_cells.png
eco: eco-layout eco-picture eco-equivalence

# Patched copy of the released tree, with what the unit benches' make files
# need, so that they run in it too
ECO_COPIED := rtl tb tests mk scripts phy views constraints tools flow/config.tcl design.json Makefile

$(ECO_DIR)/src.key: FORCE
	$(call eco_key,$(sort $(shell find $(ECO_COPIED) -type f)) $(ECO_PATCHES),patches=$(notdir $(ECO_PATCHES)))

$(ECO_DIR)/design.json: $(ECO_DIR)/src.key
	@echo "eco: sources with $(words $(ECO_PATCHES)) patches"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@$(if $(ECO_PATCHES),,echo "eco: no patch in eco/, the sources stay as released";) \
	for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "eco: applying $$patch"; \
	  ( cd $(ECO_SRC) && patch -p1 --batch --forward --no-backup-if-mismatch -r - < $$patch ) || \
	  { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; \
	src = sys.argv[1]; design = json.load(open(src + "/design.json")); \
	design["files"] = [src + "/" + f for f in design["files"]]; \
	design["inc"] = [src + "/" + f for f in design["inc"]]; \
	bench = design["bench"]; \
	bench["files"] = [src + "/" + f for f in bench["files"]]; \
	bench["inc"] = [src + "/" + f for f in bench["inc"]]; \
	bench["data"] = [src + "/" + f for f in bench.get("data", [])]; \
	design["model"] = src + "/" + design["model"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@
	@echo "eco: $@"

# synthesis of the patched RTL with the release's script and settings
$(ECO_FLOW_DIR)/1_synth.key: FORCE | $(ECO_DIR)/design.json
	$(call eco_key,$(call eco_files,$(ECO_DIR)/design.json,"files") $(FLOW_SDC) $(wildcard constraints/*) $(FLOW_SLOW_LIBS) $(FLOW_LEFS) flow/config.tcl tools/synth.tcl tools/tools.mk,depth=$(DESCRIPTOR_DEPTH) boxes=$(FLOW_BLACKBOXES) threads=$(FLOW_THREADS) $(TOOL_VERSIONS),)

$(ECO_FLOW_DIR)/1_synth.v: private FLOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')
$(ECO_FLOW_DIR)/1_synth.v: $(ECO_FLOW_DIR)/1_synth.key | $(ECO_DIR)/design.json
	@echo "eco synthesis: $(FLOW_TOP), DESCRIPTOR_DEPTH=$(DESCRIPTOR_DEPTH)"
	@rm -rf $(ECO_FLOW_DIR)/1_synth_stages
	@start=$$(date +%s); \
	$(call run_synthesis,$@,$(ECO_FLOW_DIR)/1_synth_stages,$(ECO_FLOW_DIR)/1_synth.log) && \
	echo "eco synthesis: done in $$(( $$(date +%s) - start )) s"
	@cat $(ECO_FLOW_DIR)/synth_results.txt

# the ECO stage on the released routed database, then the release's finish
$(ECO_FLOW_DIR)/7_eco.key: FORCE | $(ECO_RELEASE_DIR)/7_eco.odb $(ECO_RELEASE_DIR)/1_synth.v $(ECO_FLOW_DIR)/1_synth.v
	$(call eco_key,$(ECO_RELEASE_DIR)/7_eco.odb $(ECO_RELEASE_DIR)/1_synth.v flow/eco_functional.tcl scripts/eco_cones.py flow/config.tcl $(FLOW_SDC) $(wildcard constraints/*),threads=$(FLOW_THREADS),$(ECO_FLOW_DIR)/1_synth.key)

# The layout steps run the release's own macro with the ECO's folder.
$(ECO_FLOW_DIR)/7_eco.odb $(ECO_FLOW_DIR)/8_finish.odb: private FLOW_DIR = $(ECO_FLOW_DIR)
$(ECO_FLOW_DIR)/7_eco.odb: private FLOW_LAYOUT_ENV += ECO_RELEASE_DIR=$(ECO_RELEASE_DIR)

$(ECO_FLOW_DIR)/7_eco.odb: $(ECO_FLOW_DIR)/7_eco.key | $(ECO_FLOW_DIR)/1_synth.v
	@echo "7_eco: flow/eco_functional.tcl on $(ECO_RELEASE_DIR)/7_eco.odb"
	@start=$$(date +%s); \
	$(call run_layout,flow/eco_functional.tcl,$(ECO_FLOW_DIR)/7_eco.log) && \
	echo "7_eco: done in $$(( $$(date +%s) - start )) s"
	@grep -E '^(eco cones|ECO|Antenna|Wiring)' $(ECO_FLOW_DIR)/7_eco.log | grep -v 'new register\|clocked from'

# The stage writes its layout before fill as DEF too, and the list of its
# changes, beside the database.
$(ECO_FLOW_DIR)/7_eco.def $(ECO_FLOW_DIR)/eco_changes.txt $(ECO_FLOW_DIR)/eco_cells.def: $(ECO_FLOW_DIR)/7_eco.odb ;

$(ECO_FLOW_DIR)/8_finish.key: FORCE | $(ECO_FLOW_DIR)/7_eco.odb
	$(call eco_key,flow/finish.tcl,,$(ECO_FLOW_DIR)/7_eco.key)

$(ECO_FLOW_DIR)/8_finish.odb: $(ECO_FLOW_DIR)/8_finish.key | $(ECO_FLOW_DIR)/7_eco.odb
	@echo "8_finish: flow/finish.tcl"
	@start=$$(date +%s); \
	$(call run_layout,flow/finish.tcl,$(ECO_FLOW_DIR)/8_finish.log) && \
	echo "8_finish: done in $$(( $$(date +%s) - start )) s"

# GDS as the release makes it
$(ECO_FLOW_DIR)/8_gds.key: FORCE | $(ECO_FLOW_DIR)/8_finish.odb
	$(call eco_key,flow/gds.py $(FLOW_GDS_FILES),,$(ECO_FLOW_DIR)/8_finish.key)

$(ECO_FLOW_DIR)/8_finish.gds: $(ECO_FLOW_DIR)/8_gds.key | $(ECO_FLOW_DIR)/8_finish.odb
	@echo "gds: $@"
	@start=$$(date +%s); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	klayout -n sg13g2 -zz -r flow/gds.py -rd def_file=$(ECO_FLOW_DIR)/8_finish.def -rd output=$@ \
	  -rd "lef_files=$(abspath $(FLOW_LEFS) $(FLOW_PLATFORM)/lef/bondpad_70x70.lef)" -rd "gds_files=$(FLOW_GDS_FILES)" \
	  -rd map_file=$(FLOW_PLATFORM)/sg13g2.map -rd "black_boxes=$(FLOW_BLACK_BOXES)" -rd threads=$(FLOW_THREADS) \
	  > $(ECO_FLOW_DIR)/8_gds.log 2>&1 || { grep -v Box.destroy $(ECO_FLOW_DIR)/8_gds.log | tail -20; rm -f $@; exit 1; }; \
	grep '^gds:' $(ECO_FLOW_DIR)/8_gds.log; echo "gds: done in $$(( $$(date +%s) - start )) s"

# The cells of the ECO with the macros and pads around them, and nothing
# else, so that they stand out.
$(ECO_FLOW_DIR)/eco_cells.png: $(ECO_FLOW_DIR)/7_eco.odb
	@echo "picture: $@"
	@PICTURE_DEF=$(ECO_FLOW_DIR)/eco_cells.def PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl > $(ECO_FLOW_DIR)/picture.log 2>&1 \
	|| { tail -20 $(ECO_FLOW_DIR)/picture.log; exit 1; }

# equivalence of the ECO's routed netlist with the patched RTL
eco-equivalence: private FLOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')
eco-equivalence: private FLOW_DIR = $(ECO_FLOW_DIR)
eco-equivalence: $(ECO_FLOW_DIR)/8_finish.odb
	@$(call run_equivalence,$(ECO_FLOW_DIR)/8_finish.v,$(ECO_FLOW_DIR)/equivalence)

# Unit benches on the patched copy, with their build folders under
# build/eco/units. Every bench runs, and any failure fails the target.
ECO_UNITS ?= unit-edges unit-core unit-core-mutants unit-shared
ECO_UNITS_DIR := $(ECO_DIR)/units

.PHONY: eco-units
eco-units: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_UNITS_DIR); failed=0; \
	for bench in $(ECO_UNITS); do \
	  echo "eco-units: $$bench in $(ECO_SRC)"; \
	  if $(MAKE) --no-print-directory -C $(ECO_SRC) $$bench BUILD=$(abspath $(ECO_UNITS_DIR)) \
	      > $(ECO_UNITS_DIR)/$$bench.log 2>&1; then \
	    echo "eco-units: $$bench passed"; \
	  else \
	    echo "eco-units: $$bench FAILED, see $(ECO_UNITS_DIR)/$$bench.log"; failed=$$((failed + 1)); \
	  fi; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$|mutant is caught|FAILED' $(ECO_UNITS_DIR)/$$bench.log | tail -4; \
	done; \
	echo "eco-units: $$failed of $(words $(ECO_UNITS)) failed"; test $$failed -eq 0
