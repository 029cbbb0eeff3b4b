# run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools.mk in the environment

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# libraries at SS, one set for each threshold flavour
# the cell libraries come first, because the first one sets the units
set platform $env(FLOW_HOME)/platforms/asap7
if {![llength $env(SYNTH_VT)]} {
  error "SYNTH_VT names no threshold flavour"
}
foreach vt $env(SYNTH_VT) {
  set tag [string map {VT {}} $vt]
  foreach kind {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $kind $vt]
  }
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef

# cells
# DFFHQx4 has no scan twin, and only ICGx1 is wanted for inferred gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use ICGx1_ASAP7_75t_R

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# gates only for groups of 8 to 32 bits, so that the clock tree has few gated
# branches to balance; SYNTH_UNGATED names instances that must have none
set ungated {}
if {$env(SYNTH_UNGATED) ne ""} {
  set ungated [list -except $env(SYNTH_UNGATED)]
}
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 32 {*}$ungated
set_thread_count $env(SYNTH_THREADS)

# hierarchy
# SYNTH_HIERARCHY=units keeps every module, with logic optimised across the
# borders and each cell grouped into its module, for a count of cells by
# unit; the layout always takes the flat netlist
set hierarchy [expr {[info exists env(SYNTH_HIERARCHY)] ? $env(SYNTH_HIERARCHY) : ""}]
switch -- $hierarchy {
  "" {}
  units {
    set_keep_hierarchy -all -across
  }
  default {
    error "SYNTH_HIERARCHY is $hierarchy, and only units or nothing is known"
  }
}

# design
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# a forwarded clock leaves through the leaf of its own data registers, so it
# is timed as propagated, or its outputs would lose the whole tree
if {$env(SYNTH_FORWARDED_CLOCKS) ne ""} {
  set_propagated_clock [get_clocks $env(SYNTH_FORWARDED_CLOCKS)]
}

synthesize -stages $out/stages
write_hints $out/hints

# results
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
