# partition against the frozen outline
set db [ord::get_db]
set channel [$db findMaster channel]
if {$channel eq "NULL"} {
  error "floorplan: no LEF for the channel partition"
}
lassign $::env(CHANNEL_SIZE) frozen_width frozen_height
set width [ord::dbu_to_microns [$channel getWidth]]
set height [ord::dbu_to_microns [$channel getHeight]]
if {[$channel getWidth] != [ord::microns_to_dbu $frozen_width] || [$channel getHeight] != [ord::microns_to_dbu $frozen_height]} {
  error [format "floorplan: the partition's LEF is %.3f x %.3f um, and the frozen outline takes %.3f x %.3f um" \
    $width $height $frozen_width $frozen_height]
}

# middle strip
# the partition hook puts each row of partitions eight rows inside the core,
# so the strip that it leaves must be the one that the settings give
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row [ord::dbu_to_microns [$site getHeight]]
lassign $::env(MIDDLE_STRIP) strip_low strip_high
set south_edge [expr {[lindex $::env(CORE_AREA) 1] + 8 * $row + $height}]
set north_edge [expr {[lindex $::env(CORE_AREA) 3] - 8 * $row - $height}]
if {abs($south_edge - $strip_low) > 0.0005 || abs($north_edge - $strip_high) > 0.0005} {
  error [format "floorplan: the partitions leave a strip from %.3f to %.3f um, and the settings give %.3f to %.3f um" \
    $south_edge $north_edge $strip_low $strip_high]
}

puts [format "floorplan: partition %.3f x %.3f um, middle strip %.3f to %.3f um (%d rows), die %s" \
  $width $height $strip_low $strip_high [expr {round(($strip_high - $strip_low) / $row)}] $::env(DIE_AREA)]
