# H-TREE
# Every branch passes four buffers: the root under the clock pin, a branch buffer at the
# centre, a fold buffer and a tap driver beside its tap. The branches differ in the length
# of wire between the branch buffer and the tap driver, and where that runs out, in the
# strength of the branch buffer.
set htree_buffer BUFx16f_ASAP7_75t_L
set htree_drive_buffer BUFx24_ASAP7_75t_L    ;# a partition's clock pin carries its view's whole clock load
set htree_layers {M6 M7}
set htree_spread_limit 20.0                 ;# ps at SS, the specification's tap spread
set htree_balance_tolerance 4.0             ;# ps, where the folding stops
set htree_fold_rounds 30
set htree_off_layer_limit 5.0               ;# um of a tree net off its layers, away from its pins

# Branch buffers from strong to weak. A branch that its buffer space cannot fold far enough
# steps down this list.
set htree_branch_buffers {
  BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
}

# A tap is the input of the level's own tree: a partition's clock pin, or the root buffer
# of the top logic's tree.
set top_root_buffer BUFx16f_ASAP7_75t_L

# TOP-LOGIC TREE
set interface_match_limit 15.0              ;# ps, top against the ways at the interface registers
set insertion_limit 595.0                   ;# ps, to any flop
set skew_limit 100.0                        ;# ps

# Clock wires are estimated on the tree's layers, because the trunk is held to them and
# the top tree's inner levels are too.
proc clock_wire_rc {} {
  global htree_layers
  set_wire_rc -clock -layers $htree_layers
}
