# CLOCK TREE LIMITS
# Options of the layout tool's tree builder, which OpenROAD's lacks. Unbounded, the builder
# spends skew on setup; 30 ps keeps the port registers near the mean arrival that the port
# budgets count from. Leaf slew of 55 ps at SS keeps the clock pins under 60 ps at TT.
FLOW_TREE_LIMITS ?= -max_skew 30 -max_slew 55
export FLOW_TREE_LIMITS

# SETUP REPAIR AT THE TOP
# The layout tool's setup repair weighs cell area against period, and by default it stops
# on the top's long event counter paths with more than three times its cell area still free,
# and without rebuilding their ripple of OR gates. The top's outline is fixed and mostly
# channels, so its repairs may spend area and effort. The partitions keep the default,
# because their utilization is a target.
FLOW_OPT_CONFIG_emt_top ?= -area_per_period 20 -effort high
export FLOW_OPT_CONFIG_emt_top
