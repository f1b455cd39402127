lassign $argv source target load

# the header and name map come before the nets
set input [open $source]
set output [open $target w]
set names {}
set block {}
set chosen ""
while {[gets $input line] >= 0} {
  if {$block eq "" && ![string match "\\*D_NET *" $line]} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*C_UNIT ([0-9.]+) (PF|FF)$} $line -> scale unit]} {
      set added [expr {$load / $scale * ($unit eq "FF" ? 1000.0 : 1.0)}]
    }
    puts $output $line
    continue
  }
  lappend block $line
  if {$line ne "*END"} {
    continue
  }

  # the first net that reaches an addr0 pin gets a grounded capacitor at that pin, and its total grows to match
  if {$chosen eq "" && [info exists added]} {
    set connection [lsearch -regexp -inline $block {^\*I \*[0-9]+:addr0\[[0-9]+\] I }]
    if {$connection ne ""} {
      regexp {^\*I (\*([0-9]+):\S+) I } $connection -> node instance
      set resistors [lsearch -exact $block "*RES"]
      set capacitors [expr {$resistors - [lsearch -exact $block "*CAP"] - 1}]
      if {$resistors < 0 || $capacitors < 1 || ![dict exists $names $instance]} {
        puts stderr "macro_pin_fault: the net at $node is not read"
        exit 1
      }
      set block [linsert $block $resistors "[expr {$capacitors + 1}] $node $added"]
      lassign [lindex $block 0] keyword net total
      lset block 0 [format "*D_NET %s %g" $net [expr {$total + $added}]]
      set pin [string map {\\ ""} [dict get $names $instance]/[lindex [split $node :] 1]]
      set chosen "pin $pin net $net load_pf $load"
    }
  }
  puts $output [join $block "\n"]
  set block {}
}
close $input
close $output
if {![info exists added]} {
  puts stderr "macro_pin_fault: no capacitance unit in $source"
  exit 1
}
if {$chosen eq ""} {
  puts stderr "macro_pin_fault: no net reaches an addr0 pin in $source"
  exit 1
}
puts $chosen
