# clk_core skew trim on the routed database, for flow/eco.tcl. One round reads the sinks' late arrivals at ss on
# the extracted layout; speeds the sinks past the ceiling by another size of a cell on their path, or by taking
# out a delay cell of an earlier round; and delays each subtree that arrives before the window at the highest
# tree cell whose whole subtree can take it, by a smaller size of that cell or a delay cell in front of it.
# Registers whose clock moved keep a hold floor at ff by hold cells. The caller legalizes and routes the round
# and extracts it again before the next.
#
# Settings (environment): TRIM_CLOCK, TRIM_WINDOW and TRIM_CEILING (ns at ss without derates),
# TRIM_CELLS (delay cells), TRIM_GUARD (room a delayed subtree leaves below the ceiling for the wires still to
# be routed), CLOCK_SLEW (the clock slew limit at typical), TRIM_DERATE (the late clock derate of the
# constraints), TRIM_HOLD (hold floor at ff for the registers whose clock moves), HOLD_SETUP (setup slack a
# data input needs to take a hold cell), HOLD_CELLS; TRIM_DUMP, where set, names a file stem for each sink's
# arrival before and after each round.

set trim_sizes {
  sky130_fd_sc_hd__clkinv_ {1 2 4 8 16}
  sky130_fd_sc_hd__clkbuf_ {1 2 4 8 16}
  sky130_fd_sc_hd__sdlclkp_ {1 2 4}
}

# the worst slew of a pin at typical, where the clock slew limit holds
proc typical_slew {pin} {
  with_output_to_variable text [list report_slews -corner typical -digits 4 $pin]
  return [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]]
}

# the clock input of a tree cell, and its output
proc trim_input {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
  if {$pin eq ""} {
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  if {[llength $pin] != 1} {
    error "clock_trim: [get_full_name $cell] has no single clock input"
  }
  return $pin
}

proc trim_output {cell} {
  set pin [get_pins -of_objects $cell -filter "direction==output"]
  if {[llength $pin] != 1} {
    error "clock_trim: [get_full_name $cell] has no single output"
  }
  return $pin
}

# the tree below the clock port: for each tree cell (by name) its parent and children, and the sinks (clock
# pins of registers and SRAMs) below it; ::trim_order lists the tree cells from the port down
proc trim_tree {clock} {
  set ::trim_sink [dict create]
  # clock pins without an arrival (the SRAMs' unused second port) are no sinks
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set ::trim_sink [get_full_name $pin] 1
    }
  }
  set ::trim_parent [dict create]
  set ::trim_cells [dict create]
  set ::trim_children [dict create]
  set ::trim_leaves [dict create]
  set ::trim_order {}
  set ::trim_root_sinks {}
  set queue [list [list "" [get_nets -of_objects [get_ports $clock]]]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item parent net
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set name [get_full_name $load]
      if {[dict exists $::trim_sink $name]} {
        if {$parent eq ""} {
          lappend ::trim_root_sinks $name
        } else {
          dict lappend ::trim_leaves $parent $name
        }
        continue
      }
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
      if {[llength $output] != 1 || [dict exists $::trim_parent $cell_name]} {
        continue
      }
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net eq ""} {
        continue
      }
      if {[string match trim* [lindex [split $cell_name /] end]]} {
        dict set ::trim_cells $cell_name 1
      }
      dict set ::trim_parent $cell_name $parent
      dict lappend ::trim_children $parent $cell_name
      lappend ::trim_order $cell_name
      lappend queue [list $cell_name $output_net]
    }
  }
  # sinks below each tree cell, from the leaves up
  set ::trim_below [dict create]
  foreach cell [lreverse $::trim_order] {
    set pins {}
    if {[dict exists $::trim_leaves $cell]} {
      set pins [dict get $::trim_leaves $cell]
    }
    if {[dict exists $::trim_children $cell]} {
      foreach child [dict get $::trim_children $cell] {
        lappend pins {*}[dict get $::trim_below $child]
      }
    }
    dict set ::trim_below $cell $pins
  }
}

# late arrival at ss without the derate
proc trim_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_trim: no arrival at $pin"
  }
  return [expr {$value / $::env(TRIM_DERATE)}]
}

proc trim_range {pins} {
  set early 1e30
  set late -1e30
  foreach pin $pins {
    set arrival [trim_arrival $pin]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

proc trim_all_sinks {} {
  return [dict keys $::trim_sink]
}

# the sizes of a tree cell's family, or the delay cells for a trim cell
proc trim_options {cell_name} {
  set reference [get_property [get_cells $cell_name] ref_name]
  if {[string match trim* [lindex [split $cell_name /] end]]} {
    return $::env(TRIM_CELLS)
  }
  foreach {family sizes} $::trim_sizes {
    if {[string match ${family}* $reference]} {
      return [lmap size $sizes {string cat $family $size}]
    }
  }
  return {}
}

# sinks over the ceiling: each option of the cells on the path from its leaf driver up (sizes, or another
# delay cell for a trim cell) is tried, and the one that brings the latest sink of the parent's subtree
# furthest down is kept, so long as the subtree's earliest sink stays above the floor (or falls by 5 ps at
# most where it was below); a delay cell of an earlier round may be taken out on the same terms
proc trim_late {ceiling floor} {
  set changed {}
  set ::trim_stuck {}
  set stuck [dict create]
  for {set step 0} {$step < 200} {incr step} {
    set worst ""
    set worst_arrival $ceiling
    foreach pin [trim_all_sinks] {
      set arrival [trim_arrival $pin]
      if {$arrival > $worst_arrival && ![dict exists $stuck $pin]} {
        set worst $pin
        set worst_arrival $arrival
      }
    }
    if {$worst eq ""} {
      break
    }
    # the path from the leaf driver up, five cells at most
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $worst]] -filter "direction==output"]]]
    set path {}
    set cell $driver
    while {$cell ne "" && [llength $path] < 5} {
      lappend path $cell
      set cell [dict get $::trim_parent $cell]
    }
    set done 0
    foreach cell $path {
      set parent [dict get $::trim_parent $cell]
      set scope [expr {$parent eq "" ? [trim_all_sinks] : [dict get $::trim_below $parent]}]
      lassign [trim_range $scope] before_early before_late
      set reference [get_property [get_cells $cell] ref_name]
      set best ""
      set best_late $before_late
      foreach option [trim_options $cell] {
        if {$option eq $reference} {
          continue
        }
        replace_cell $cell $option
        lassign [trim_range $scope] early late
        if {$late < $best_late - 0.002 && $early >= min($before_early - 0.005, $floor)} {
          set best $option
          set best_late $late
        }
      }
      replace_cell $cell $reference
      if {$best ne ""} {
        replace_cell $cell $best
        [[ord::get_db_block] findInst $cell] setPlacementStatus PLACED
        lappend changed [format "late %s %s %s %.4f %.4f" $cell $reference $best $before_late $best_late]
        set done 1
        break
      }
      # a delay cell of an earlier round is taken out, alone or with a smaller size of the cell it feeds
      if {[dict exists $::trim_cells $cell]} {
        set child [lindex [dict get $::trim_children $cell] 0]
        set block [ord::get_db_block]
        set inst [$block findInst $cell]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set child_reference [get_property [get_cells $child] ref_name]
        remove_buffers [get_cells $cell]
        set best ""
        set best_late [expr {$before_late - 0.002}]
        foreach option [concat [list $child_reference] [trim_options $child]] {
          if {$option ne $child_reference && [lsearch [trim_options $child] $option] >= [lsearch [trim_options $child] $child_reference]} {
            break
          }
          replace_cell $child $option
          lassign [trim_range $scope] early late
          if {$option ne $child_reference && [typical_slew [trim_output [get_cells $child]]] > $::env(CLOCK_SLEW)} {
            continue
          }
          if {$late < $best_late && $early >= min($before_early - 0.005, $floor)} {
            set best $option
            set best_late $late
          }
        }
        if {$best ne ""} {
          replace_cell $child $best
          if {$best ne $child_reference} {
            [$block findInst $child] setPlacementStatus PLACED
          }
          lappend changed [format "late %s %s removed %s %s %.4f %.4f" $cell $reference $child $best $before_late $best_late]
          trim_tree $::env(TRIM_CLOCK)
          set done 1
          break
        }
        # put back as it was
        replace_cell $child $child_reference
        set dbu [$block getDefUnits]
        set buffer [get_full_name [insert_buffer -buffer_cell $reference -load_pins [trim_input [get_cells $child]] \
          -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
          -buffer_name trim -net_name trim]]
        set inst [$block findInst $buffer]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        # its nets are routed again with the round; the sinks below are not tried again in this round
        lappend changed [format "restored %s %s %s" $buffer $reference $child]
        foreach pin [dict get $::trim_below $child] {
          dict set stuck $pin 1
        }
        trim_tree $::env(TRIM_CLOCK)
        break
      }
    }
    if {!$done} {
      dict set stuck $worst 1
      lappend ::trim_stuck [format "stuck %s %.4f %s" $worst $worst_arrival $path]
    }
  }
  return $changed
}

# subtrees before the window, from the port down: a delay cell in front of the highest tree cell whose
# subtree takes it without passing the ceiling; the least delay cell that reaches the floor, else the most
# that keeps the ceiling
proc trim_early {floor ceiling} {
  set changed {}
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set skip [dict create]
  foreach cell $::trim_order {
    set parent [dict get $::trim_parent $cell]
    if {[dict exists $skip $parent]} {
      dict set skip $cell 1
      continue
    }
    set pins [dict get $::trim_below $cell]
    if {![llength $pins]} {
      continue
    }
    lassign [trim_range $pins] early late
    if {$early >= $floor} {
      # nothing below is early
      dict set skip $cell 1
      continue
    }
    if {$ceiling - $::env(TRIM_GUARD) - $late < 0.02} {
      continue
    }
    # smaller sizes of the cell itself, within the clock slew at typical, then delay cells in front of it
    set options {}
    set reference [get_property [get_cells $cell] ref_name]
    set output [trim_output [get_cells $cell]]
    # for a delay cell of an earlier round, the delay cells after its own
    set sizes [trim_options $cell]
    if {[dict exists $::trim_cells $cell]} {
      set sizes [lreverse [lrange $sizes [lsearch $sizes $reference] end]]
    }
    foreach option $sizes {
      if {$option eq $reference} {
        break
      }
      replace_cell $cell $option
      lassign [trim_range $pins] option_early option_late
      if {[typical_slew $output] <= $::env(CLOCK_SLEW)} {
        lappend options [list size $option $option_early $option_late]
      }
    }
    replace_cell $cell $reference
    set input [trim_input [get_cells $cell]]
    lassign [[$block findInst $cell] getLocation] x y
    set buffer [get_full_name [insert_buffer -buffer_cell [lindex $::env(TRIM_CELLS) 0] -load_pins $input \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name trim -net_name trim]]
    foreach option $::env(TRIM_CELLS) {
      replace_cell $buffer $option
      lassign [trim_range $pins] option_early option_late
      lappend options [list trim $option $option_early $option_late]
    }
    # the least delay that reaches the floor within the ceiling, else the most that keeps the ceiling
    set choice ""
    foreach option [lsort -real -index 2 $options] {
      lassign $option kind option_cell option_early option_late
      if {$option_late > $ceiling - $::env(TRIM_GUARD) || $option_early < $early + 0.01} {
        continue
      }
      set choice $option
      if {$option_early >= $floor} {
        break
      }
    }
    if {$choice eq "" || [lindex $choice 0] ne "trim"} {
      remove_buffers [get_cells $buffer]
    }
    if {$choice eq ""} {
      continue
    }
    lassign $choice kind option option_early option_late
    if {$kind eq "trim"} {
      replace_cell $buffer $option
      [$block findInst $buffer] setPlacementStatus PLACED
    } else {
      set buffer $cell
      replace_cell $cell $option
      [$block findInst $cell] setPlacementStatus PLACED
    }
    lassign [trim_range $pins] option_early option_late
    lappend changed [format "early %s %s %s %s %.4f %.4f %.4f %.4f" $cell $kind $buffer $option $early $late $option_early $option_late]
  }
  return $changed
}

# hold at ff of the registers whose clock moved: the least hold cell before each data input under the floor
# that has the setup slack for it
proc trim_hold {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set repaired {}
  set registers [dict create]
  foreach cell $cells {
    if {[dict exists $::trim_below $cell]} {
      foreach pin [dict get $::trim_below $cell] {
        dict set registers [get_full_name [get_cells -of_objects [get_pins $pin]]] 1
      }
    }
  }
  foreach register [dict keys $registers] {
    lassign [[$block findInst $register] getLocation] x y
    foreach input [get_pins -of_objects [get_cells $register] -filter "direction==input"] {
      if {[dict exists $::trim_sink [get_full_name $input]]} {
        continue
      }
      set slack [get_property $input slack_min]
      if {![string is double -strict $slack] || $slack >= $::env(TRIM_HOLD) || [get_property $input slack_max] < $::env(HOLD_SETUP)} {
        continue
      }
      set buffer ""
      foreach option $::env(HOLD_CELLS) {
        if {$buffer eq ""} {
          set buffer [get_full_name [insert_buffer -buffer_cell $option -load_pins $input \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold -net_name hold]]
          [$block findInst $buffer] setPlacementStatus PLACED
        } else {
          replace_cell $buffer $option
        }
        if {[get_property $input slack_min] >= $::env(TRIM_HOLD)} {
          break
        }
      }
      lappend repaired [format "hold %s %s %.4f %.4f" [get_full_name $input] $option $slack [get_property $input slack_min]]
    }
  }
  return $repaired
}

# one round: returns the changes made, none once the sinks lie within the window
# each sink's arrival and leaf driver, where TRIM_DUMP names a file stem
proc trim_dump {suffix} {
  if {![info exists ::env(TRIM_DUMP)]} {
    return
  }
  set channel [open $::env(TRIM_DUMP).$suffix w]
  foreach pin [trim_all_sinks] {
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]]]
    puts $channel [format "%s %.4f %s" $pin [trim_arrival $pin] $driver]
  }
  close $channel
}

proc trim_round {round} {
  trim_tree $::env(TRIM_CLOCK)
  trim_dump $round.start
  lassign [trim_range [trim_all_sinks]] early late
  utl::info FLW 980 [format "round %d: %s sinks %d at ss from %.4f to %.4f, skew %.4f" $round $::env(TRIM_CLOCK) \
    [dict size $::trim_sink] $early $late [expr {$late - $early}]]
  if {$late <= $::env(TRIM_CEILING) && $late - $early <= $::env(TRIM_WINDOW)} {
    return {}
  }
  set changes [trim_late $::env(TRIM_CEILING) [expr {$::env(TRIM_CEILING) - $::env(TRIM_WINDOW)}]]
  lassign [trim_range [trim_all_sinks]] early late
  set ceiling [expr {min($late, $::env(TRIM_CEILING))}]
  set floor [expr {$ceiling - $::env(TRIM_WINDOW)}]
  utl::info FLW 981 [format "round %d: window %.4f to %.4f after %d late changes" $round $floor $ceiling [llength $changes]]
  set early_changes [trim_early $floor $ceiling]
  lappend changes {*}$early_changes
  set moved [lmap change $early_changes {lindex $change 1}]
  foreach change $changes {
    if {[lindex $change 0] eq "late"} {
      lappend moved [lindex $change 1]
    }
  }
  set hold [trim_hold $moved]
  trim_dump $round.end
  lassign [trim_range [trim_all_sinks]] early late
  utl::info FLW 982 [format "round %d: %d late changes, %d early changes, %d hold cells; estimate %.4f to %.4f, skew %.4f" \
    $round [expr {[llength $changes] - [llength $early_changes]}] [llength $early_changes] [llength $hold] \
    $early $late [expr {$late - $early}]]
  puts [join [concat $changes $hold $::trim_stuck] "\n"]
  return [concat $changes $hold]
}
