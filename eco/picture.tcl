# Picture of the ECO layout with the cells that the ECO added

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

# Cells whose names the final layout of release 1.0 doesn't have, fillers aside
set file [open $::env(ECO_RELEASED)]
set released [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set released $name 1
}
close $file
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    select -type Inst -name $name -highlight 0
    incr added
  }
}
puts "picture: $added added cells highlighted"

save_image -resolution 3.9 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
