# release 1.5: accesses to 16'h2400-16'h2FFF and 16'h3010-16'h3FFF join the slave's malformed term, built from
# spare cells; the layout stage and the logical netlist both run eco::decode, so both get the same gates
source [file join [file dirname [info script]] spare_cells.tcl]

namespace eval eco {
  # role, group (0 the nearest), pins, output net; a pin names an address bit (a<k>), an eco net,
  # "well_formed" (the malformed decode's own output) or "tie", and an input left out stays on the group's
  # tie net. Long wires between the groups are driven by the two-fold gates, not by the NAND4.
  variable gates {
    mux   0 {S named A1 well_formed A0 tie}                 well_formed_named
    nand2 0 {A a13 B page_unnamed}                          named
    nor2  0 {A a11 B a10}                                   zero_11_10
    aoi   0 {A1 a7 A2 a7 B1 a6}                             zero_7_6
    inv   1 {A zero_11_10}                                  any_11_10
    nand4 1 {A zero_11_10 B zero_9_8 C zero_7_6 D zero_5_4} any_11_4
    mux   1 {S a12 A0 any_11_10 A1 any_11_4}                page_unnamed
    nor2  1 {A a9 B a8}                                     zero_9_8
    aoi   1 {A1 a5 A2 a5 B1 a4}                             zero_5_4
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }

  proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *__diode* [[[$iterm getInst] getMaster] getName]]} {
        lappend result $iterm
      }
    }
    return $result
  }

  # the net that carries a port's value into the logic, past the port's own buffer
  proc carrier {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 980 "eco: no port $port"
    }
    set net [$bterm getNet]
    while {[llength [loads $net]] == 1} {
      set inst [[lindex [loads $net] 0] getInst]
      if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm X] getNet]
    }
    return $net
  }

  # the four-input gate that checks ahb_size[0], ahb_size[2] and ahb_addr[1:0] for the malformed term
  proc malformed_gate {block} {
    set inputs [lsort [lmap port {ahb_size[0] ahb_size[2] ahb_addr[0] ahb_addr[1]} {[carrier $block $port] getName}]]
    set found {}
    foreach inst [$block getInsts] {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      if {[lsort $nets] eq $inputs} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 981 "eco: [llength $found] gates decode the malformed size and alignment, one expected"
    }
    return [lindex $found 0]
  }

  proc spare_master {role} {
    foreach {name master} $::spare_cells {
      if {$name eq $role} {
        return [[ord::get_db] findMaster $master]
      }
    }
    utl::error FLW 982 "eco: no spare role $role"
  }

  proc output_pin {master} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
        return [$mterm getName]
      }
    }
  }

  # whole, unused groups in order of distance from a point
  proc groups_by_distance {block x y} {
    set groups {}
    foreach inst [$block getInsts] {
      if {[regexp "^${::spare_prefix}(g\\d+)_tie\$" [$inst getName] -> group]} {
        lassign [centre $inst] gx gy
        lappend groups [list $group [expr {hypot($gx - $x, $gy - $y)}]]
      }
    }
    return [lmap item [lsort -real -index 1 $groups] {lindex $item 0}]
  }

  # the group's tie net, made with its tie cell where the block has none (the synthesized netlist)
  proc tie_net {block group} {
    set name ${::spare_prefix}${group}_low
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set tie [odb::dbInst_create $block [spare_master tie] ${::spare_prefix}${group}_tie]
      set net [odb::dbNet_create $block $name]
      [$tie findITerm LO] connect $net
    }
    $net setDoNotTouch 0
    return $net
  }

  # the edit; groups, if given, are the ones a layout run chose, nearest first; returns the used spares, the
  # nets whose pins changed, the new nets and the groups
  proc decode {block {groups {}}} {
    variable gates
    set malformed [malformed_gate $block]
    set well_formed [[$malformed findITerm Y] getNet]

    set signal(well_formed) $well_formed
    set anchors [list $malformed]
    for {set bit 4} {$bit <= 13} {incr bit} {
      set signal(a$bit) [carrier $block "ahb_addr\[$bit\]"]
      set driver [$signal(a$bit) getFirstOutput]
      if {$driver ne "NULL"} {
        lappend anchors [$driver getInst]
      }
    }
    foreach iterm [loads $well_formed] {
      lappend anchors [$iterm getInst]
    }

    # the groups nearest to the centre of the cells that the decode joins
    if {$groups eq ""} {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $anchors {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set ordered [groups_by_distance $block [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
      set count [expr {[tcl::mathfunc::max {*}[lmap {role rank pins output} $gates {set rank}]] + 1}]
      set groups [lrange $ordered 0 [expr {$count - 1}]]
    }
    set cells {}
    foreach {role rank pins output} $gates {
      set group [lindex $groups $rank]
      if {[info exists taken($group,$role)]} {
        utl::error FLW 983 "eco: spare $role of $group taken twice"
      }
      set taken($group,$role) 1
      lappend cells [list ${::spare_prefix}${group}_$role $group $role $pins $output]
    }

    set touched {}
    set created {}

    # the decode's outputs are new nets; the malformed gate's loads move to the last gate's output
    foreach cell $cells {
      set output [lindex $cell 4]
      set signal($output) [odb::dbNet_create $block eco_$output]
      lappend created [$signal($output) getName]
    }
    foreach iterm [loads $well_formed] {
      $iterm disconnect
      $iterm connect $signal(well_formed_named)
    }
    lappend touched [$well_formed getName]

    # spares off their tie and onto the logic; dont_touch would refuse the change
    foreach cell $cells {
      lassign $cell name group role pins output
      set tie [tie_net $block $group]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [spare_master $role] $name]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
      } elseif {[$tie getName] ni $touched} {
        lappend touched [$tie getName]
      }
      $inst setDoNotTouch 0
      foreach {pin source} $pins {
        if {$source eq "tie"} {
          continue
        }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $signal($source)
        if {[$signal($source) getName] ni $touched && [$signal($source) getName] ni $created} {
          lappend touched [$signal($source) getName]
        }
      }
      set iterm [$inst findITerm [output_pin [$inst getMaster]]]
      $iterm disconnect
      $iterm connect $signal($output)
    }

    set used [lmap cell $cells {list [lindex $cell 0] [[[$block findInst [lindex $cell 0]] getMaster] getName] [lindex $cell 4]}]
    return [list $used $touched $created $groups]
  }
}
