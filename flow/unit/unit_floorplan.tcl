source [file dirname [info script]]/../openroad/load.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $::env(SYNTH_V)
link_design $::env(LEVEL)
read_sdc $::env(SDC)

remove_buffers

# square core at the given utilization
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set site_width 0.054
set row_height 0.270
set side [expr {sqrt($cell_area / $::env(UTILIZATION))}]
set core_width [expr {$site_width * ceil($side / $site_width)}]
set core_height [expr {$row_height * ceil($side / $row_height)}]
set margin 1.08
puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um" $cell_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
source $::env(GRADE_DIR)/layers_dfly_row.tcl
place_pins -hor_layers M4 -ver_layers M5

write_db $::env(OUT_ODB)
