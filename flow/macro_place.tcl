# Macro placement
#
# The data ways stand along the south edge in the eastern half as two mirrored
# pairs, the ROB pair beside them in the middle, the tag block north of the
# data ways and the WCB pair at the north edge. In every pair the west macro is
# MY and the east one R0, so that both macros' pins face one channel and their
# clock pins sit at its north end. Macros are found by master and instance
# name, and every origin is on the site and row grid.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Origins step by sites in x, and in y by eight rows (2.16 um), which is also
# a multiple of the M4 track pitch, so that the macros' M4 pins land on
# tracks. The core origin is on that grid too.
set site_width 0.054
set macro_row_step 2.160

# pin channel inside each pair
set channel 14.0
# AXI read front end between the data ways and the east edge
set axi_strip 16.0
# rows between the data ways' north ends and the tag block
set tag_gap 14.0

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Grid positions, counted from the core origin
proc on_grid {value pitch rounding} {
  if {$rounding eq "floor"} {
    set steps [expr {floor($value / $pitch + 1e-6)}]
  } else {
    set steps [expr {ceil($value / $pitch - 1e-6)}]
  }
  return [format %.3f [expr {$steps * $pitch}]]
}

# Offsets count from the core origin. FIRM keeps the macro placer, which
# runs after this script, and the cell placers off the macros.
proc place_at {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set location [list [expr {[$core xMin] / double($dbu) + $x}] [expr {[$core yMin] / double($dbu) + $y}]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Data ways and ROB, south edge, east to west

set data0 [find_macro fakeram_256x128 *u_data0?u_macro]
set data1 [find_macro fakeram_256x128 *u_data1?u_macro]
set data2 [find_macro fakeram_256x128 *u_data2?u_macro]
set data3 [find_macro fakeram_256x128 *u_data3?u_macro]
set rob_lo [find_macro fakeram_256x64 *u_rob_lo?u_macro]
set rob_hi [find_macro fakeram_256x64 *u_rob_hi?u_macro]

set data_width [macro_width $data0]
set data_height [macro_height $data0]
set rob_width [macro_width $rob_lo]

set data3_x [on_grid [expr {$core_width - $axi_strip - $data_width}] $site_width floor]
set data2_x [on_grid [expr {$data3_x - $channel - $data_width}] $site_width floor]
set data1_x [on_grid [expr {$data2_x - $data_width}] $site_width floor]
set data0_x [on_grid [expr {$data1_x - $channel - $data_width}] $site_width floor]
set rob_hi_x [on_grid [expr {$data0_x - $rob_width}] $site_width floor]
set rob_lo_x [on_grid [expr {$rob_hi_x - $channel - $rob_width}] $site_width floor]

place_at $data0 $data0_x 0 MY
place_at $data1 $data1_x 0 R0
place_at $data2 $data2_x 0 MY
place_at $data3 $data3_x 0 R0
place_at $rob_lo $rob_lo_x 0 MY
place_at $rob_hi $rob_hi_x 0 R0

# Tag block, centred over the data ways

set tags {}
foreach way {0 1 2 3} {
  lappend tags [find_macro fakeram7_64x28 *u_tag${way}?u_macro]
}
set tag_width [macro_width [lindex $tags 0]]
set tag_height [macro_height [lindex $tags 0]]

set data_centre [expr {($data0_x + $data3_x + $data_width) / 2}]
set tag_west_x [on_grid [expr {$data_centre - $channel / 2 - $tag_width}] $site_width floor]
set tag_east_x [on_grid [expr {$tag_west_x + $tag_width + $channel}] $site_width ceil]
set tag_low_y [on_grid [expr {$data_height + $tag_gap}] $macro_row_step ceil]
set tag_high_y [on_grid [expr {$tag_low_y + $tag_height}] $macro_row_step ceil]

place_at [lindex $tags 0] $tag_west_x $tag_low_y MY
place_at [lindex $tags 1] $tag_west_x $tag_high_y MY
place_at [lindex $tags 2] $tag_east_x $tag_low_y R0
place_at [lindex $tags 3] $tag_east_x $tag_high_y R0

# WCB pair, north edge, its channel under the clk_core pin

set wcb_lo [find_macro fakeregfile_128x64 *u_wcb_lo?u_macro]
set wcb_hi [find_macro fakeregfile_128x64 *u_wcb_hi?u_macro]
set wcb_width [macro_width $wcb_lo]
set wcb_height [macro_height $wcb_lo]

set wcb_y [on_grid [expr {$core_height - $wcb_height}] $macro_row_step floor]
set wcb_lo_x [on_grid [expr {$core_width / 2 - $channel / 2 - $wcb_width}] $site_width floor]
set wcb_hi_x [on_grid [expr {$wcb_lo_x + $wcb_width + $channel}] $site_width ceil]

place_at $wcb_lo $wcb_lo_x $wcb_y MY
place_at $wcb_hi $wcb_hi_x $wcb_y R0

# Soft blockages over the pin channels, so that global placement leaves them
# to the buffers that repair puts there
proc block_channel {west east} {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr {[$west_box xMax] / double($dbu)}]
  set x1 [expr {[$east_box xMin] / double($dbu)}]
  set y0 [expr {min([$west_box yMin], [$east_box yMin]) / double($dbu)}]
  set y1 [expr {max([$west_box yMax], [$east_box yMax]) / double($dbu)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

block_channel $data0 $data1
block_channel $data2 $data3
block_channel $rob_lo $rob_hi
block_channel [lindex $tags 0] [lindex $tags 3]
block_channel $wcb_lo $wcb_hi

foreach inst [list $data0 $data1 $data2 $data3 $rob_lo $rob_hi {*}$tags $wcb_lo $wcb_hi] {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-20s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
