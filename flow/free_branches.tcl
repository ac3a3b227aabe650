# Free branches of the gated clocks, before the clock tree
#
# The plan makes each clock gate one stage of the tree, at the level above the
# leaf buffers, with the free branches buffered at that level, so that gated
# and free branches have the same depth. The flops that no gate drives are cut
# into groups of about a gated bank's size by location, and each group gets a
# buffer at its centre that drives it. The root net then carries only gates
# and these buffers, which the tree builder balances as one kind of sink, and
# it builds the leaf level under each of them.

proc insert_free_branches {clock_port master_name group_size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "free branches: no master $master_name"
  }
  set root [[$block findBTerm $clock_port] getNet]

  # Register clock pins straight on the root net; gates and buffers stay
  set flops {}
  set gates 0
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      incr gates
      continue
    }
    if {![string match SDF* $name] && ![string match DFF* $name]} {
      error "free branches: [$inst getName] ($name) on $clock_port is neither a gate nor a flop"
    }
    set box [$inst getBBox]
    lappend flops [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flop_count [llength $flops]
  if {$flop_count == 0} {
    puts "Free branches of $clock_port: none"
    return
  }

  # Columns of equal count from west to east, then groups of equal count
  # from south to north inside each column, so groups are near square.
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set group_count [expr {int(ceil($flop_count / double($group_size)))}]
  set column_count [expr {max(1, int(round(sqrt($group_count * double($width) / $height))))}]
  set column_count [expr {min($column_count, $group_count)}]

  set by_x [lsort -integer -index 1 $flops]
  set groups {}
  for {set column 0} {$column < $column_count} {incr column} {
    set first [expr {$column * $flop_count / $column_count}]
    set last [expr {($column + 1) * $flop_count / $column_count - 1}]
    set members [lsort -integer -index 2 [lrange $by_x $first $last]]
    set member_count [llength $members]
    set cuts [expr {max(1, int(round($member_count / double($group_size))))}]
    for {set cut 0} {$cut < $cuts} {incr cut} {
      lappend groups [lrange $members [expr {$cut * $member_count / $cuts}] \
        [expr {($cut + 1) * $member_count / $cuts - 1}]]
    }
  }

  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set index 0
  set sizes {}
  foreach group $groups {
    set x 0
    set y 0
    foreach flop $group {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    set x [expr {$x / [llength $group] / $site_width * $site_width}]
    set y [expr {$y / [llength $group] / $row_height * $row_height}]

    set name "${clock_port}_free_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach flop $group {
      set iterm [lindex $flop 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sizes [llength $group]
    incr index
  }
  set sizes [lsort -integer $sizes]
  puts [format "Free branches of %s: %d flops in %d groups of %d to %d under %s, beside %d clock gates" \
    $clock_port $flop_count $index [lindex $sizes 0] [lindex $sizes end] $master_name $gates]
}

# Large or spread gated banks
#
# The tree builder gives a gate three levels below it where its bank has more
# than about 140 flops or spreads wide, against two for the others, which cost
# 40 ps of skew. Such a gate is cloned, with the same enable and test enable,
# and each copy drives the half of the bank on its side.
proc split_wide_gates {clock_port max_flops max_span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $clock_port] getNet]
  set split 0
  foreach iterm [$root getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        lappend loads [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] <= $max_flops && $dx + $dy <= $max_span_um * $dbu} {
      continue
    }

    # cut across the longer side
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set name "[$gate getName]_split"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    set clone_net [odb::dbNet_create $block $name]
    $clone_net setSigType CLOCK
    [$clone findITerm CLK] connect $root
    [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
    [$clone findITerm GCLK] connect $clone_net
    set x 0
    set y 0
    foreach load [lrange $loads $half end] {
      set load_iterm [lindex $load 0]
      $load_iterm disconnect
      $load_iterm connect $clone_net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set count [expr {[llength $loads] - $half}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    $clone setLocation [expr {$x / $count / $site_width * $site_width}] [expr {$y / $count / $row_height * $row_height}]
    $clone setPlacementStatus PLACED
    incr split
  }
  puts "Gates of $clock_port split in two: $split"
}
