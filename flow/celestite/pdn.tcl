source [file join [file dirname [info script]] bump_array.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps every 6 um a net, at the kit's widest, so that several run under
# every bump pad of their net; 48 um of bump pitch is eight strap pitches
set vdd_column 1e9
foreach site [bump_sites] {
  if {[lindex $site 0] eq "VDD"} {
    set vdd_column [expr {min($vdd_column, [lindex $site 1])}]
  }
}
set m9_pitch 6.0
set m9_width 1.92
set m9_offset [expr {fmod($vdd_column - $m9_pitch / 2 - $m9_width / 2, $m9_pitch)}]

# rows and the top's own straps
# M8 carries no signals, so its straps are as wide and dense as the rules
# allow, for the SRAM row's current between the bump rows
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps land on their M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells channel -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 pins, up through the top's M6 straps to
# M7 straps of their own at 4.32 um, which meet every M8 strap over the row
# M5 and M7 are never joined directly, because the stacked vias along their
# whole length would wall off M6 across the macro
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch 0.078
