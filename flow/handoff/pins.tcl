# Pin file of a level

source flow/lib/flow.tcl
start_stage pins
set source_odb [setting PINS_ODB $out_dir/2_floorplan.odb]
step "reading $source_odb"
read_db $source_odb

# Signal pins on the die edges, with the centre of each shape
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        continue
      }
      lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
        [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] $edge]
    }
  }
}

# Fail on a port that has no shape on an edge
set listed [lsort -unique [lmap row $rows {lindex $row 0}]]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: [llength $missing] ports have no shape on a die edge: [lrange $missing 0 9]"
}

set output [setting PINS_CSV]
set handle [open $output w]
puts $handle "pin,direction,layer,x_um,y_um,edge"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle
step "wrote [llength $rows] pins to $output"
