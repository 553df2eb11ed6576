# ---------------------------------------------------------------------------
# PARASITICS: THE FLOW'S EXTRACTION AGAINST THE SIGN-OFF'S
# ---------------------------------------------------------------------------
# The longest signal nets of a level's final database, and its H-tree nets and learn port
# apart, with their routed length by layer, and resistance, capacitance and wire delay from
# each extraction. The table gives the ratios sign-off to flow by the layer that carries
# most of each net. It fails on a file, a line or a net that it needs and cannot read.
PARASITICS_LEVEL_DIR ?= build/$(TOP)
SIGNOFF_PARASITICS ?= build/signoff/$(TOP)/parasitics
PARASITICS_CORNER ?= SS
PARASITICS_NETS ?= 200
PARASITICS_DIR ?= build/parasitics$(OUTLINE_SUFFIX)$(SLOTS_SUFFIX)

# $(call compare_parasitics,SIGN-OFF SPEF,REPORT)
define compare_parasitics
python3 scripts/compare_parasitics.py --lengths $(PARASITICS_DIR)/lengths.tsv --flow $(PARASITICS_LEVEL_DIR)/6_final.spef \
  --signoff $(1) --nets $(PARASITICS_NETS) --report $(2)
endef

.PHONY: parasitics-lengths parasitics-compare
parasitics-lengths: scripts/parasitics_lengths.tcl
	mkdir -p $(PARASITICS_DIR)
	PARASITICS_LENGTHS=$(PARASITICS_DIR)/lengths.tsv \
	  $(call check_layout,emt_top,$(PARASITICS_LEVEL_DIR)/6_final.odb,scripts/parasitics_lengths.tcl,$(PARASITICS_DIR)/lengths.log) \
	  || { grep '^FAIL' $(PARASITICS_DIR)/lengths.log || tail -5 $(PARASITICS_DIR)/lengths.log; exit 1; }
	grep '^LENGTHS' $(PARASITICS_DIR)/lengths.log

parasitics-compare: parasitics-lengths scripts/compare_parasitics.py
	$(call compare_parasitics,$(SIGNOFF_PARASITICS)/$(PARASITICS_CORNER).spef,$(PARASITICS_DIR)/nets_$(PARASITICS_CORNER).tsv) \
	  | tee $(PARASITICS_DIR)/compare_$(PARASITICS_CORNER).log

# SEEN TO FAIL
# A copy of the sign-off's parasitics with a line garbled, one with a long net renamed, and
# a file that is not there must each stop the comparison with the line given.
PARASITICS_CASES := $(PARASITICS_DIR)/cases
PARASITICS_FAULTS := unparsed net_missing
parasitics_fault_unparsed := ^FAIL parasitics: .* line [0-9]+ not parsed: [0-9]+ \S+ \S+ bad$$
parasitics_fault_net_missing := ^FAIL net lrn_cmd\[21\]: not in the sign-off parasitics$$

.PHONY: parasitics-compare-selftest $(addprefix parasitics-compare-fault-,$(PARASITICS_FAULTS) missing)
parasitics-compare-selftest: $(addprefix parasitics-compare-fault-,$(PARASITICS_FAULTS) missing)

$(addprefix parasitics-compare-fault-,$(PARASITICS_FAULTS)): parasitics-compare-fault-%: tests/cases/parasitics_%.sed \
    parasitics-lengths scripts/compare_parasitics.py
	mkdir -p $(PARASITICS_CASES)
	sed -f $< $(SIGNOFF_PARASITICS)/$(PARASITICS_CORNER).spef > $(PARASITICS_CASES)/$*.spef
	! $(call compare_parasitics,$(PARASITICS_CASES)/$*.spef,$(PARASITICS_CASES)/$*.tsv) > $(PARASITICS_CASES)/$*.log
	grep -E '$(parasitics_fault_$*)' $(PARASITICS_CASES)/$*.log

parasitics-compare-fault-missing: parasitics-lengths scripts/compare_parasitics.py
	mkdir -p $(PARASITICS_CASES)
	rm -f $(PARASITICS_CASES)/missing.spef
	! $(call compare_parasitics,$(PARASITICS_CASES)/missing.spef,$(PARASITICS_CASES)/missing.tsv) > $(PARASITICS_CASES)/missing.log
	grep '^FAIL parasitics: missing parasitics $(PARASITICS_CASES)/missing.spef' $(PARASITICS_CASES)/missing.log
