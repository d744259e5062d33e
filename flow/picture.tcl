# Pictures of a stage's layout

set stage_dir [file normalize $::env(PICTURE_DIR)]
set top $::env(TOP)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $stage_dir/$top.def

# microns per pixel; about 3.9 gives the 600 pixels of a run record
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.2}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Blockages/Placement true} \
  $stage_dir/$top.png

# The congestion map comes from a global route in this session, with the capacity settings of placement.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion
save_image -resolution 2.4 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} -display_option {{Heat Maps/Routing Congestion} true} \
  $stage_dir/${top}_congestion.png
