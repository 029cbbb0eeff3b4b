set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# middle strip and column gaps, from the placed partitions
set strip_low 0
set strip_high 1e9
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "channel"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_high [expr {min($strip_high, [ord::dbu_to_microns [$box yMin]])}]
    lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  } else {
    set strip_low [expr {max($strip_low, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set columns [lsort -real -index 0 $columns]
set strip_middle [expr {($strip_low + $strip_high) / 2.0}]
set gap_east [expr {([lindex $columns 2 1] + [lindex $columns 3 0]) / 2.0}]
puts [format "middle strip from %.3f to %.3f um, gap of columns 2 and 3 at %.3f um" $strip_low $strip_high $gap_east]

# west edges of the macros
# a macro and its pin channel take 13.5 um; from the west, after the traffic
# manager ports, come the head/tail table, the link cache, reorder bank W
# across the gap of columns 0 and 1, and the pools, as in the specification's
# table; reorder bank E is centred on the gap of columns 2 and 3, which moves
# with the partition's width
set pitch 13.5
set channel_width 5.0
proc run_of {first count pitch} {
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$first + $index * $pitch}]
  }
  return $positions
}
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set bank_east_first [expr {$gap_east - (3 * $pitch + $sram_width - $channel_width) / 2.0}]

# each macro takes the first group whose master and name pattern it matches,
# and the members of a group take its positions in the order of their names
set groups [list \
  link_cache fakeregfile_128x64 {link} [run_of 70.0 2 $pitch] \
  reorder_west fakeregfile_128x64 {u_rob.*bank_w} [run_of 96.0 4 $pitch] \
  reorder_east fakeregfile_128x64 {u_rob.*bank_e} [run_of $bank_east_first 4 $pitch] \
  pools fakeregfile_64x64 {pool} [run_of 155.0 8 $pitch] \
  head_tail fakeregfile_128x64 {queue_engine|queue_table|head_tail} [run_of 16.0 4 $pitch] \
]
set members [dict create]
set srams 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeregfile_* $master]} {
    continue
  }
  incr srams
  set name [string map {\\ {}} [$inst getName]]
  set group ""
  foreach {candidate group_master pattern positions} $groups {
    if {$master eq $group_master && [regexp $pattern $name]} {
      set group $candidate
      break
    }
  }
  if {$group eq ""} {
    error "place_srams: $name ($master) is in no group"
  }
  dict lappend members $group [list $name $inst]
}

foreach {group master pattern positions} $groups {
  set found [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
  if {[llength $found] != [llength $positions]} {
    error "place_srams: group $group has [llength $found] macros, expected [llength $positions]"
  }
  foreach member [lsort -dictionary -index 0 $found] x $positions {
    set inst [lindex $member 1]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    # the pins are 24 nm wide on M4 at the west edge, so each macro stands
    # with an M5 track over the middle of its pins, where the router drops
    # its vias; off that grid it reaches some pins along M4 and breaks the
    # spacing to the macro's own supply pins
    set x [expr {(round(($x * 1000 - 12) / 48.0) * 48 + 12) / 1000.0}]
    set y [expr {$core_y + round(($strip_middle - $height / 2.0 - $core_y) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM

    # pin channel
    # the five microns west of the macro are kept from the placer by a soft
    # blockage, so that only the repair's hold buffers land beside the pins
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set low [ord::dbu_to_microns [$box yMin]]
    set high [ord::dbu_to_microns [$box yMax]]
    create_blockage -region [list [expr {$left - $channel_width}] $low $left $high] -soft
    puts [format "sram %-12s %-44s %s at %.3f %.3f to %.3f %.3f" $group [lindex $member 0] \
      [[$inst getMaster] getName] $left $low [ord::dbu_to_microns [$box xMax]] $high]
  }
}
