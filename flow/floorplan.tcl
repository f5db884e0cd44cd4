# Floorplan of fbc from the scanned netlist

set design_input $::env(NETLIST)
source flow/setup.tcl
source flow/scan.tcl

scan_swap

# Outline
# Standard cells and SRAMs fill 54% of the core at the start. The core is
# 2:1 with the long edges west and east. Its height is a multiple of 2.16 um,
# so that rows (0.27 um) and M4 tracks (0.048 um) meet at the north edge,
# where the SRAMs sit flush.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.54
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set core_width [expr {1.08 * round(sqrt($core_area / 2.0) / 1.08)}]
set core_height [expr {2.0 * $core_width}]
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $sram_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# SRAM columns
# Rows 0 and 1 of both sets stand in the west column and rows 2 and 3 in the
# east column, north to south A0 B0 A1 B1 and A2 B2 A3 B3. The west column is
# mirrored so that its pins, on the macro's left edge, face the channel.
# Instance names carry the set and then the row as their first two indices.
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set srams [lmap inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  $inst getName
}]
if {[llength $srams] != 8} {
  error "floorplan: expected eight fakeram7_64x256, found [llength $srams]"
}
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
# Each macro has read_data[0] on the M4 track at its bottom edge. Abutted, that
# pin sits on the obstruction of the macro below, a spacing fault the router
# cannot mend, so the macros of a column stand 20 M4 tracks apart.
set sram_gap 0.96
foreach name $srams {
  if {![regexp {(\d+)\D+(\d+)} $name -> set_index row]} {
    error "floorplan: no set and row in SRAM name $name"
  }
  set slot [expr {2 * ($row % 2) + $set_index}]
  set y [expr {$core_y1 - ($slot + 1) * $sram_height - $slot * $sram_gap}]
  if {$row < 2} {
    place_macro -macro_name $name -location [list $core_x0 $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$core_x1 - $sram_width}] $y] -orientation R0 -exact
  }
}
set column_y0 [expr {$core_y1 - 4 * $sram_height - 3 * $sram_gap}]

# Keep-outs: a channel-side halo leaves the router room at the pin edge, and a
# south halo separates the column from the rows below it.
set channel_halo 2.16
set south_halo 1.08
set west_keepout_x1 [expr {$core_x0 + $sram_width + $channel_halo}]
set east_keepout_x0 [expr {$core_x1 - $sram_width - $channel_halo}]
set keepout_y0 [expr {$column_y0 - $south_halo}]
foreach {x0 x1} [list $core_x0 $west_keepout_x1 $east_keepout_x0 $core_x1] {
  odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
}

# Taps
# Rows shorter than 14 um beside a macro would get no tap, so they go.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $channel_halo \
  -halo_width_y $south_halo \
  -row_min_width 14

source flow/power_grid.tcl

# Pins
# Each pin sits on a track of its layer that no supply shape crosses on its
# way into the core, spread evenly over its span of the edge.
proc free_tracks {layer_name direction low high corridor_low corridor_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$direction eq "horizontal" ? [$grid getGridY] : [$grid getGridX]}]
  set spacing [expr {[$layer getSpacing] + [$layer getWidth]}]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$direction eq "horizontal"} {
          set across [list [$box yMin] [$box yMax]]
          set along [list [$box xMin] [$box xMax]]
        } else {
          set across [list [$box xMin] [$box xMax]]
          set along [list [$box yMin] [$box yMax]]
        }
        if {[lindex $along 1] < $corridor_low * $dbu || [lindex $along 0] > $corridor_high * $dbu} {
          continue
        }
        lappend blocked [list [expr {[lindex $across 0] - $spacing}] [expr {[lindex $across 1] + $spacing}]]
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $low * $dbu || $track > $high * $dbu} {
      continue
    }
    set clear 1
    foreach band $blocked {
      if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

proc spread_pins {pins layer_name edge tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $pins]
  if {$count > [llength $tracks]} {
    error "spread_pins: $count pins on [llength $tracks] free $layer_name tracks"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {4 * double([$layer getPitch]) / $dbu}]
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    set position [expr {double($track) / $dbu}]
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $position]
        set size [list $length $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $position]
        set size [list $length $width]
      }
      south {
        set location [list $position [expr {[$die yMin] / double($dbu) + $length / 2}]]
        set size [list $width $length]
      }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer_name -location $location \
      -pin_size $size -placed_status
  }
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Pixels enter on M6 over the west column, where M1 to M4 are blocked and M5
# and M7 run north and south.
set pixel_pins [concat [port_names pix_valid] [port_names pix_ready] [port_names pix_data*]]
spread_pins $pixel_pins M6 west \
  [free_tracks M6 horizontal $column_y0 $core_y1 0 $west_keepout_x1]

# Code-word beats leave on the east edge below the east column, beside the
# output queue.
set output_pins [concat [port_names out_valid] [port_names out_ready] [port_names out_last] [port_names out_data*]]
spread_pins $output_pins M4 east \
  [free_tracks M4 horizontal $core_y0 $keepout_y0 $core_x1 $core_x1]

# The clock enters at the south-west corner, where the display clock spine
# ends. The resets, register port and scan ports share the south edge.
set clock_tracks [free_tracks M5 vertical $core_x0 [expr {$core_x0 + 5.0}] $core_y0 $core_y0]
spread_pins [port_names clk] M5 south [lrange $clock_tracks 0 0]
set south_pins [concat [port_names rst_n] [port_names cfg_clk] [port_names cfg_rst_n] \
  [port_names cfg_req] [port_names cfg_ack] [port_names cfg_we] [port_names cfg_addr*] \
  [port_names cfg_wdata*] [port_names cfg_rdata*] [port_names scan_en] \
  [port_names scan_in*] [port_names scan_out*]]
spread_pins $south_pins M5 south \
  [free_tracks M5 vertical [expr {$core_x0 + 5.0}] [expr {$core_x1 - 5.0}] $core_y0 $core_y0]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

write_db $::env(BUILD)/floorplan/fbc.odb
