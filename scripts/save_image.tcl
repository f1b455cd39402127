foreach lef [split [string trim [exec cat build/kit/tech_lef.list build/kit/cells_lef.list build/kit/design_lef.list]] "\n"] {
  read_lef $lef
}
read_def $::env(DEF)

# cells and pins; the supply grid would cover them
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
