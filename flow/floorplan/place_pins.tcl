# =============================================================================
# place_pins.tcl : pin groups on their edges, in data-flow order
# =============================================================================
source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Ports by bus
# -----------------------------------------------------------------------------
set ports [dict create]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { [regexp {^(.*)\[(\d+)\]$} $name -> bus bit] } {
    dict lappend ports $bus [list $bit $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}

proc group_pins { items ports } {
  set pins {}
  foreach item $items {
    lassign $item pattern low high
    set buses [lsort -dictionary [lsearch -all -inline -glob [dict keys $ports] $pattern]]
    if { [llength $buses] == 0 } {
      error "floorplan: no port matches $pattern"
    }
    foreach bus $buses {
      foreach entry [lsort -integer -index 0 [dict get $ports $bus]] {
        lassign $entry bit name
        if { $low ne "" && ($bit < $low || $bit > $high) } {
          continue
        }
        lappend pins $name
      }
    }
  }
  return $pins
}

proc csv_pins { path edge } {
  set rows {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if { $line eq "" || [string index $line 0] eq "#" || [string match pin,* $line] } {
      continue
    }
    lassign [split $line ","] name side index
    if { $side eq $edge } {
      lappend rows [list $index $name]
    }
  }
  close $handle
  set pins {}
  foreach row [lsort -integer -index 0 $rows] {
    lappend pins [lindex $row 1]
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Track snapping
# -----------------------------------------------------------------------------
proc on_track { block layer value vertical } {
  set grid [$block findTrackGrid $layer]
  if { $vertical } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr { $origin + round(double($value - $origin) / $step) * $step }]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
set taken [dict create]
foreach group $::floorplan_pins {
  lassign $group name edge layer_name start end reverse csv items
  if { $csv ne "" } {
    set pins [csv_pins $csv $edge]
  } else {
    set pins [group_pins $items $ports]
  }
  if { $reverse } {
    set pins [lreverse $pins]
  }
  set layer [$tech findLayer $layer_name]
  set width [expr { [$layer getWidth] / double($dbu) }]
  set length [expr { 4 * $width }]
  set vertical [expr { $edge in {N S} }]
  set count [llength $pins]
  set step [expr { ($end - $start) / double($count) }]
  if { $step < $::floorplan_pin_pitch - 1e-6 } {
    error "floorplan: group $name needs $count pins in [expr { $end - $start }] um"
  }
  set index 0
  foreach pin $pins {
    set along [expr { round(($start + ($index + 0.5) * $step) * $dbu) }]
    set along [on_track $block $layer $along $vertical]
    set inset [expr { $length * $dbu / 2 }]
    switch $edge {
      S { set x $along; set y [expr { [$die yMin] + $inset }] }
      N { set x $along; set y [expr { [$die yMax] - $inset }] }
      W { set x [expr { [$die xMin] + $inset }]; set y $along }
      E { set x [expr { [$die xMax] - $inset }]; set y $along }
    }
    set key "$edge:$along"
    if { [dict exists $taken $key] } {
      error "floorplan: $pin and [dict get $taken $key] share a track on $edge"
    }
    dict set taken $key $pin
    if { $vertical } {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $pin -layer $layer_name -pin_size $size -force_to_die_boundary \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    incr index
  }
  puts "floorplan: $count pins of $name on $edge ($layer_name)"
}

# -----------------------------------------------------------------------------
# Every signal port placed
# -----------------------------------------------------------------------------
set loose {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend loose [$bterm getName]
  }
}
if { [llength $loose] > 0 } {
  error "floorplan: [llength $loose] ports in no group, such as [lrange $loose 0 4]"
}
