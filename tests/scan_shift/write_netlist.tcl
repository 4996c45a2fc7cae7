# Netlist for the scan shift simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Follow the scan path from one flop to the next, through a lockup flop if there is one
proc next_on_chain {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      return [next_on_chain [[$inst findITerm Q] getNet]]
    }
  }
  # Pass the buffer between a scan_in port and its chain
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match scan_in*_buffer [$inst getName]]} {
      return [next_on_chain [[$inst findITerm X] getNet]]
    }
  }
  return ""
}

# Break one chain on request
# With SCAN_BYPASS=N the flop in the middle of chain N is skipped, so that chain is one flop short and the
# simulation must fail on it.
if {[info exists ::env(SCAN_BYPASS)] && $::env(SCAN_BYPASS) ne ""} {
  set chain $::env(SCAN_BYPASS)
  set flops {}
  set flop [next_on_chain [[$block findBTerm scan_in\[$chain\]] getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [next_on_chain [[$flop findITerm Q] getNet]]
  }
  if {[llength $flops] < 3} {
    error "write_netlist: chain $chain has [llength $flops] flops, too few to break"
  }
  set middle [expr {[llength $flops] / 2}]
  set skipped [lindex $flops $middle]
  set after [lindex $flops [expr {$middle + 1}]]
  set input [$after findITerm SCD]
  $input disconnect
  $input connect [[$skipped findITerm SCD] getNet]
  puts "write_netlist: chain $chain of [llength $flops] flops now skips [$skipped getName]"
}

write_verilog $::env(SCAN_NETLIST)
puts "write_netlist: $::env(SCAN_NETLIST) written"
