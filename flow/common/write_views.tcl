# one corner a session: with several corners loaded, every view takes the
# slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set typical $::env(TC_NLDM_LIB_FILES)
if {[info exists ::env(VIEW_TYP_MACRO_LIBS)]} {
  lappend typical {*}$::env(VIEW_TYP_MACRO_LIBS)
}
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) typ $typical fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_DB)

# behind a built tree the model carries the tree's insertion
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef [file join $::env(RESULTS_DIR) $::env(VIEW_SPEF)]
} else {
  estimate_parasitics -placement
}

set name $::env(DESIGN_NAME)
set folder $::env(RESULTS_DIR)
if {[info exists ::env(VIEW_OUT)] && $::env(VIEW_OUT) ne ""} {
  set folder $::env(VIEW_OUT)
}
write_timing_model -library_name ${name}_$corner -cell_name $name $folder/${name}_$corner.lib

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
}
