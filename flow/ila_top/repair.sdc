# flow view of func for repair, never read by sign-off
source $::env(SDC_FUNC)

# scan_en is freed so that electrical repair buffers its nets to the clock gates and hold repair covers the
# shift paths too, which func alone holds still
unset_case_analysis [get_ports scan_en]
