source [file dirname [info script]]/load.tcl
read_db $::env(LOHR_BUILD)/1_synth.odb
read_sdc $::env(LOHR_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * $::micron)}]
}

# round down (or up) to a multiple of grid
proc snap {value grid {direction down}} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-9)}]
  } else {
    set steps [expr {floor($steps + 1e-9)}]
  }
  return [expr {round($steps) * $grid}]
}

# synthesized standard-cell area, without the buffers that
# ABC inserts and that are removed below
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}

# ties and abc buffers
repair_tie_fanout -separation 5 [get_full_name [lindex [get_lib_cells */sg13g2_tielo] 0]]/L_LO
repair_tie_fanout -separation 5 [get_full_name [lindex [get_lib_cells */sg13g2_tiehi] 0]]/L_HI
remove_buffers

# The outline is frozen with the RTL: 46% of the frozen netlist's 1,000,438 um2
# plus the six SRAMs, at W = 1.3 H. Later netlists keep it, so the die that
# the chip has planned for does not move.
set site_width 0.48
set row_height 3.78
set core_height [expr {550 * $row_height}]
set core_width [expr {5631 * $site_width}]

# The margin is the platform's 17.5 um raised to a whole number of sites and
# rows, so that the cells lie on the routing tracks.
set margin_x 17.76
set margin_y 18.90
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# signal layers
$block setMinRoutingLayer [[$tech findLayer Metal2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer Metal5] getRoutingLevel]

# keep-out in the north-east corner of the core
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set keepout_left [expr {$margin_x + [snap [expr {0.8 * $core_width}] $site_width]}]
set keepout_bottom [expr {$margin_y + [snap [expr {0.75 * $core_height}] $row_height]}]
create_blockage -region [list $keepout_left $keepout_bottom $core_right $core_top]

# The obstructions reach the die edge, so the margin beside the monitor stays
# free of the block's wires as well. TopMetal2 is the chip's and gets none.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $keepout_left] [dbu $keepout_bottom] [dbu $die_width] [dbu $die_height]
}

# SRAMs in bank order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    regexp {^(.*)[./][^./]+$} [$inst getName] -> slice
    lappend banks [list $slice $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 6} {
  error "expected six $sram instances, found [llength $banks]"
}

set sram_width 784.48
set sram_height 336.46

# The south row needs the full core width for three banks and two 60 um
# channels. Below that width the row rises by a 40 um pin corridor and the
# channels narrow to the 40 um halo.
set halo 40.0
set pin_halo 3.78
set south_row_width [expr {3 * $sram_width + 2 * 60.0}]
if {$core_width >= $south_row_width} {
  set corridor 0.0
  set channel [expr {($core_width - 3 * $sram_width) / 2}]
  set south_left 0.0
} elseif {$core_width >= 3 * $sram_width + 2 * $halo} {
  set corridor [snap 40.0 $row_height up]
  set channel $halo
  set south_left [expr {($core_width - 3 * $sram_width - 2 * $channel) / 2}]
} else {
  error [format "core width %.2f um is below %.2f um for the south row with a pin corridor" \
    $core_width [expr {3 * $sram_width + 2 * $halo}]]
}

# origins in core coordinates
set places {}
for {set bank 0} {$bank < 3} {incr bank} {
  set x [expr {$south_left + $bank * ($sram_width + $channel)}]
  lappend places [list [snap $x $site_width] $corridor MX]
}
set north_y [snap [expr {$core_height - $sram_height}] $row_height]
set bank4_x [snap [expr {$keepout_left - $margin_x - $halo - $sram_width}] $site_width]
set bank3_x [snap [expr {$bank4_x - 60.0 - $sram_width}] $site_width]
lappend places [list $bank3_x $north_y R0] [list $bank4_x $north_y R0]
set bank5_y [snap [expr {$keepout_bottom - $margin_y - $halo - $sram_height}] $row_height]
lappend places [list [snap [expr {$core_width - $sram_width}] $site_width] $bank5_y R0]

# Each SRAM is kept clear by its halo, and by a narrower one on its pin edge
# where the slice registers sit.
foreach entry $banks place $places {
  lassign $place x y orient
  set inst [lindex $entry 1]
  set left [expr {$margin_x + $x}]
  set bottom [expr {$margin_y + $y}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set top [expr {$bottom + $sram_height}]
  set right [expr {$left + $sram_width}]
  if {$orient eq "MX"} {
    set region [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $pin_halo}]]
  } else {
    set region [list [expr {$left - $halo}] [expr {$bottom - $pin_halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
  }
  lassign $region x1 y1 x2 y2
  create_blockage -region [list [expr {max($x1, $margin_x)}] [expr {max($y1, $margin_y)}] \
    [expr {min($x2, $core_right)}] [expr {min($y2, $core_top)}]]
  lappend sram_boxes [list $left $bottom $right $top]
}

# The south channels carry the south pins' wires only.
set south_top [expr {$margin_y + $corridor + $sram_height + $pin_halo}]
for {set bank 0} {$bank < 2} {incr bank} {
  set left [lindex $sram_boxes $bank 2]
  set right [lindex $sram_boxes [expr {$bank + 1}] 0]
  create_blockage -region [list $left $margin_y $right $south_top]
  lappend channels [list $left $right]
}
if {$corridor > 0} {
  create_blockage -region [list $margin_x $margin_y $core_right [expr {$margin_y + $corridor}]]
}

# rows clear of the SRAMs and the keep-out
cut_rows -halo_width_x $halo -halo_width_y $pin_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [dbu $keepout_bottom] && [$box xMax] > [dbu $keepout_left]} {
    set sites [expr {([dbu $keepout_left] - [$box xMin]) / [dbu $site_width]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set site [$row getSite]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [dbu $site_width]
    }
  }
}

# pins, spread evenly over a span of an edge in bus order
suppress_message PPL 70
proc place_pin_row {names layer edge center pitch} {
  set along [snap [expr {$center - $pitch * ([llength $names] - 1) / 2.0}] $pitch]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set along [expr {$along + $pitch}]
  }
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique -dictionary $names]
}

set west [ports {s_axis_echo_*}]
set east [ports {m_axis_beam_*}]
set south_west [ports {s_axil_aw* s_axil_w* s_axil_b* scan_in* scan_out*}]
set south_east [ports {s_axil_ar* s_axil_r* core_clk cfg_clk core_rst_n cfg_rst_n test_mode scan_en}]
set placed [concat $west $east $south_west $south_east]
if {[llength $placed] != [llength [lsort -unique $placed]] || [llength $placed] != [llength [$block getBTerms]]} {
  error "ports and pin groups differ: [llength $placed] grouped, [llength [$block getBTerms]] ports"
}

# Echo pins face the demultiplexer in the middle of the band, beam pins sit
# between bank 2 and bank 5, and the south pins fill the two channels.
set band_bottom [lindex $sram_boxes 0 3]
set band_top [lindex $sram_boxes 3 1]
place_pin_row $west Metal3 west [expr {($band_bottom + $band_top) / 2}] 1.68
place_pin_row $east Metal3 east [expr {([lindex $sram_boxes 2 3] + [lindex $sram_boxes 5 1]) / 2}] 1.68
lassign $channels first second
place_pin_row $south_west Metal2 south [expr {([lindex $first 0] + [lindex $first 1]) / 2}] 0.96
place_pin_row $south_east Metal2 south [expr {([lindex $second 0] + [lindex $second 1]) / 2}] 0.96

# The router region is the middle of the band, around the router and the
# transform's delay lines. Routing reports judge track use inside it.
set router_region [list [expr {$margin_x + 0.25 * $core_width}] $band_bottom \
  [expr {$margin_x + 0.75 * $core_width}] $band_top]
odb::dbStringProperty_create $block router_region $router_region

# Flops become scan flops here, ahead of the power grid, because scan_replace
# crashes on this kit once the grid is built.
scan_replace

# outline report
set report [open $::env(LOHR_BUILD)/reports/floorplan.txt w]
puts $report [format "cell area         %12.0f um2" $cell_area]
puts $report [format "core area         %12.0f um2" [expr {$core_width * $core_height}]]
puts $report [format "core              %8.2f x %8.2f um" $core_width $core_height]
puts $report [format "die               %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "keep-out          %8.2f %8.2f %8.2f %8.2f" $keepout_left $keepout_bottom $core_right $core_top]
puts $report [format "south row         %s, channels %.2f um, corridor %.2f um" \
  [expr {$corridor > 0 ? "pin corridor" : "on the core edge"}] $channel $corridor]
puts $report [format "router region     %8.2f %8.2f %8.2f %8.2f" {*}$router_region]
foreach entry $banks box $sram_boxes place $places {
  puts $report [format "%-40s %-3s %8.2f %8.2f" [[lindex $entry 1] getName] [lindex $place 2] {*}[lrange $box 0 1]]
}
close $report

write_db $::env(LOHR_BUILD)/2_floorplan.odb
