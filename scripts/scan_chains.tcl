set chain_clocks {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core 8 hclk}
set outputs {X Y Q Q_N GCLK HI LO COUT SUM dout0 dout1}
set failures 0

proc fail {message} {
  global failures
  puts "scan_chains: $message"
  incr failures
}

proc stop {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

if {$argc != 2} {
  stop "usage: tclsh scripts/scan_chains.tcl NETLIST CHAIN_FILE"
}
lassign $argv netlist chain_file
file delete -force $chain_file
if {![file readable $netlist] || [file size $netlist] == 0} {
  stop "$netlist cannot be read"
}

proc net_names {expression} {
  set names {}
  foreach part [split [string trim $expression "{} \t\n"] ","] {
    set part [string trim $part]
    if {$part ne ""} {
      lappend names [string trimleft $part "\\"]
    }
  }
  return $names
}

proc cell_type {cell} {
  regexp {^sky130_fd_sc_hd__(\w+?)_\d+$} $cell -> cell
  return $cell
}

proc is_buffer {cell} {
  return [regexp {^(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)$} [cell_type $cell]]
}

proc is_inverter {cell} {
  return [regexp {^(inv|clkinv|clkinvlp|bufinv)$} [cell_type $cell]]
}

proc is_scan_flop {cell} {
  return [regexp {^sdf} [cell_type $cell]]
}

proc is_plain_flop {cell} {
  return [regexp {^(df|edf)} [cell_type $cell]]
}

# flat netlist as written from the layout
set channel [open $netlist]
set text [read $channel]
close $channel
if {[regexp -all {(^|\n)\s*module\s} $text] != 1} {
  stop "$netlist is not a flat netlist of one module"
}
set statements 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction - msb lsb port]} {
    set port [string trimleft $port "\\"]
    if {$msb eq ""} {
      set ports($port) $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        set ports($port\[$bit\]) $direction
      }
    }
    continue
  }
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
    lappend drivers([lindex [net_names $target] 0]) [list assign $source]
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
    continue
  }
  if {$cell in {module wire reg}} {
    continue
  }
  set instance [string trimleft $instance "\\"]
  set master($instance) $cell
  incr statements
  foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    set names [net_names $expression]
    if {[llength $names] == 1} {
      set pins($instance,$pin) [lindex $names 0]
    }
    if {$pin in $outputs} {
      foreach name $names {
        lappend drivers($name) [list $instance $pin]
      }
    }
  }
}
if {$statements == 0 || ![info exists ports(scan_en)]} {
  stop "$netlist holds no cells or no scan ports"
}

# the source of a net through buffers and inverters: {kind name inverted}
proc source_of {net} {
  global master pins drivers ports
  set inverted 0
  for {set depth 0} {$depth < 256} {incr depth} {
    if {[info exists ports($net)] && $ports($net) eq "input"} {
      return [list port $net $inverted]
    }
    if {![info exists drivers($net)]} {
      return [list undriven $net $inverted]
    }
    if {[llength $drivers($net)] > 1} {
      return [list "driven [llength $drivers($net)] times" $net $inverted]
    }
    lassign [lindex $drivers($net) 0] instance pin
    if {$instance eq "assign"} {
      set net [lindex [net_names $pin] 0]
      continue
    }
    set cell $master($instance)
    if {[is_buffer $cell] && [info exists pins($instance,A)]} {
      set net $pins($instance,A)
    } elseif {[is_inverter $cell] && [info exists pins($instance,A)]} {
      set net $pins($instance,A)
      set inverted [expr {!$inverted}]
    } elseif {[is_scan_flop $cell]} {
      return [list flop $instance [expr {$pin eq "Q_N" ? !$inverted : $inverted}]]
    } else {
      return [list $cell $instance $inverted]
    }
  }
  return [list "buffer loop" $net $inverted]
}

# the clock port of a flop, through buffers, inverters and clock gates
proc clock_of {instance} {
  global master pins
  set net $pins($instance,CLK)
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [source_of $net] kind name flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      return [list $name $inverted]
    }
    if {[regexp {^(s?dlclkp)$} [cell_type $kind]] && [info exists pins($name,CLK)]} {
      set net $pins($name,CLK)
      continue
    }
    return [list "no clock port ($kind $name)" $inverted]
  }
  return [list "no clock port" $inverted]
}

proc is_first_stage {instance} {
  return [regexp {(^|\.)u_\w*(reset\w*|_sync)\.stage1(\$\w*)?$} $instance]
}

# each chain from its scan output back to its scan input
set chain_lines {}
set on_chain 0
foreach {number clock} $chain_clocks {
  if {![info exists ports(scan_out\[$number\])] || ![info exists ports(scan_in\[$number\])]} {
    fail "chain $number has no scan_in\[$number\] or scan_out\[$number\] port"
    continue
  }
  set order {}
  set inverted 0
  set edges {}
  set broken 0
  lassign [source_of "scan_out\[$number\]"] kind name flip
  while {$kind eq "flop"} {
    lassign [clock_of $name] root falling
    if {$root ne $clock} {
      fail "chain $number on $clock holds $name, clocked by $root"
    }
    if {[info exists chain_of($name)]} {
      fail "chain $number reaches $name a second time (chain $chain_of($name))"
      set broken 1
      break
    }
    set chain_of($name) $number
    set order [linsert $order 0 $name]
    set inverted [expr {$inverted ^ $flip}]
    if {$falling ni $edges} {
      lappend edges $falling
    }
    if {![info exists pins($name,SCD)]} {
      fail "chain $number: $name has no scan data input"
      set broken 1
      break
    }
    lassign [source_of $pins($name,SCD)] kind name flip
  }
  if {!$broken && ($kind ne "port" || $name ne "scan_in\[$number\]")} {
    set after [expr {[llength $order] ? "scan flop [lindex $order 0]" : "scan_out\[$number\]"}]
    fail "chain $number is broken before $after: it comes from $kind $name"
    set broken 1
  }
  if {!$broken && [llength $order] == 0} {
    fail "chain $number holds no flop"
    set broken 1
  }
  if {$broken} {
    continue
  }
  set inverted [expr {$inverted ^ $flip}]
  if {[llength $edges] > 1} {
    fail "chain $number mixes rising and falling edge flops"
  }
  if {[is_first_stage [lindex $order end]]} {
    fail "chain $number ends on the synchronizer first stage [lindex $order end]"
  }
  incr on_chain [llength $order]
  lappend chain_lines "$number $clock [llength $order] $inverted"
  puts [format "chain %d on %s: %d flops, %s, first %s, last %s" $number $clock [llength $order] \
    [expr {$inverted ? "inverting" : "not inverting"}] [lindex $order 0] [lindex $order end]]
}

# every scan flop on one chain, no plain flop left
# spare flops, their clock on a tie cell, are listed apart
set scan_flops 0
set plain_flops 0
set missing {}
set spares {}
foreach instance [array names master] {
  if {[is_scan_flop $master($instance)]} {
    if {[string match spare_* $instance] && [info exists pins($instance,CLK)]
        && [regexp {^conb$} [cell_type [lindex [source_of $pins($instance,CLK)] 0]]]} {
      lappend spares $instance
      continue
    }
    incr scan_flops
    if {![info exists chain_of($instance)]} {
      lappend missing $instance
    }
  } elseif {[is_plain_flop $master($instance)]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fail "flop $instance ($master($instance)) has no scan input"
    }
  }
}
if {$plain_flops} {
  fail "plain flops left: $plain_flops"
}
if {[llength $missing]} {
  fail "[llength $missing] of $scan_flops scan flops are on no chain, such as [lrange [lsort $missing] 0 4]"
}

if {[llength $spares]} {
  set spares [lsort -dictionary $spares]
  puts "scan_chains: [llength $spares] spare flops with their clock tied, on no chain ([lindex $spares 0] to [lindex $spares end])"
}

if {$failures} {
  puts "SCAN FAIL: $failures [expr {$failures == 1 ? "fault" : "faults"}] in the chains of $netlist"
  exit 1
}
set channel [open $chain_file w]
puts $channel [join $chain_lines "\n"]
close $channel
puts "scan_chains: [llength $chain_lines] chains, $on_chain flops, written to $chain_file"
