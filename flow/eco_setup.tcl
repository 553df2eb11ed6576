source flow/open_corners.tcl

# SETUP ECO ON THE ROUTED DATABASE
# A level whose settings ask for it takes the setup paths that still fail at SS on the
# extracted wires and gives every LVT or RVT cell on them its SLVT twin, port receivers
# included, which the repairs leave as placed. A twin has the same footprint and pins, so no
# wire moves. The database is read as saved, with the router's patches, and written again
# only where a cell changed.
if {![info exists eco_setup_paths] || $eco_setup_paths == 0} {
  puts "ECO SETUP: not asked for at this level"
  exit
}

open_stage 6_final
read_spef $out/6_final.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
long_run_derate

set db [ord::get_db]
set swapped {}
foreach path [find_timing_paths -path_delay max -corner SS -slack_max 0 -group_path_count $eco_setup_paths \
                -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] == 0} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    if {[lsearch -exact $swapped $name] >= 0} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_(L|R)$} $master {_SL} twin]} continue
    if {[llength [get_lib_cells -quiet */$twin]] == 0 || [$db findMaster $twin] eq "NULL"} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $twin]
    $inst setDoNotTouch $held
    lappend swapped $name
    puts "ECO SETUP $name: $master to $twin"
  }
}
puts "ECO SETUP: [llength $swapped] cells given their SLVT twins"

# The database is saved before the extraction, as in the final stage, and the wires are
# extracted again, so that the parasitics are as new as the database that they stand for.
if {[llength $swapped] > 0} {
  save_stage 6_final
  write_def $out/6_final.def
  write_verilog -remove_cells [list $tap_master {*}$fill_cells] $out/6_final.v
  time_extracted 6_final
  report_stage 6_final_eco
}
