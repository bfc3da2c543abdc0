# Each line gives a port, its direction, max or min, and a time in ns from the
# clock's edge at its source: for an input the latest (max) or earliest (min)
# arrival that the port accepts, for an output the arrival at the port. Neither
# depends on the reference pin of the port budgets, which a model's context
# cannot have. The kind is bound where a set_max_delay ends the worst path,
# clock otherwise. Inputs also give their load in pF, the capacitance of the
# net on the port.
proc write_port_timing {file_name} {
  set out [open $file_name w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set input [expr {$direction eq "input"}]
    if {$input} {
      set load [[get_nets $name] capacitance [sta::cmd_scene] max]
      puts $out [format "%s %s load %.5f load %s" $name $direction [sta::capacitance_sta_ui $load] $name]
    }
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    foreach side {max min} {
      if {$input} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      }
      if {![llength $ends]} {
        puts $out "$name $direction $side none"
        continue
      }
      set end [lindex $ends 0]
      set start [[[$end path] start_path] arrival]
      if {!$input} {
        set time [$end data_arrival_time]
      } elseif {$side eq "max"} {
        set time [expr {$start + [$end slack]}]
      } else {
        set time [expr {$start - [$end slack]}]
      }
      set kind [expr {[$end is_path_delay] ? "bound" : "clock"}]
      puts $out [format "%s %s %s %.4f %s %s" $name $direction $side [sta::time_sta_ui $time] $kind [get_full_name [$end pin]]]
    }
  }
  close $out
}
