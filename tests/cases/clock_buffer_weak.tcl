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

source [file join [file dirname [info script]] .. .. flow checks clock_tree.tcl]

set strong {}
foreach entry [clock_tree_nets $block] {
  foreach iterm [[lindex $entry 1] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set next [tree_output $iterm]
    set inst [$iterm getInst]
    if {$next ne "" && $next ne "NULL" && [[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
      lappend strong $inst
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
