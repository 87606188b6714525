# Floorplan: outline, macros, pins, scan flops and power grid

set build $::env(FLOW_BUILD)
source flow/settings.tcl
source flow/constraints.tcl

read_db $build/1_synth.odb
source flow/corners.tcl
read_constraints constraints/tsu_tile_flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# Synthesis buffers
# ABC leaves about one buffer per logic cell on this kit. Strip them now, before the area is counted, and let
# repair_design buffer what needs it after placement.
set synth_cells [llength [$block getInsts]]
remove_buffers

# Cell count and area before scan
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open $build/reports/2_floorplan_area.rpt w]
puts $report [format "synthesized_instances_with_buffers %d" $synth_cells]
puts $report [format "standard_cells %d" $cell_count]
puts $report [format "standard_cell_area_um2 %.1f" $cell_area]
puts $report [format "sram_area_um2 %.1f" $macro_area]

# Outline
# The core holds the cells and SRAMs at the target utilization, about 2.1 times as wide as it is tall.
set row_height 3.78
set site_width 0.48
set core_height $floorplan_core_height
set core_width $floorplan_core_width
set margin_x [expr {ceil($floorplan_core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($floorplan_core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks
# The platform's tracks run off the cells' grid. Vertical layers take the site width and horizontal layers
# the Metal1 pitch, nine tracks to a row, so that cell pins and the tracks line up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch_horizontal
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "die_um %.2f x %.2f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# SRAM instances by master and name
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set rx_buffer [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *u_rx_buffer*]
set tx_buffer [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *u_tx_buffer*]
set route_table [find_macro RM_IHPSG13_1P_256x16_c2_bm_bist *u_route_table*]
foreach index {0 1 2 3} {
  set lmem($index) [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_lmem_${index}*]
}
foreach index {0 1} {
  set regfile($index) [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *u_regfile_${index}*]
}

proc width_of {inst} { return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc height_of {inst} { return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Lower-left corner in um, on the manufacturing grid
proc place_sram {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [expr {round(0.005 * $dbu)}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu / $grid) * $grid}] [expr {round($y * $dbu / $grid) * $grid}]
  $inst setPlacementStatus FIRM
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

# North row: receive buffer in the corner, local memory 0 and 1 either side of the port-pin gap
set north_x0 [expr {$core_x0 + [width_of $rx_buffer] + $macro_channel}]
set north_x1 [expr {$core_x1 - [width_of $lmem(1)]}]
place_sram $rx_buffer $core_x0 [expr {$core_y1 - [height_of $rx_buffer]}] R0
place_sram $lmem(0) $north_x0 [expr {$core_y1 - [height_of $lmem(0)]}] R0
place_sram $lmem(1) $north_x1 [expr {$core_y1 - [height_of $lmem(1)]}] R0

# South row, mirrored so that the pins face north: route table in the corner, local memory 2 and 3 under 0 and 1
place_sram $route_table $core_x0 $core_y0 MX
place_sram $lmem(2) $north_x0 $core_y0 MX
place_sram $lmem(3) $north_x1 $core_y0 MX

# Core band: register files back to back at the west end, transmit buffer on the east edge
# In the middle of the band the pair was a 314 um wall that no vertical layer crosses, and the
# pipeline's nets between the north and south halves of the band took detours of up to 2 mm at global
# route. Against the west edge it cut link_rx off from its route table instead. So the pair stands
# east of the route table, and link_rx keeps a corridor along the west edge.
set band_y0 [expr {$core_y0 + max([height_of $lmem(2)], [height_of $route_table])}]
set band_y1 [expr {$core_y1 - max([height_of $rx_buffer], [height_of $lmem(0)])}]
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set regfile_x [expr {$core_x0 + [width_of $route_table] + $macro_channel}]
place_sram $regfile(0) $regfile_x [expr {$band_middle + $macro_channel / 2.0}] MX
place_sram $regfile(1) $regfile_x [expr {$band_middle - $macro_channel / 2.0 - [height_of $regfile(1)]}] R0
place_sram $tx_buffer [expr {$core_x1 - [width_of $tx_buffer]}] [expr {$band_middle - [height_of $tx_buffer] / 2.0}] R0

# Channels
# Every pair of SRAMs must keep a routing channel, or the arrangement does not fit this outline.
set srams [list $rx_buffer $tx_buffer $route_table $lmem(0) $lmem(1) $lmem(2) $lmem(3) $regfile(0) $regfile(1)]
foreach first $srams {
  foreach second $srams {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) / double($dbu)}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / double($dbu)}]
    if {max($gap_x, $gap_y) < $macro_channel - 0.5} {
      error "[$first getName] and [$second getName] are [format %.1f [expr {max($gap_x, $gap_y)}]] um apart"
    }
  }
}

# Keep-outs
# A halo on every SRAM, rows cut under it, and a placement blockage over the same ring, so that neither
# the global nor the detailed placer puts a cell against the macro pins.
set halo [expr {round($macro_halo * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  odb::dbBox_create $sram $halo $halo $halo $halo
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, round($core_x0 * $dbu))}] \
    [expr {max([$box yMin] - $halo, round($core_y0 * $dbu))}] \
    [expr {min([$box xMax] + $halo, round($core_x1 * $dbu))}] \
    [expr {min([$box yMax] + $halo, round($core_y1 * $dbu))}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Link receive pins on the west edge below the receive buffer, link transmit pins on the east edge below the
# transmit buffer, port pins in the north gap, and the register port, scan, clocks and resets in the south gap.
set rx_bottom [expr {[[$rx_buffer getBBox] yMin] / double($dbu)}]
set tx_bottom [expr {[[$tx_buffer getBBox] yMin] / double($dbu)}]
set north_gap_x0 [expr {[[$lmem(0) getBBox] xMax] / double($dbu) + $macro_halo}]
set north_gap_x1 [expr {[[$lmem(1) getBBox] xMin] / double($dbu) - $macro_halo}]
set south_gap_x0 [expr {[[$lmem(2) getBBox] xMax] / double($dbu) + $macro_halo}]
set south_gap_x1 [expr {[[$lmem(3) getBBox] xMin] / double($dbu) - $macro_halo}]

set_io_pin_constraint -region left:[expr {$rx_bottom - $macro_halo - 60}]-[expr {$rx_bottom - $macro_halo}] \
  -pin_names [get_ports {lrx_*}]
set_io_pin_constraint -region right:[expr {$tx_bottom - $macro_halo - 60}]-[expr {$tx_bottom - $macro_halo}] \
  -pin_names [get_ports {ltx_*}]
set_io_pin_constraint -region top:$north_gap_x0-$north_gap_x1 -pin_names [get_ports {pio_*}]
set_io_pin_constraint -region bottom:$south_gap_x0-$south_gap_x1 \
  -pin_names [get_ports {cfg_* scan_* *_clk *_rst_n test_mode}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Scan flops
# Every flop becomes its scan equivalent now, since scan_replace fails once the power grid exists. Chains are
# stitched after global placement. The scan enable goes straight to every flop and repair_design buffers it.
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $enable connect $scan_enable
    incr scan_flops
  }
}
puts "scan flops: $scan_flops"

# Scan outputs
# Synthesis ties scan_out low, and buffer removal merges those ports with every other constant-low net.
# Give each scan output its own undriven net for the stitching after placement.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    regexp {\[(\d+)\]} [$bterm getName] -> index
    set net [odb::dbNet_create $block scan_chain_out_$index]
    $bterm connect $net
  }
}

# Tie cells
set tie_library [get_name [get_property [lindex [get_lib_cell sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $tie_library/sg13g2_tiehi/L_HI

# Power grid
source flow/pdn.tcl

write_db $build/2_floorplan.odb
