# ============================================================================
# scan_swap.tcl  Replace plain flip-flops by scan flip-flops
# ============================================================================
# The kit's scan_replace is not usable on ASAP7, so each DFFHQNx<n> is
# rebuilt as SDFHx<n> of the same flavour, under the same instance name, with
# its D, CLK and QN nets kept. SE goes to scan_enable and SI stays open until
# the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_enable has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flip-flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan_swap: $left flip-flops have no scan equivalent"
}
utl::report "scan_swap: $swapped flip-flops replaced by scan flip-flops"
