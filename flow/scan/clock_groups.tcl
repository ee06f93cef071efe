# Clock groups of a built tree

# Read the tree stage's database
set block_db [read_db $::env(CLOCK_GROUPS_ODB)]
set block [ord::get_db_block]

# The first clock gate above a net, through buffers and inverters
proc gate_above {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "-"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock groups: [$inst getName] ($master) on the clock path has no input A"
    }
    set net [$input getNet]
  }
  error "clock groups: no end above [$net getName]"
}

# Write one line a register: its clock gate, or "-", and its leaf net
set output [open $::env(CLOCK_GROUPS) w]
puts $output "# Clock groups of [$block getName] from $::env(CLOCK_GROUPS_ODB), written by flow/scan/clock_groups.tcl"
puts $output "# register gate leaf"
set count 0
set gates {}
foreach inst [$block getInsts] {
  if {![regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL"} {
    error "clock groups: [$inst getName] has no clock net"
  }
  set key [$net getName]
  if {![dict exists $gates $key]} {
    dict set gates $key [gate_above $net]
  }
  puts $output "[$inst getName] [dict get $gates $key] $key"
  incr count
}
close $output
puts "clock groups: wrote $count registers on [dict size $gates] leaves to $::env(CLOCK_GROUPS)"
