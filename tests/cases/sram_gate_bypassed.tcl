# deliberate test bug: the clock pin of u_sram_p0 taken off its gate and tied to the gate's own clock net, as a tree repair that skipped the gate would leave it
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]

set sram [$block findInst u_sram_p0.u_macro]
set clock_pin [$sram findITerm clk]
set gate {}
foreach iterm [[$clock_pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
  error "u_sram_p0 has no clock gate to bypass"
}
$clock_pin disconnect
$clock_pin connect [[$gate findITerm CLK] getNet]
puts "CASE u_sram_p0 clocked past [$gate getName]"
write_db $::env(CASE_OUTPUT)
