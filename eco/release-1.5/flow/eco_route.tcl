# scratch session from the patched DEF: every net that the eco leaves alone becomes a special net whose
# shapes are special wires, so the router can neither move nor rip it; only the eco's nets are routed
foreach list {tech_lef cells_lef design_lef} {
  foreach lef [split [string trim [exec cat $::env(KIT)/$list.list]] "\n"] {
    read_lef $lef
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set routed {}
set channel [open $::env(ECO_NETS)]
foreach line [split [string trim [read $channel]] "\n"] {
  lappend routed [lindex $line 1]
}
close $channel

set held_nets {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
utl::info FLW 986 "eco: [llength $held_nets] nets held as special wires ($shapes shapes), [llength $routed] to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -critical_nets_percentage 0 -allow_congestion
detailed_route -no_timing -bridge_antennas -output_drc $::env(REPORTS)/eco15_route_drc.rpt -verbose 1
check_antennas

# markers on an eco net stop the stage; the held nets' own markers (the notch pins') are the base layout's
set channel [open $::env(REPORTS)/eco15_route_drc.rpt]
set markers 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {srcs:(.*)} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && $name in $routed} {
        incr markers
      }
    }
  }
}
close $channel
if {$markers > 0} {
  utl::error FLW 988 "eco: $markers router markers on the eco's nets"
}
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 987 "eco: routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# the held nets' special wires stay out of the scratch DEF, which gives only the routed nets
foreach net $held_nets {
  odb::dbNet_destroySWires $net
}
write_def $::env(ROUTED_DEF)
