set level $::env(FLAT_LEVEL)
set database $::env(FLAT_DATABASE)
set work $::env(FLAT_WORK)
set manifest $work/inputs
file mkdir $work
file delete $manifest

if {![file exists $database]} {
  puts "FAIL inputs $level: missing database $database"
  exit 1
}

source flow/settings/kit.tcl
source flow/settings/$level.tcl
source flow/settings/backend.tcl
set_thread_count $::env(FLAT_THREADS)

# LIBRARIES AT THE SLOW CORNER
# Only the estimates need them, which take the drivers and pins from the timer.
set libraries [level_libraries SS]
if {$level eq "emt_top"} {
  lappend libraries {*}[block_libraries SS]
}
foreach file $libraries {
  read_liberty $file
}
read_db $database
set design [[ord::get_db_block] getName]

# NETLIST
# Taps and fillers have no function and no timing view.
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $work/netlist.v

# PARASITICS
# The stage's own extraction where the flow wrote one beside the database, else estimates
# from its global routes, else from the placement. Clock wires are priced as each level's
# flow prices them: the trunk layers of the H-tree at the top, those of the tree in a
# partition.
set extracted [file rootname $database].spef
if {[file exists $extracted] && [file mtime $extracted] >= [file mtime $database]} {
  set parasitics $extracted
  set kind extracted
} else {
  source $platform_dir/setRC.tcl
  if {$level eq "emt_top"} {
    source flow/settings/clock_top.tcl
    clock_wire_rc
  } else {
    set_wire_rc -clock -layers $clock_wire_layers
  }
  set parasitics $work/estimated.spef
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      set routed 1
      break
    }
  }
  if {$routed} {
    estimate_parasitics -global_routing -spef_file $parasitics
    set kind estimated-global-routes
  } else {
    estimate_parasitics -placement -spef_file $parasitics
    set kind estimated-placement
  }
}

set file [open $manifest w]
puts $file "level $level"
puts $file "design $design"
puts $file "database $database"
puts $file "netlist $work/netlist.v"
puts $file "parasitics $parasitics"
puts $file "kind $kind"
close $file
puts "FLAT INPUTS $level: [file tail $database], parasitics $kind ($parasitics)"
