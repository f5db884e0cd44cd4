# Worst setup and hold slack through each port, for the comparison of the
# flat block with its Liberty model

# The worst slack, in ps, of the paths that start or end at the port, apart
# for clocked checks and for bounds (set_max_delay), and the register clock
# at the far end of the worst bounded path
proc port_slacks {port side} {
  set input [expr {[get_property $port direction] eq "input"}]
  set clocked none
  set bounded none
  set clock none
  foreach path_end [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [format %.2f [get_property $path_end slack]]
    if {![$path_end is_path_delay]} {
      if {$clocked eq "none" || $slack < $clocked} {
        set clocked $slack
      }
    } elseif {$bounded eq "none" || $slack < $bounded} {
      set bounded $slack
      set far [get_property $path_end [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
      set clock [expr {$far eq "" ? "none" : [get_name $far]}]
    }
  }
  return [list $clocked $bounded $clock]
}

# One line a port: its name without the prefix, then for setup and for hold
# the figures of port_slacks, none where no such path passes
proc write_port_slacks {prefix file} {
  set channel [open $file w]
  foreach port [get_ports $prefix*] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    puts $channel [list [string range $name [string length $prefix] end] \
      {*}[port_slacks $port max] {*}[port_slacks $port min]]
  }
  close $channel
}
