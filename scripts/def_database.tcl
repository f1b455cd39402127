# a database from a DEF and the kit's LEFs (KIT, DEF, DATABASE)
foreach list {tech_lef cells_lef design_lef} {
  foreach lef [split [string trim [exec cat $::env(KIT)/$list.list]] "\n"] {
    read_lef $lef
  }
}
read_def $::env(DEF)
write_db $::env(DATABASE)
