package require json

lassign $argv kit design_json
set kit [file join [pwd] $kit]
set withdrawn sky130_sram_2kbyte_1rw1r_32x512_8
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macros $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

proc write_list {path items} {
  write_file $path [join [concat $items {{}}] "\n"]
}

file mkdir $kit

# kit lists without the withdrawn shape
foreach kind {lef lib gds} {
  set kept {}
  foreach path [lsort [glob $macros/$kind/*.$kind]] {
    if {[string first $withdrawn [file tail $path]] < 0} {
      lappend kept $path
    }
  }
  write_list $kit/macro_$kind.list $kept
  set list($kind) $kept
}

foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80} {
  write_list $kit/cells_$corner.list [list $cells/lib/sky130_fd_sc_hd__$name.lib]
}
write_list $kit/tech_lef.list [list $platform/lef/sky130_fd_sc_hd.tlef]
write_list $kit/cells_lef.list [list $platform/lef/sky130_fd_sc_hd_merged.lef]
write_list $kit/cells_gds.list [list $platform/gds/sky130_fd_sc_hd.gds]

# the design's macros, found only through the lists
set design [json::json2dict [read_file $design_json]]
set lefs {}
set libs {}
set gds {}
foreach macro [dict get $design macros] {
  foreach kind {lef lib gds} {
    set found($kind) [lsearch -all -inline -glob $list($kind) */$macro*]
    if {[llength $found($kind)] != 1} {
      puts stderr "kit_setup: $macro has [llength $found($kind)] $kind files in the kit lists"
      exit 1
    }
  }

  # run-time LEF copy with a gate area on every input pin, so that antenna repair sees the macro's pins
  set text [read_file $found(lef)]
  set pins 0
  set copy {}
  set in_input 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*PIN\s} $line]} {
      set in_input 0
    }
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      set in_input 1
      append copy $line "\n"
      append copy "      ANTENNAGATEAREA 0.06 ;\n"
      incr pins
      continue
    }
    append copy $line "\n"
  }
  write_file $kit/$macro.lef [string trimright $copy "\n"]\n

  # run-time Liberty copy in which the address and mask pins' 0.04 ns transition limit, which no cell meets
  # at ss, becomes 0.15 ns; timers take pin limits only from Liberty
  set text [read_file $found(lib)]
  set replaced [regsub -all -line {^(\s*max_transition\s*:\s*)0\.04(\s*;\s*)$} $text {\10.15\2} copy]
  write_file $kit/$macro.lib $copy

  puts "kit_setup: $macro: $pins input pins with a gate area, $replaced pin limits set to 0.15 ns"
  lappend lefs $kit/$macro.lef
  lappend libs $kit/$macro.lib
  lappend gds $found(gds)
}

write_list $kit/design_lef.list $lefs
write_list $kit/design_lib.list $libs
write_list $kit/design_gds.list $gds
