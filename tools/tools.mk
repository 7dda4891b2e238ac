# Tool command lines

TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version)

# synthesis: $(1) netlist, $(2) folder of the inner stages, $(3) log
define run_synthesis
SYNTH_NETLIST=$(1) \
SYNTH_STAGES=$(2) \
SYNTH_REPORTS=$(dir $(1)) \
SYNTH_SOURCES="$(FLOW_RTL)" \
SYNTH_PARAMETERS="DESCRIPTOR_DEPTH=$(DESCRIPTOR_DEPTH)" \
SYNTH_BLACKBOXES="$(FLOW_BLACKBOXES)" \
FLOW_SDC=$(FLOW_SDC) \
SYNTH_SDC_DIR=/opt/signoff \
SYNTH_THREADS=$(FLOW_THREADS) \
gatesyn tools/synth.tcl > $(3) 2>&1 || { tail -40 $(3); exit 1; }
endef

# place and route: $(1) script, $(2) log
define run_layout
FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_LAYOUT_ENV) \
laypnr -exit -no_init -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# messages of the router on a constraint that matches nothing: $(1) log
define check_constraints_matched
! grep -E 'not found|does nothing|no path can|matches nothing' $(1) || \
{ echo "constraints that match nothing, see $(1)"; exit 1; }
endef

# equivalence of a netlist with the RTL: $(1) netlist, $(2) folder
define run_equivalence
FLOW_RTL="$(FLOW_RTL)" FLOW_TOP=$(FLOW_TOP) DESCRIPTOR_DEPTH=$(DESCRIPTOR_DEPTH) \
FLOW_BLACKBOXES="$(FLOW_BLACKBOXES)" FLOW_SLOW_LIBS="$(FLOW_SLOW_LIBS)" \
FLOW_THREADS=$(FLOW_THREADS) EQUIVALENCE_STAGES=$(FLOW_DIR)/1_synth_stages \
bash tools/equivalence.sh $(1) $(2)
endef

# four-state simulation with specify blocks off: $(1) top, $(2) sources and
# plusargs, $(3) cell libraries; prints to standard output
SIM_THREADS ?= 2
define run_simulation
poppy sim --top $(1) --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  -nospecify $(2) $(addprefix -v ,$(3)) 2>&1
endef

# options that write the switching activity of a scope as SAIF:
# $(1) file, $(2) scope, $(3) start and $(4) end of the window in ps; the run stops at the end
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4) \
  --status $(1).status --status-ended

# A run stopped at its time limit exits 1: $(1) activity file of that run
sim_stopped_at_limit = grep -q '^timeout ' $(1).status

# cells of each unit, synthesized with the hierarchy kept for the count:
# $(1) folder of the reports, $(2) log
define run_unit_cells
SYNTH_REPORTS=$(1) \
SYNTH_SOURCES="$(FLOW_RTL)" \
SYNTH_PARAMETERS="DESCRIPTOR_DEPTH=$(DESCRIPTOR_DEPTH)" \
FLOW_SDC=$(FLOW_SDC) \
SYNTH_SDC_DIR=/opt/signoff \
SYNTH_THREADS=$(FLOW_THREADS) \
gatesyn tools/unit_cells.tcl > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef
