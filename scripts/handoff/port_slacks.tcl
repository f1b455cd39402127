# input slew (ns) and output load (pF) of each comparison, the block's budget load first, then a heavy one
set port_conditions {0.0 0.010 0.5 0.050}

# worst setup and hold slack of the paths from each data input and to each output. A load set after read_spef is
# timed wrongly until the parasitics are read again, so the flat netlist reads them again here.
proc port_slacks {channel slew load {spef ""}} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core hclk}} {
      lappend inputs $port
    }
  }
  set_input_transition $slew $inputs
  set_load $load [all_outputs]
  if {$spef ne ""} {
    read_spef $spef
  }
  foreach port [concat $inputs [all_outputs]] {
    set side -from
    if {[get_property $port direction] eq "output"} {
      set side -to
    }
    set figures {}
    foreach delay {max min} {
      set worst none
      foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend figures [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
    }
    puts $channel "$slew $load [get_full_name $port] [get_property $port direction] [join $figures]"
  }
}
