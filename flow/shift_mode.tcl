# Shift-mode scenes beside the functional ones, shared by both levels' repair stages

# Hold repair covers every scene of the session. The functional constraints must already be in mode
# func, read with read_sdc -mode func before any other mode is named, since the first mode named
# takes over the session's default mode and drops what was read there. corner_libs gives each
# corner's Liberty files.
proc add_shift_mode {sdc corner_libs} {
  read_sdc -mode shift $sdc
  set_mode shift
  set_propagated_clock [all_clocks]
  dict for {corner libs} $corner_libs {
    define_scene shift_$corner -mode shift -liberty $libs
  }
  set_mode func
}
