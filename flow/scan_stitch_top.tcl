source flow/open.tcl
open_stage 3_1_global_place
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches back to, through clock
# gates and buffers.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set domain_flops [dict create]
foreach {port bits} $scan_domains {
  dict set domain_flops $port {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $port]} {
    error "flop [$inst getName] is clocked from '$port', which has no scan chains"
  }
  dict lappend domain_flops $port $inst
}

# Returns the net on an output pin, making one if the pin is open
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# CHAINS BY PLACE
# A domain's flops are cut west to east into chains of equal length. A chain runs east
# through the southern half of its flops and back west through the northern half, so
# that both its ends lie towards the scan pins on the west edge.
foreach {port bits} $scan_domains {
  set flops {}
  foreach inst [dict get $domain_flops $port] {
    set box [$inst getBBox]
    lappend flops [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]] $inst]
  }
  set flops [lsort -real -index 0 $flops]
  set chain_length [expr {int(ceil(double([llength $flops]) / [llength $bits]))}]
  if {$chain_length > $scan_chain_limit} {
    error "$port: chains of $chain_length flops exceed $scan_chain_limit"
  }

  set first 0
  foreach bit $bits {
    set slice [lrange $flops $first [expr {$first + $chain_length - 1}]]
    incr first $chain_length
    set by_height [lsort -real -index 1 $slice]
    set half [expr {[llength $by_height] / 2}]
    set south [lsort -real -index 0 [lrange $by_height 0 [expr {$half - 1}]]]
    set north [lsort -real -decreasing -index 0 [lrange $by_height $half end]]
    set members [lmap entry [concat $south $north] {lindex $entry 2}]

    # A chain must not end on the first stage of a synchronizer; such a flop goes first.
    while {[regexp $sync_first_stage_pattern [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    # STITCH
    # SDFH has only QN, so every flop passes its state inverted to the next.
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $previous
    }
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [output_net [$flop findITerm QN]]
    }

    # The RTL ties the scan output low; its tie cell goes.
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      foreach iterm [$tied getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous
    puts [format "SCAN chain %d (%s): %d flops, x %.1f to %.1f um, last %s" $bit $port [llength $members] \
      [lindex $slice 0 0] [lindex $slice end 0] [[lindex $members end] getName]]
  }
}

save_stage 3_2_scan_stitch
