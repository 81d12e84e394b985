read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(LEF)
set master [[ord::get_db] findMaster ila_engine]
if {$master eq "NULL"} {
  error "no ila_engine in $::env(LEF)"
}

# ports and buses of the abstract
set buses {}
set order {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  if {![dict exists $buses $name]} {
    lappend order $name
    dict set buses $name [list [$mterm getIoType] {}]
  }
  if {$bit ne ""} {
    dict set buses $name [list [$mterm getIoType] [concat [lindex [dict get $buses $name] 1] $bit]]
  }
}

# every output launches 85 ps after clk and every input needs 45 ps of setup and 10 ps of hold,
# figures for an engine whose ports come straight from registers, until its own views exist
set output_arc {      timing () { related_pin : "clk"; timing_type : rising_edge;
        cell_rise (scalar) { values ("85"); }
        cell_fall (scalar) { values ("85"); }
        rise_transition (scalar) { values ("25"); }
        fall_transition (scalar) { values ("25"); } }}
set input_arc {      timing () { related_pin : "clk"; timing_type : setup_rising;
        rise_constraint (scalar) { values ("45"); }
        fall_constraint (scalar) { values ("45"); } }
      timing () { related_pin : "clk"; timing_type : hold_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); } }}

set file [open $::env(OUTPUT) w]
puts $file "/* provisional view of ila_engine, written by flow/ila_top/provisional_lib.tcl from [file tail $::env(LEF)] */"
puts $file "library(ila_engine) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  capacitive_load_unit (1,ff);
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1nW\";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_derate_from_library : 1;"
foreach name $order {
  set bits [lindex [dict get $buses $name] 1]
  if {[llength $bits]} {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    puts $file "  type (${name}_type) { base_type : array; data_type : bit; bit_width : [expr {$high - $low + 1}]; bit_from : $high; bit_to : $low; downto : true; }"
  }
}
set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
puts $file "  cell (ila_engine) {
    area : [format %.3f $area];
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }
    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }"
foreach name $order {
  lassign [dict get $buses $name] direction bits
  if {[llength $bits]} {
    puts $file "    bus ($name) \{\n      bus_type : ${name}_type;"
  } else {
    puts $file "    pin ($name) \{"
  }
  puts $file "      direction : [string tolower $direction];
      related_power_pin : VDD;
      related_ground_pin : VSS;"
  if {$name eq "clk"} {
    puts $file "      clock : true;\n      capacitance : 5;"
  } elseif {$direction eq "OUTPUT"} {
    puts $file "      max_capacitance : 40;\n$output_arc"
  } else {
    puts $file "      capacitance : 1.0;\n$input_arc"
  }
  puts $file "    \}"
}
puts $file "  }\n}"
close $file
puts "provisional view: [llength $order] ports and buses"
