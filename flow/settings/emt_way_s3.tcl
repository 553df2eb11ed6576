# FLOORPLAN
# Six SRAMs in the row. The outline gives the target utilization to the cells of the first
# three-slot synthesis and makes the top a 5:1 strip, and is frozen with the RTL.
set slots_per_bucket 3
set partition_height 131.49
set partition_width 143.694                 ;# frozen outline
