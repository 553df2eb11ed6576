# CLOCK TREE OF THE TOP: LAYOUT TOOL
# $(call htree_report,DATABASE,REPORT,LOG): tap report of the top's H-tree, which fails on
# a tap spread over the limit
define htree_report
CHECK_DATABASE=$(1) CHECK_REPORT=$(2) CHECK_THREADS=$(CHECK_THREADS) $(LAYPNR) -exit scripts/report_htree.tcl > $(3) 2>&1
endef
