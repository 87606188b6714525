# Final views: fill, database, netlist, DEF and the GDS

set build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_db $build/5_eco4.odb
set_thread_count $::env(FLOW_THREADS)

# Fill
# Plain fill cells only: the decap cells break Metal1 spacing (M1.b) in the kit's deck
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Database, DEF and netlist
# The database and the DEF are written before any extraction, which drops the router's patches. The netlist
# keeps the antenna diodes. Without them the extraction's nets that carry a diode did not read, and the hold
# slack read back from the hand-off views of the closing run of 708752c was 0.077 ns under sign-off's.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# Layout picture, supply straps hidden
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_final.png

# GDS
# KLayout reads the LEFs named in the technology file relative to the DEF's folder, and drops the signal vias
# with only a warning when they are not found there
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [[$inst getMaster] getName] }
}
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach sram [lsort -unique $srams] {
  lappend lefs $sram_dir/lef/$sram.lef
  lappend gds_files $sram_dir/gds/$sram.gds
}
set stream_dir [file normalize $build]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/sg13g2.lyt \
  --output $stream_dir/6_final.lyt --lef-files {*}$lefs --reference-dir $stream_dir \
  --map-files $platform_dir/sg13g2.map
# The SRAM libraries' bit-cell helpers have no shapes of their own, which the merge would otherwise reject
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set stream_log [exec klayout -zz -rd design_name=tsu_tile -rd in_def=$stream_dir/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$stream_dir/6_final.gds \
  -rd tech_file=$stream_dir/6_final.lyt -rd layer_map=$platform_dir/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
puts $stream_log
# A LEF that KLayout cannot find costs the GDS its cells' pins and vias, with a warning only
if {[regexp -line {^Warning: Macro not found in LEF.*$} $stream_log missing]} {
  file delete $stream_dir/6_final.gds
  error "GDS: $missing"
}
puts "GDS: $build/6_final.gds, [file size $build/6_final.gds] bytes"
