source flow/open.tcl

# PARTITION
# The routed partition once the flow has built it, else the placed one
set stage 3_3_place
if {[info exists ::env(FLOW_VIEW_STAGE)]} {
  set stage $::env(FLOW_VIEW_STAGE)
}
read_db $out/$stage.odb

# LEF ABSTRACT
# The partition routes M1 to M5, so those layers are closed over its whole area and the
# top crosses it on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers $out/[file tail $out].lef
