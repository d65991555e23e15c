# ============================================================================
# scan_enable_tree.tcl : scan enable buffer tree built by location
# ============================================================================

# Left to the placer's repair, scan_en became a chain of buffers up to 15
# deep with about ten scan pins on each, 73 um2 of cells in run H4's merge. The
# net is held untouched through global placement, and the tree is built
# here from the placed scan pins: leaves of at most SCAN_ENABLE_LEAF pins in
# vertical strips, and one trunk buffer for each group of strips.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set leaf_master  [[ord::get_db] findMaster [lindex $::env(SCAN_ENABLE_CELLS) 0]]
set trunk_master [[ord::get_db] findMaster [lindex $::env(SCAN_ENABLE_CELLS) 1]]
if {$leaf_master eq "NULL" || $trunk_master eq "NULL"} {
  utl::error FLW 191 "scan enable cells $::env(SCAN_ENABLE_CELLS) not found"
}
set strip_width [expr {round($::env(SCAN_ENABLE_STRIP) * $dbu)}]

# ----------------------------------------------------------------------------
# Root net and scan pins
# ----------------------------------------------------------------------------

# Port buffering may have put one buffer behind the pin: the tree hangs
# from its output
set root [[$block findBTerm scan_en] getNet]
$root setDoNotTouch 0
set loads [$root getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $loads 0] getInst]
  set root [[$port_buffer findITerm Y] getNet]
  $root setDoNotTouch 0
}

set strips [dict create]
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[regexp {^(BUF|INV)} [$master getName]]} {
    utl::error FLW 192 "scan_en is already buffered ([[$iterm getInst] getName])"
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend strips [expr {($x - [$core xMin]) / $strip_width}] [list $x $y $iterm]
}

# ----------------------------------------------------------------------------
# Leaves, strip by strip
# ----------------------------------------------------------------------------
proc scan_enable_buffer {block master name input_net output_net x y} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

set leaf_limit $::env(SCAN_ENABLE_LEAF)
set leaves [dict create]
set leaf_count 0
set pin_count 0
foreach strip [lsort -integer [dict keys $strips]] {
  set pins [lsort -integer -index 1 [dict get $strips $strip]]
  set groups [expr {([llength $pins] + $leaf_limit - 1) / $leaf_limit}]
  set size [expr {([llength $pins] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $pins]} {incr first $size} {
    set group [lrange $pins $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach pin $group {
      incr x [lindex $pin 0]
      incr y [lindex $pin 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    set net [odb::dbNet_create $block "scan_enable_leaf_net_$leaf_count"]
    $net setSigType SIGNAL
    foreach pin $group {
      [lindex $pin 2] connect $net
      incr pin_count
    }
    dict lappend leaves $strip [list $x $y $net]
    incr leaf_count
  }
}

# ----------------------------------------------------------------------------
# Trunk: one buffer for each group of strips, driven from the root
# ----------------------------------------------------------------------------
set trunk_strips $::env(SCAN_ENABLE_TRUNK_STRIPS)
set trunks [dict create]
dict for {strip group} $leaves {
  dict lappend trunks [expr {$strip / $trunk_strips}] {*}$group
}

set trunk_count 0
set leaf_index 0
dict for {trunk group} $trunks {
  set x 0
  set y 0
  foreach leaf $group {
    incr x [lindex $leaf 0]
    incr y [lindex $leaf 1]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set trunk_net [odb::dbNet_create $block "scan_enable_trunk_net_$trunk_count"]
  $trunk_net setSigType SIGNAL
  scan_enable_buffer $block $trunk_master "scan_enable_trunk_$trunk_count" $root $trunk_net $x $y
  foreach leaf $group {
    lassign $leaf x y net
    scan_enable_buffer $block $leaf_master "scan_enable_leaf_$leaf_index" $trunk_net $net $x $y
    incr leaf_index
  }
  incr trunk_count
}
utl::info FLW 193 "scan enable tree: $pin_count pins, $leaf_count leaves, $trunk_count trunk buffers"
