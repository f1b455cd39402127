foreach lef [split [string trim [exec cat build/kit/tech_lef.list build/kit/cells_lef.list build/kit/design_lef.list]] "\n"] {
  read_lef $lef
}
read_def $::env(DEF)

# cell density, macros and pins; cells are too small to draw at this scale, and wires and the supply grid would cover them
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {{Heat Maps/Placement Density} true}}
set resolution 4
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  lappend options -display_option {Nets/Signal false}
  set resolution 5
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
