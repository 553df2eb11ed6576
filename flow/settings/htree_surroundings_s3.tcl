# No final layout of the three-slot top has been measured yet, so its taps are balanced on
# the drawn wires alone. make htree-surroundings SLOTS=3 writes this file from one.
set htree_surroundings_run none
set htree_surroundings {}
