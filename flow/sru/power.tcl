# Top-level power grid

source flow/lib/flow.tcl
start_stage power
open_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails in the top region, M7 straps over the whole die, and wide M8 and
# M9 straps above them. Supply pins are on M9, where the bumps land.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0

# The register files at the die's east and west ends draw their current
# more than 30 um sideways from the last bump column of one net, and M8
# carries most of it. M8 is therefore filled with straps at the kit's widest
# (2.0 um) and the deck's 1.0 um spacing between long wide straps.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Keep each group of M9 straps under its pad
set group_width [expr {($bump_straps_per_pad - 1) * $bump_strap_spacing}]
set group_span [expr {$group_width + $bump_strap_width}]
if {$group_span > $bump_pad} {
  error "power: a group of M9 straps spans $group_span um, wider than the $bump_pad um pad"
}

# M9 straps in groups under the bump columns, VDD then VSS half a pitch east
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDefUnits])}]
for {set strap 0} {$strap < $bump_straps_per_pad} {incr strap} {
  set centre [expr {$bump_first_x - $group_width / 2.0 + $strap * $bump_strap_spacing}]
  foreach net {VDD VSS} shift [list 0.0 [expr {$bump_pitch / 2.0}]] {
    set offset [expr {$centre + $shift - $core_x}]
    add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -pitch $bump_pitch -offset $offset -nets $net
  }
}
step [format "M9 groups of %d straps span %.1f um under %.1f um pads" $bump_straps_per_pad $group_span $bump_pad]

# The rails reach M7 through via stacks, so M5 and M6 stay free for
# signals. The deck wants V6 cuts at least 45 nm apart and pdngen would set
# them 34 nm apart, so the stacks and every M6 to M7 joint get a cut pitch.
# Each stack is two cuts wide: at the strap's full width (seven cuts) its
# M3 and M4 pads, one at every rail, closed a quarter of M3's tracks in the
# top's region, and detailed routing left 2,158 M3 shorts there after its
# third pass (run 30). The router's two-cut stacks to its M5 straps route
# clean.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}

# Default V8 arrays fail the layout checks, so their cuts stand 0.114 um apart
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins joined from the M7 straps
define_pdn_grid -name partitions -macro -cells $partition_masters
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

# Queue register file: M5 straps across its M4 supply pins, and M6 straps
# across those to meet the M7 straps, which run the same way as M5
define_pdn_grid -name rams -macro -cells fakeregfile_128x64 -grid_over_boundary
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.08

pdngen

# Count the M9 straps of each bump column. pdngen leaves out, without a
# message, an M9 strap that stands 2 um or less from another. The bump map
# is the chip's, so a column at the die's edge may keep only the straps
# that lie wholly inside the core (the second revision's east edge cuts
# one VSS group).
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_low [expr {[$core xMin] / double($dbu) + $bump_strap_width / 2.0}]
set core_high [expr {[$core xMax] / double($dbu) - $bump_strap_width / 2.0}]
foreach net {VDD VSS} shift [list 0.0 [expr {$bump_pitch / 2.0}]] {
  set columns [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      dict incr columns [expr {round(($centre - $bump_first_x - $shift) / $bump_pitch)}]
    }
  }
  set partial 0
  dict for {column straps} $columns {
    set inside 0
    for {set strap 0} {$strap < $bump_straps_per_pad} {incr strap} {
      set centre [expr {$bump_first_x + $shift + $column * $bump_pitch - $group_width / 2.0 + $strap * $bump_strap_spacing}]
      if {$centre >= $core_low - 1e-6 && $centre <= $core_high + 1e-6} {
        incr inside
      }
    }
    if {$straps != $inside} {
      error "power: $net bump column $column has $straps M9 straps, not $inside"
    }
    if {$inside < $bump_straps_per_pad} {
      incr partial
    }
  }
  step "$net: [dict size $columns] bump columns, $partial of them cut by the die's edge"
}

# Check both nets reach every supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}
gate_supplies
save_stage 2_power
