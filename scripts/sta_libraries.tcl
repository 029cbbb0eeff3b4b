# libraries of one corner (STA_CORNER): every threshold flavour that the
# layouts use, and the register files, whose typical view the constraints
# derate
set corner $::env(STA_CORNER)
if {$corner ni {slow fast}} {
  puts "corner '$corner' is neither slow nor fast"
  exit 1
}
set tag [dict get {slow SS fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    lappend libraries $library_dir/asap7sc7p5t_$name
  }
}
lappend libraries $library_dir/fakeregfile_128x64.lib $library_dir/fakeregfile_64x64.lib
foreach library $libraries {
  if {![file readable $library]} {
    puts "[expr {[info exists ::check_name] ? "$::check_name: FAIL, " : ""}]missing file '$library'"
    exit 1
  }
  read_liberty $library
}
