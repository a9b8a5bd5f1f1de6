# ============================================================================
# pins.tcl: procs that place ordered port rows on an edge
# ============================================================================

# Ports matching the patterns, in pattern order and by bit index within each
proc ordered_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "ordered_ports: no port matches $pattern"
    }
    foreach name [lsort -dictionary $matched] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Places the ports one after another along an edge of the die, from start
# (um, measured along the edge) in steps of pitch, alternating over layers.
proc place_port_row {edge layers start pitch ports} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set xl [expr {[$die xMin] / double($dbu)}]
  set yl [expr {[$die yMin] / double($dbu)}]
  set xh [expr {[$die xMax] / double($dbu)}]
  set yh [expr {[$die yMax] / double($dbu)}]

  set index 0
  foreach name $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      north { set location [list $along $yh]; set size [list $width 0.192] }
      south { set location [list $along $yl]; set size [list $width 0.192] }
      west  { set location [list $xl $along]; set size [list 0.192 $width] }
      east  { set location [list $xh $along]; set size [list 0.192 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
  return [expr {$start + $index * $pitch}]
}
