# ----------------------------------------------------------------------------
# lane_root_far.tcl
# Layout copy with the lane 1 tree root far from its sinks
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT)

# The root is the first run buffer met on the way back from a FIFO flop
set block [ord::get_db_block]
set flop [sta::sta_to_db_inst [lindex [get_cells {u_lane1.fifo.rows[0].row_word[0]*}] 0]]
set net [[$flop findITerm CLK] getNet]
set root {}
for {set depth 0} {$depth < 20 && $root eq {}} {incr depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match u_lane1_clock_* [$driver getName]]} {
    set root $driver
  }
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    set input [$driver findITerm CLK]
  }
  set net [$input getNet]
}
if {$root eq {}} {
  error "lane_root_far: no run buffer of u_lane1 found behind its FIFO"
}

# It moves 3,000 um east
set distance [expr {3000 * [$block getDbUnitsPerMicron]}]
lassign [$root getLocation] x y
$root setPlacementStatus PLACED
$root setLocation [expr {$x + $distance}] $y
puts "lane_root_far: [$root getName] moved 3,000 um east"

write_def $::env(BAD_LAYOUT)
