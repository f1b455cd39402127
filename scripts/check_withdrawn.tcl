set withdrawn sky130_sram_2kbyte_1rw1r_32x512_8
set found 0
foreach path $argv {
  if {![file readable $path] || [file size $path] == 0} {
    puts "check_withdrawn: $path cannot be read"
    exit 1
  }
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp "\\m$withdrawn\\M" $line]} {
      puts "check_withdrawn: $path:$number names $withdrawn"
      incr found
    }
  }
  close $channel
}
if {$found} {
  exit 1
}
puts "check_withdrawn: no $withdrawn in [join $argv {, }]"
