# ============================================================================
# clock_buffer_weak.tcl  Clock trees rebuilt from weak buffers
# ============================================================================
# Reads CHECK_ODB, turns every BUFx12f buffer of the clock trees into a
# BUFx2 of the same pins and place and writes BAD_ODB. The clock slew check
# must then fail. The wires are untouched, so the extraction of the good
# database still describes this copy.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Tree buffers
# ----------------------------------------------------------------------------

proc tree_output {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

set strong {}
foreach port {core_clk ring_clk} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set next [tree_output $iterm]
      if {$next eq "" || $next eq "NULL"} {
        continue
      }
      lappend queue $next
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
        lappend strong $inst
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

if {[llength $strong] == 0} {
  puts "ERROR no BUFx12f_ASAP7_75t_L buffer found in the clock trees"
  exit 1
}
foreach inst $strong {
  if {![$inst swapMaster $weak]} {
    puts "ERROR [$inst getName] cannot take BUFx2_ASAP7_75t_L"
    exit 1
  }
}
puts "Swapped [llength $strong] clock buffers to BUFx2_ASAP7_75t_L"
write_db $::env(BAD_ODB)
