# CLOCK TREE LIMITS
# Options of the layout tool's tree builder, which OpenROAD's lacks. Unbounded, the builder
# spends skew on setup; 30 ps keeps the port registers near the mean arrival that the port
# budgets count from. Leaf slew of 55 ps at SS keeps the clock pins under 60 ps at TT.
FLOW_TREE_LIMITS ?= -max_skew 30 -max_slew 55
export FLOW_TREE_LIMITS
