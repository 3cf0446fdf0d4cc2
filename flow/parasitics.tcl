# Routed parasitics at the sign-off corners. The kit's OpenRCX rules hold one nominal model, and
# sign-off takes the slow corner's capacitance at 1.12 times nominal and the fast corner's at 0.88,
# with resistance unchanged, so each corner gets its own scaled copy.
set cap_scale(slow) 1.12
set cap_scale(fast) 0.88

proc spef_path {stage corner} {
  global build design_name
  return $build/$stage/$design_name.$corner.spef
}

# extract once, write one SPEF for each corner; the database is not written afterwards, since
# extraction drops the router's patches
proc extract_corners {stage} {
  global cap_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set applied 1.0
  foreach corner {slow fast} {
    set factor [expr {$cap_scale($corner) / $applied}]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set applied $cap_scale($corner)
    write_spef [spef_path $stage $corner]
  }
}

proc read_corners {stage} {
  foreach corner {slow fast} {
    set path [spef_path $stage $corner]
    if {![file readable $path]} {
      fail "no extraction at $path"
    }
    read_spef -corner $corner $path
  }
}

# The SDC picks the register nearest the mean clock arrival as the port budgets' reference, so it is
# read once the routed parasitics are in, and they are read again for the loads that it sets.
proc read_constraints_routed {stage} {
  read_corners $stage
  set ::clock_tree_built 1
  read_sdc constraints/conceal_deblock.sdc
  set_propagated_clock [all_clocks]
  read_corners $stage
}
