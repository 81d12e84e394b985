# routing layers and global-route derating of the top, read by the global route after placement and by the
# routing stage. Signals route on M2 to M7 and clocks on M4 to M7; M8 and M9 carry only the supplies.
# The spine is a band 38 um tall that carries the pass-through bus and the PCS buses across the die, so its
# horizontal layers bind. M2 and M3 keep the most room for pin access; M6 and M7 have no cell pins and are
# derated least. A flat 0.25 left 157 overflows in the spine, mostly on M2 and M4, with M6 at 90% there.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
