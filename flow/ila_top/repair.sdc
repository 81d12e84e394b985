# flow view of func for repair, never read by sign-off
source $::env(SDC_FUNC)

# scan_en is freed so that electrical repair buffers its nets to the clock gates and hold repair covers the
# shift paths too, which func alone holds still
unset_case_analysis [get_ports scan_en]

# Hold margin at the engines' input pins. Each engine's timing model holds the engine's own clock tree (about
# 157 ps at FF) as a fixed value, while flat timing derates that tree by 5% late: the release 1.0 build read
# +2.8 ps at the top and -2.9 ps flat at u_eng6's cluster inputs (make check-flat-timing). A pin uncertainty
# on the engines' clock pins acts on the checks that the engines capture, so the top's hold repair keeps
# 8 ps more (5% of 157 ps) on the paths into the engines alone, on top of the clock's 8 ps. The engine's own
# input margin (flow/ila_engine/input_hold.sdc) does not serve here: the model credits it at its pins and
# the top's repair took it back (2,052 hold cells against 2,446 on the seventh build). A pin's uncertainty
# stands in for the clock's at that pin, so its setup value is restated as the func SDC's 27 ps, which hold
# repair's setup guard then reads unchanged.
set_clock_uncertainty -setup 27 [get_pins u_eng*/clk]
set_clock_uncertainty -hold 16 [get_pins u_eng*/clk]
