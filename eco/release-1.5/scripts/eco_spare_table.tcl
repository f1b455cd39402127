source [file join [file dirname [info script]] .. flow spare_cells.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# each used spare and the logic cells on its nets other than spares; the distance is centre to centre
set channel [open $::env(USED_SPARES)]
set output [open $::env(REPORT) w]
puts $output "| spare | master | place (um) | joins | nearest logic (um) | furthest logic (um) |"
puts $output "|---|---|---|---|---|---|"
foreach line [split [read $channel] "\n"] {
  set name [lindex [regsub {#.*} $line ""] 0]
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "eco spare table: no instance $name"
  }
  lassign [centre $inst] x y
  set logic {}
  set distances {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[string match $::spare_prefix* [$cell getName]] || [$cell getName] in $logic} {
        continue
      }
      lappend logic [$cell getName]
      lassign [centre $cell] cx cy
      lappend distances [expr {hypot($cx - $x, $cy - $y)}]
    }
  }
  if {$logic eq ""} {
    set near -
    set far -
  } else {
    set near [format %.1f [tcl::mathfunc::min {*}$distances]]
    set far [format %.1f [tcl::mathfunc::max {*}$distances]]
  }
  puts $output "| $name | [[$inst getMaster] getName] | [format %.1f $x], [format %.1f $y] | [join $logic {, }] | $near | $far |"
}
close $channel
close $output
puts "eco spare table: $::env(REPORT)"
