set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "no scan_en net to connect the scan flops to"
}

# scan flops
# Every flop but the four of the reset synchronizers becomes the scan flop of
# the same drive and Vt (DFFHQN to SDFH, DFFLQN to SDFL).
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    continue
  }
  if {[regexp {^u_(core|reg)_reset_sync\.} $name]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan twin for $master_name"
  }

  # the old cell gives up its name, the new one takes its nets
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  # Until the chains are stitched by location after placement, SI takes the
  # flop's own D net. No scan pin is then left undriven or unconstrained, and
  # no tie cell or new path is added that the stitching would have to remove.
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    [$scan_inst findITerm SI] connect $data
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# scan enable tree
# scan_en reaches every flop. Left as one net of some 18,000 pins, it stalls
# the resizer's buffering for many minutes, so it is split here into two
# levels of inverters: each leaf drives a run of flops that are neighbours in
# name and hierarchy, and each branch a run of leaves. Repair sizes them later.
proc distribute {net loads group level} {
  set block [ord::get_db_block]
  set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
  set outputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $group} {
    set index [llength $outputs]
    set cell [odb::dbInst_create $block $inverter scan_enable_${level}_inverter_$index]
    set output [odb::dbNet_create $block scan_enable_${level}_$index]
    foreach iterm [lrange $loads $first [expr {$first + $group - 1}]] {
      $iterm disconnect
      $iterm connect $output
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    lappend outputs [$cell findITerm A]
  }
  return $outputs
}

set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
}
set ordered {}
foreach entry [lsort -dictionary -index 0 $loads] {
  lappend ordered [lindex $entry 1]
}
set leaves [distribute $scan_enable $ordered 40 leaf]
set branches [distribute $scan_enable $leaves 24 branch]
utl::info FLW 914 "scan: scan_en drives [llength $branches] branch inverters, [llength $leaves] leaf inverters and [llength $ordered] pins"

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
utl::info FLW 912 "scan: $swapped flops swapped, [llength $plain] left without scan"
foreach entry $plain {
  utl::info FLW 913 "scan: not swapped $entry"
}
