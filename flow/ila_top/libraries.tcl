source flow/common/platform.tcl

# the engine abstract has one timing view, read at both corners
foreach corner {ss ff} {
  read_liberty -corner $corner $::env(ENGINE_LIB)
}
