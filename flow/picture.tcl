set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
  fakeram7_64x256.lef fakeregfile_64x64.lef
} {
  read_lef $lef_dir/$lef
}
read_def $::env(FLOW_DIR)/6_final.def

# view
# Supply wires and routing are left out, so that macros, cells, keep-outs and pins stay readable.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/Placement" visible true

# the area is given, since a window that was never shown has no size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 3200 $::env(FLOW_DIR)/layout.png
exit
