# ============================================================================
# scan_break.tcl  Netlist with one scan chain cut
# ============================================================================
# Reads SCAN_ODB, ties the scan input of the flip-flop that follows
# scan_in[3] to scan_enable and writes BAD_NETLIST. The scan shift check
# must then fail on chain 3.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_in\[3\]"] getNet]
set cut 0
for {set step 0} {$step < 20 && !$cut} {incr step} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect [[$block findBTerm scan_enable] getNet]
      set cut 1
      break
    }
  }
  if {!$cut} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal]} {
            set net [$pin getNet]
          }
        }
      }
    }
  }
}
if {!$cut} {
  error "scan_break: no scan flip-flop found after scan_in\[3\]"
}
write_verilog $::env(BAD_NETLIST)
