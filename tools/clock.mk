# CLOCK TREE OF THE TOP: LAYOUT TOOL
# $(call htree_report,DATABASE,REPORT,LOG): tap report of the top's H-tree, which fails on
# a tap spread over the limit
define htree_report
CHECK_DATABASE=$(1) CHECK_REPORT=$(2) CHECK_THREADS=$(CHECK_THREADS) $(LAYPNR) -exit scripts/report_htree.tcl > $(3) 2>&1
endef

# PARTIAL EXTRACTION
# The layout tool's extraction stops on any net that its wires do not join, and the H-tree's
# wires are drawn before every other net is routed. This option lets it extract the routed
# nets alone. Its warnings for the tree's own nets still fail the stage.
FLOW_PARTIAL_EXTRACTION ?= -allow_connection_faults
export FLOW_PARTIAL_EXTRACTION
HTREE_OPEN_WARNING := RCX-0570
