# The M5 and M7 strap pairs of the top's grid, shared by the floorplan, which keeps the cluster pins clear of
# the M5 pairs in the north and south bands, and by the grid stage, which draws them.
# Both layers have a VSS and VDD pair every 5.4 um on the same centres, so every M5-to-M6 via lies under an
# M6-to-M7 via. The pairs are centred on the die between the 8 um pin keep-outs at the east and west ends of
# the spine, which leaves the same room beside both.
set grid_keepout 8.0
set grid_pair_pitch 5.4
set grid_pair_span 0.576
set grid_m5_width 0.216
set grid_m7_width 0.288

# number of pairs and the centre of the first pair's VSS strap, in um from the die's west edge
proc grid_pairs {die_width} {
  set pairs [expr {int(($die_width - 2 * $::grid_keepout - $::grid_pair_span - $::grid_m5_width) / $::grid_pair_pitch) + 1}]
  set offset [expr {fmod(($die_width - ($pairs - 1) * $::grid_pair_pitch - $::grid_pair_span) / 2, $::grid_pair_pitch)}]
  return [list $pairs $offset]
}

# x extent of each M5 pair across the die (the VSS strap's west edge to the VDD strap's east edge), in um.
# pdngen repeats the pairs over the whole core from the first offset, so pairs stand in the bands beyond the
# spine's keep-outs too.
proc grid_m5_pair_extents {die_width} {
  lassign [grid_pairs $die_width] pairs offset
  set extents {}
  for {set centre $offset} {$centre - $::grid_m5_width / 2 < $die_width} {set centre [expr {$centre + $::grid_pair_pitch}]} {
    lappend extents [list [expr {$centre - $::grid_m5_width / 2}] [expr {$centre + $::grid_pair_span + $::grid_m5_width / 2}]]
  }
  return $extents
}
