# Hand-off views of the final layout: a Liberty model of one corner, and the LEF abstract

set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# Only this corner's libraries are read. With several corners loaded, the model of the fast
# corner takes the clock-to-output delays of the slow one.
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set pads [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}
read_db $::env(VIEW_DB)

# Functional mode with the tree built, as sign-off times it. The SDC has no driving cell, whose
# delay would otherwise go into every arc of the model.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $view_dir/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib

if {$corner ne "typ"} {
  exit
}

# LEF abstract
# Each port is pinned on TopMetal2 over every bond pad that it has, where the bond wire lands.
# The layout gives the supply ports the core grid's straps as pins too, and the signal ports a
# Metal5 pin for the router's check, so this session's copy drops all of them first.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set bond_pads [dict create]
foreach inst [$block getInsts] {
  set pad [$inst findITerm pad]
  if {[[$inst getMaster] getType] eq "COVER" && $pad ne "NULL" && [$pad getNet] ne "NULL"} {
    dict lappend bond_pads [[$pad getNet] getName] $inst
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $bond_pads $name]} {
    error "views: port $name has no bond pad"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach bond_pad [dict get $bond_pads $name] {
    set box [$bond_pad getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
  }
}
write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
