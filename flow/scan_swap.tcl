# flops to their scan twins of the same drive; the scan inputs wait for stitching after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__df(xtp|rtp|stp)_(\d)$} [[$inst getMaster] getName] -> kind drive]} {
    lappend flops [list $inst sky130_fd_sc_hd__sdf${kind}_$drive]
  }
}

foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en
}
utl::info FLW 920 "[llength $flops] flops swapped to scan flops"
