source [file join [file dirname [info script]] spare_cells.tcl]
spare_tie_padding

# double-width wires from the banks' tie cells; where a pin's edge lies on the core's, its tie stands round the
# bank's corner, up to 400 um away, and on minimum-width met1 and met2 that wire slews the pin past 0.15 ns at ss
create_ndr -name bank_tie -width {met1:met4 2*}
set bank_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
      assign_ndr -ndr bank_tie -net [$net getName]
      incr bank_ties
    }
  }
}
utl::info FLW 976 "$bank_ties bank tie nets on double-width wires"
