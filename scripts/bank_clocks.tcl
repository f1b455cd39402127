set kit $::env(KIT)
set corner $::env(CORNER)
set report $::env(REPORT)
set ::clock_tree_built 1

proc kit_list {kit name} {
  set channel [open $kit/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

# one corner a session, as sign-off times it
set views {ss {slow max ss_100C_1v60} tt {typical nom tt_025C_1v80} ff {fast min ff_n40C_1v95}}
if {![dict exists $views $corner]} {
  error "bank_clocks: corner $corner is none of [dict keys $views]"
}
lassign [dict get $views $corner] view rules signoff_name
define_corners $corner
foreach lib [concat [kit_list $kit cells_$view] [kit_list $kit design_lib]] {
  read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)
read_sdc constraints/cma_eq.sdc

if {[info exists ::env(SIGNOFF_PARASITICS)]} {
  read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/$signoff_name.spef
} else {
  set extract_corners [list $corner $rules]
  source flow/extract.tcl
}

# the banks are the wrappers around the SRAM macros
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    # the database escapes the brackets of instance names, the timer's names do not
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.+)\.u_sram$} $name -> bank]} {
      error "bank_clocks: macro $name is not a bank's u_sram"
    }
    lappend banks $bank
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 9} {
  error "bank_clocks: [llength $banks] SRAM banks in the database, 9 expected"
}

# registers of each bank by role, with the count that the wrapper holds
set roles {select select_n 1 capture_enable capture 1 address address_q 8 data data_q 32 mask mask_q 4
  write write_n 1 capture read_data 32}
set registers [lmap {role register count} $roles { set register }]
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(.+)\.u_sram/clk0$} $name -> bank]} {
    set role macro
  } elseif {[regexp {^(.+)\.([a-z_]+)(\[[0-9]+\])?\$[^/]*/CLK$} $name -> bank register]} {
    set index [lsearch -exact $registers $register]
    if {$index < 0} {
      continue
    }
    set role [lindex $roles [expr {3 * $index}]]
  } else {
    continue
  }
  if {$bank ni $banks} {
    continue
  }
  set minimum [get_property $pin arrival_min_rise]
  set maximum [get_property $pin arrival_max_rise]
  if {![string is double -strict $minimum] || ![string is double -strict $maximum] || abs($maximum) > 1e6} {
    error "bank_clocks: no clock arrival at $name at $corner"
  }
  # the derates are symmetric, so the midpoint of early and late is the arrival without them
  dict lappend arrivals [list $bank $role] [expr {($minimum + $maximum) / 2}]
}

proc range {values} {
  return [list [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]]]
}

set channel [open $report w]
foreach bank $banks {
  set line [list bank $bank corner $corner]
  foreach {role register count} [concat {macro clk0 1} $roles] {
    set key [list $bank $role]
    set found [expr {[dict exists $arrivals $key] ? [llength [dict get $arrivals $key]] : 0}]
    if {$found != $count} {
      close $channel
      error "bank_clocks: $bank has $found $register clock pins with an arrival at $corner, $count expected"
    }
  }
  set macro [dict get $arrivals [list $bank macro]]
  set select [dict get $arrivals [list $bank select]]
  lassign [range [concat {*}[lmap role {address data mask write} { dict get $arrivals [list $bank $role] }]]] \
    launch_min launch_max
  lassign [range [dict get $arrivals [list $bank capture]]] capture_min capture_max
  lappend line clk0 [format %.3f $macro] select [format %.3f $select] \
    capture_enable [format %.3f [dict get $arrivals [list $bank capture_enable]]] \
    launch_min $launch_min launch_max $launch_max capture_min $capture_min capture_max $capture_max \
    clk0_after_select [format %.3f [expr {$macro - $select}]]
  set line [join $line " "]
  puts $line
  puts $channel $line
}
close $channel
