# FLAT TIMING: LAYOUT TOOL
# The layout tool links the flat design from Liberty alone, without the abstracts, and times
# it in seconds.
LAYPNR ?= laypnr
FLAT_THREADS ?= 4
FLAT_TIME_LIMIT_S ?= 900

# $(call flat_level,LEVEL,DATABASE,FOLDER,LOG): a level's netlist and parasitics
define flat_level
FLAT_LEVEL=$(1) FLAT_DATABASE=$(2) FLAT_WORK=$(3) FLAT_THREADS=$(FLAT_THREADS) \
  timeout $(FLAT_TIME_LIMIT_S) $(LAYPNR) -exit scripts/flat_level.tcl > $(4) 2>&1
endef

# $(call flat_session,SCRIPT,MODE,CORNER,INPUTS,REPORTS,LOG): one mode and corner of the flat design
define flat_session
FLAT_INPUTS="$(4)" FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORTS=$(5) FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) timeout $(FLAT_TIME_LIMIT_S) $(LAYPNR) -exit $(1) > $(6) 2>&1
endef

# $(call worst_session,LEVEL,MODE,CORNER,ENVIRONMENT,LOG): worst paths of one level, or of the
# flat design, in one mode and corner
define worst_session
env $(4) WORST_LEVEL=$(1) WORST_MODE=$(2) WORST_CORNER=$(3) FLOW_THREADS=$(FLAT_THREADS) \
  timeout $(FLAT_TIME_LIMIT_S) $(LAYPNR) -exit scripts/worst_paths.tcl > $(5) 2>&1
endef
