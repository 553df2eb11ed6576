set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DATABASE)
set listed $::env(CHECK_SPARES)
foreach file [list $database $listed] {
  if {![file exists $file]} {
    puts "FAIL inputs $level: missing $file"
    error "missing $file"
  }
}
source flow/settings/spares.tcl
set_thread_count $::env(CHECK_THREADS)
read_db $database
set block [ord::get_db_block]

# SPARES AS PLACED
# One line a spare: name, cell, x and y in DBU, orientation
set places [dict create]
set stream [open $listed]
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 5} {
    close $stream
    puts "FAIL inputs $level: unread line in $listed: $line"
    error "unread line in $listed"
  }
  dict set places [lindex $line 0] [lrange $line 1 end]
}
close $stream
if {[dict size $places] == 0} {
  puts "FAIL inputs $level: no spares in $listed"
  error "no spares in $listed"
}

# SPARES NOW
# Each listed spare must be there with its cell, place and orientation, FIRM or LOCKED, and
# a logic spare still dont_touch. No spare may appear that placement did not list.
set faults {}
set unused 0
dict for {name place} $places {
  lassign $place master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name missing"
    continue
  }
  set now_master [[$inst getMaster] getName]
  lassign [$inst getLocation] now_x now_y
  if {$now_master ne $master} {
    lappend faults "$name is $now_master, placed as $master"
  }
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    lappend faults "$name at $now_x $now_y [$inst getOrient], placed at $x $y $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    lappend faults "$name is not dont_touch"
  }

  # A spare still on its tie net is unused.
  if {[string match *_tie $name]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    if {[$iterm getNet] eq "NULL" || ![string match ${spare_prefix}*_low [[$iterm getNet] getName]]} {
      set tied 0
    }
  }
  incr unused $tied
}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && ![dict exists $places [$inst getName]]} {
    lappend faults "[$inst getName] not placed as a spare"
  }
}

set summary [format "%d spares against %s" [dict size $places] [file tail $listed]]
if {[llength $faults] == 0} {
  puts "PASS spares-kept $level: $summary, every one in its place and cell"
} else {
  puts "FAIL spares-kept $level: $summary, [llength $faults] faults: [join $faults {; }]"
}
puts "NOTE spares $level: $unused spares with every input on a tie net"
if {[llength $faults] > 0} {
  error "spares moved or changed in $database"
}
