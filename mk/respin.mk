# Respin measures: hold cells, cells by unit, power by class

RESPIN_LAYOUT  ?= $(FLOW_DIR)/8_finish
RESPIN_DEF     ?= $(RESPIN_LAYOUT).def
RESPIN_NETLIST ?= $(RESPIN_LAYOUT).v
RESPIN_SYNTH   ?= $(dir $(RESPIN_LAYOUT))1_synth.v
RESPIN_SIGNOFF ?= $(BUILD)/signoff/sata_pm
RESPIN_VIRUS   ?= $(BUILD)/virus/virus_power.tsv
RESPIN_DIR     ?= $(BUILD)/respin
RESPIN_SCENES  := func_slow func_fast shift_slow shift_fast bist_slow bist_fast
RESPIN_HOLD    := $(foreach scene,$(RESPIN_SCENES),$(RESPIN_DIR)/hold/$(scene).tsv)
RESPIN_LEFS    := $(FLOW_LEFS) $(FLOW_PLATFORM)/lef/bondpad_70x70.lef
RESPIN_ARGS     = --netlist $(RESPIN_NETLIST) --synth-netlist $(RESPIN_SYNTH) \
                  $(foreach lef,$(RESPIN_LEFS),--lef $(lef)) --liberty $(firstword $(FLOW_SLOW_LIBS)) \
                  $(foreach scene,$(RESPIN_SCENES),--hold $(scene)=$(RESPIN_DIR)/hold/$(scene).tsv) \
                  --limits signoff/sata_pm.limits.toml --report $(RESPIN_SIGNOFF)/report.json

.PHONY: respin-hold respin-measure respin-measure-bad

# hold endpoints of one mode and corner with the hold cells bypassed
$(RESPIN_DIR)/hold/%.tsv: $(RESPIN_DEF) scripts/respin_measure.tcl
	@mkdir -p $(@D)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	RESPIN_DEF=$(RESPIN_DEF) RESPIN_SPEF=$(RESPIN_LAYOUT)_$$corner.spef RESPIN_MODE=$$mode RESPIN_CORNER=$$corner \
	  RESPIN_TABLE=$@ $(OWN_OPENROAD) scripts/respin_measure.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -E '^respin:|Error' $(@D)/$*.log; exit 1; }
	@grep -E '^respin: (worst|[0-9])' $(@D)/$*.log

respin-hold: $(RESPIN_HOLD)

respin-measure: $(RESPIN_HOLD)
	python3 scripts/respin_measure.py $(RESPIN_ARGS) --workload $(RESPIN_SIGNOFF)/power/instances.tsv \
	  --virus $(RESPIN_VIRUS) --output $(RESPIN_DIR)

# A workload table cut inside a line, a hold table without its end line and a
# missing virus table must each stop the script.
respin-measure-bad: $(RESPIN_HOLD)
	@mkdir -p $(RESPIN_DIR)/bad
	@head -c 5000000 $(RESPIN_SIGNOFF)/power/instances.tsv > $(RESPIN_DIR)/bad/instances_cut.tsv
	@grep -v '^# end' $(RESPIN_DIR)/hold/shift_fast.tsv > $(RESPIN_DIR)/bad/shift_fast_no_end.tsv
	@for case in cut_power no_end missing_virus; do \
	  workload=$(RESPIN_SIGNOFF)/power/instances.tsv; virus=$(RESPIN_VIRUS); extra=; \
	  case $$case in \
	    cut_power) workload=$(RESPIN_DIR)/bad/instances_cut.tsv ;; \
	    no_end) extra="--hold shift_fast=$(RESPIN_DIR)/bad/shift_fast_no_end.tsv" ;; \
	    missing_virus) virus=$(RESPIN_DIR)/bad/no_virus_power.tsv ;; \
	  esac; \
	  if python3 scripts/respin_measure.py $(RESPIN_ARGS) $$extra --workload $$workload --virus $$virus \
	    --output $(RESPIN_DIR)/bad/$$case > $(RESPIN_DIR)/bad/$$case.log 2>&1; then \
	    echo "respin-measure-bad: $$case passed"; exit 1; fi; \
	  grep '^respin: FAIL' $(RESPIN_DIR)/bad/$$case.log || { echo "respin-measure-bad: $$case failed without a FAIL line"; exit 1; }; \
	done
	@grep -q 'cut short' $(RESPIN_DIR)/bad/cut_power.log || { echo "respin-measure-bad: cut_power failed for another reason"; exit 1; }
	@grep -q 'no end line' $(RESPIN_DIR)/bad/no_end.log || { echo "respin-measure-bad: no_end failed for another reason"; exit 1; }
	@grep -q 'no instance power table' $(RESPIN_DIR)/bad/missing_virus.log \
	  || { echo "respin-measure-bad: missing_virus failed for another reason"; exit 1; }
	@echo "respin-measure-bad: the three bad cases fail as they must"
