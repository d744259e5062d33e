# OpenROAD database of a stage, from its DEF, for sign-off

set stage_dir $::env(STAGE_DIR)
set top $::env(TOP)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAD_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $stage_dir/$top.def
write_db $stage_dir/$top.openroad.odb
