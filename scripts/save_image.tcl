foreach lef [split [string trim [exec cat build/kit/tech_lef.list build/kit/cells_lef.list build/kit/design_lef.list]] "\n"] {
  read_lef $lef
}
read_def $::env(DEF)

# placement density, macros and pins; the supply grid would cover them
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
