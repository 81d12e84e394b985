source flow/common/platform.tcl

# engine timing, one view a corner
read_liberty -corner ss $::env(ENGINE_LIB_SLOW)
read_liberty -corner ff $::env(ENGINE_LIB_FAST)
