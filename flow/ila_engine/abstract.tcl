source flow/common/platform.tcl
set dir $::env(ENGINE_DIR)
read_db $dir/3_place.odb
write_def $dir/3_place.def

# abstract for the top, with the occupied layers blocked whole
write_abstract_lef -bloat_occupied_layers $dir/ila_engine_placed.raw.lef

# the north row is placed MX, so the abstract allows mirroring and no rotation
set file [open $dir/ila_engine_placed.raw.lef]
set text [read $file]
close $file
if {![regsub {SYMMETRY[^;]*;} $text {SYMMETRY X Y ;} text]} {
  set text [string map [list "  CLASS BLOCK ;\n" "  CLASS BLOCK ;\n  SYMMETRY X Y ;\n"] $text]
}
if {![string match "*SYMMETRY X Y ;*" $text]} {
  error "no symmetry in the abstract"
}
set file [open $dir/ila_engine_placed.lef w]
puts -nonewline $file $text
close $file
file delete $dir/ila_engine_placed.raw.lef
