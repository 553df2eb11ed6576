lassign $argv level design netlist
set rtl [lrange $argv 3 end]
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set libraries [level_libraries SS]
set clocks {clk}
if {$level eq "emt_top"} {
  lappend clocks apb_pclk
}
if {[info procs block_libraries] ne ""} {
  lappend libraries {*}[block_libraries SS]
}

# The checker refuses paths through links, so it runs in the real folder, with its inputs
# one folder below.
set work [file join [exec realpath build/$design] eqcheck_[file rootname [file tail $netlist]]]
file delete -force $work
file mkdir $work/in

# REFERENCE
# The scan outputs are tied low in the RTL and stitched in layout, so both sides lose them.
set lib_flags {}
foreach file $libraries {
  lappend lib_flags --lib $file
}
# The top's partitions are black boxes on both sides.
set box_flags {}
if {[info exists block_masters]} {
  foreach master $block_masters {
    lappend box_flags --blackbox $master
  }
}
set define_flags {}
foreach define $::env(FLOW_DEFINES) {
  lappend define_flags -D $define
}
exec gatesyn ref --top $design {*}$define_flags {*}$lib_flags {*}$box_flags --remove-port scan_out --threads $::env(FLOW_THREADS) \
  --findings $work/ref_findings.txt -o $work/in/ref.v {*}$rtl >& $work/ref.log

# NETLIST WITHOUT SCAN OUTPUTS
set file [open $netlist]
set text [read $file]
close $file
regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header
set ports [lmap port [split [string range $text {*}$header] ,] {string trim $port}]
set ports [lsearch -all -inline -exact -not $ports scan_out]
set text [string replace $text {*}$header [join $ports ",\n    "]]
regsub {\n\s*output\s+(\[[0-9]+:0\]\s+)?scan_out;} $text "\n wire \\1scan_out;" text
set file [open $work/in/netlist.v w]
puts -nonewline $file $text
close $file

# EQCHECK_HINTS names the synthesis stages of a netlist built elsewhere.
set hints build/$design/stages
if {[info exists ::env(EQCHECK_HINTS)]} {
  set hints $::env(EQCHECK_HINTS)
}
file copy $hints $work/in/stages

# JOB
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join [lmap file $libraries {string cat ' $file '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
# With the APB clock as well, the checker's control rule is off, so glitches and crossings
# are left to the crossing check of sign-off.
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(FLOW_THREADS)"
puts $job "budget_wall_s: $::env(EQCHECK_WALL_S)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# PROOF
# Only exit 0 is a proof. Exit 1 is a difference; any other (no answer, a refused input)
# fails too.
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status == 0} {
  puts "EQUIVALENT $design: $netlist"
  exit 0
}
set code [lindex [dict get $options -errorcode] end]
if {$code eq "1"} {
  puts "DIFFERENT $design: $netlist"
} else {
  puts "NOT PROVED $design: $netlist ($message)"
}
exit 1
