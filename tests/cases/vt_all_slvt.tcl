# ============================================================================
# vt_all_slvt.tcl  Database with every LVT logic cell turned to SLVT
# ============================================================================
# Reads CHECK_ODB, swaps each LVT cell for its SLVT twin of the same size and
# writes BAD_ODB, which the SLVT share check must reject.

read_db $::env(CHECK_ODB)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(\w+)_ASAP7_75t_L$} $name -> base] && ![regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
write_db $::env(BAD_ODB)
