set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORTS)
set failures 0
file mkdir $report_dir

proc report {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "FLAT $failures items failed"
    exit 1
  }
  exit 0
}

# Partition copies in the top, and the level that each instance path belongs to
set partition_copies {u_way0 emt_way u_way1 emt_way u_way2 emt_way u_way3 emt_way u_repair emt_repair}
proc level_of {name} {
  global partition_copies
  set head [lindex [split $name /] 0]
  if {[dict exists $partition_copies $head] && [string first / $name] > 0} {
    return $head
  }
  return top
}

# INPUTS
# Each level's netlist and parasitics, as its preparation recorded them from its database
set inputs [dict create]
foreach manifest $::env(FLAT_INPUTS) {
  if {![file exists $manifest]} {
    report 0 inputs "no netlist and parasitics prepared ($manifest)"
    continue
  }
  set file [open $manifest]
  set fields [dict create]
  foreach line [split [string trim [read $file]] \n] {
    dict set fields [lindex $line 0] [lindex $line 1]
  }
  close $file
  set missing {}
  foreach key {level design database netlist parasitics kind} {
    if {![dict exists $fields $key]} {
      lappend missing $key
    } elseif {$key in {netlist parasitics} && ![file exists [dict get $fields $key]]} {
      lappend missing $key
    }
  }
  if {[llength $missing] > 0} {
    report 0 inputs "[join $missing {, }] missing in $manifest"
    continue
  }
  dict set inputs [dict get $fields level] $fields
  puts [format "INPUT %-10s %s, netlist %s, parasitics %s (%s)" [dict get $fields level] [dict get $fields database] \
    [dict get $fields netlist] [dict get $fields parasitics] [dict get $fields kind]]
}
foreach level {emt_top emt_way emt_repair} {
  if {![dict exists $inputs $level]} {
    report 0 inputs "no netlist and parasitics of $level"
  }
}
if {$failures > 0} {
  finish
}

# LIBRARIES OF ONE CORNER
# The union of every level's kit libraries and the SRAM's typical view. The partitions
# enter as their netlists, so their timing views are not read.
source flow/settings/kit.tcl
set libraries {}
set sram_masters {}
foreach level {emt_top emt_way emt_repair} {
  source flow/settings/$level.tcl
  lappend libraries {*}[level_libraries $corner]
  lappend sram_masters {*}$macro_masters
}
set_thread_count $::env(FLAT_THREADS)
foreach file [lsort -unique $libraries] {
  read_liberty $file
}

# FLAT DESIGN
foreach level {emt_way emt_repair emt_top} {
  read_verilog [dict get $inputs $level netlist]
}
if {[catch {link_design [dict get $inputs emt_top design]} message]} {
  report 0 link $message
  finish
}
foreach {instance level} $partition_copies {
  if {[get_cells -quiet $instance] eq ""} {
    report 0 link "no partition copy $instance in the top"
  } elseif {[get_property [get_cells $instance] ref_name] ne [dict get $inputs $level design]} {
    report 0 link "$instance is [get_property [get_cells $instance] ref_name], not [dict get $inputs $level design]"
  }
}

# CONSTRAINTS AND PARASITICS
# The top's constraints name only ports and leaf pins, so they serve the flat design. They
# are read again once the parasitics are in, because the port budgets take their reference
# register from the clock arrivals as timed.
set ::clock_tree_built 1
set sdc constraints/emt_top.$mode.sdc
if {[catch {read_sdc $sdc} message]} {
  report 0 constraints "$sdc: $message"
  finish
}
read_spef [dict get $inputs emt_top parasitics]
foreach {instance level} $partition_copies {
  read_spef -path $instance [dict get $inputs $level parasitics]
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SRAM has a typical view only. Its partition's constraints derate it by 10%, which
# the top's constraints cannot say, so the flat design takes the same derate here.
set sram_cells [get_lib_cells -quiet [lmap master $sram_masters {format */%s $master}]]
if {[llength $sram_cells] == 0} {
  report 0 constraints "no SRAM timing view for the 10% derate"
  finish
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
puts "FLAT $mode $corner: [llength [get_cells -hierarchical *]] instances linked"
