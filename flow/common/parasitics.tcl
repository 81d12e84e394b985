source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# clock nets are estimated on M5, whose 19 mohm/um is far below the platform's average of 51
set_wire_rc -clock -layer M5
