# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
FLOW_THREADS ?= 8
export FLOW_THREADS

# INSTALLED TOOLS
# The machine image carries every tool of the flow, so a missing one stops the run here.
TOOL_COMMANDS := tclsh verilator signoff openroad $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY)
.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(TOOL_COMMANDS)"

# SYNTHESIS
# $(call synthesize,LEVEL): netlist, inner stages and log in build/LEVEL
define synthesize
FLOW_RTL="$($(1)_RTL)" FLOW_DEFINES="$($(1)_DEFINES)" FLOW_SDC=$($(1)_SDC) \
  $(GATESYN) tools/synth.tcl $(call folder_level,$(1)) build/$(1) > build/$(1)/1_synth.log 2>&1 \
  || { tail -20 build/$(1)/1_synth.log; exit 1; }
endef

# LAYOUT STAGES
# $(call layout,FOLDER,SCRIPT,LOG,SDC): FOLDER under build/ holds one level in one outline
define layout
FLOW_LEVEL=$(call folder_level,$(1)) FLOW_OUT=build/$(1) FLOW_SDC=$(4) \
  $(LAYPNR) -exit $(2) > build/$(1)/$(3).log 2>&1 \
  || { tail -20 build/$(1)/$(3).log; exit 1; }
endef

# EQUIVALENCE
# $(call prove,FOLDER,NETLIST)
EQCHECK_WALL_S ?= 600
export EQCHECK_WALL_S
define prove
FLOW_DEFINES="$($(1)_DEFINES)" tclsh tools/eqcheck.tcl $(call folder_level,$(1)) $(1) $(2) $($(1)_RTL)
endef

# $(call prove_built,LEVEL,NETLIST,STAGES): as prove, for a netlist whose synthesis stages
# stand in another build folder
define prove_built
EQCHECK_HINTS=$(3) $(call prove,$(1),$(2))
endef

# $(call layout_fails,FOLDER,SCRIPT,LOG,SDC,ENVIRONMENT): succeeds only where the script fails
define layout_fails
! env $(5) FLOW_LEVEL=$(call folder_level,$(1)) FLOW_OUT=build/$(1) FLOW_SDC=$(4) $(LAYPNR) -exit $(2) > build/$(1)/$(3).log 2>&1
endef
