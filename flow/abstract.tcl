source flow/open.tcl
read_db $out/3_3_place.odb

# LEF ABSTRACT
# The partition routes M1 to M5, so those layers are closed over its whole area and the
# top crosses it on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers $out/$level.lef
