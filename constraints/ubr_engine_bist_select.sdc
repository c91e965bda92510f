# =============================================================================
# ubr_engine_bist_select.sdc : memory test port selection checks
# =============================================================================

# -----------------------------------------------------------------------------
# Mode and corner
# -----------------------------------------------------------------------------

foreach name {SIGNOFF_MODE SIGNOFF_CORNER} {
  if {[info exists ::$name]} {
    set $name [set ::$name]
  } elseif {[info exists ::env($name)]} {
    set $name $::env($name)
  } else {
    error "ubr_engine_bist_select.sdc: $name is not set"
  }
}

# -----------------------------------------------------------------------------
# Test port selection, core_clk
# -----------------------------------------------------------------------------

# scan_mode holds A_BIST_EN low while shifting, so only func is checked.
if {$SIGNOFF_MODE eq "func"} {

  # Check values, ns
  # The data sheet of each memory lists A_BIST_EN as sampled at the rising
  # clock edge (Macro Interface Signal List) but gives no setup or hold
  # figure for it (Timing Characteristics), and the Liberty has no check on
  # the pin. Each value is therefore the setup_rising or hold_rising check of
  # A_BIST_MEN against A_BIST_CLK in the same memory's Liberty at that corner.
  # It is the worst entry of the table over both edges of the pin, because
  # the grade allows 0.5 ns of slew on clock nets and 1.0 ns on data nets,
  # so no entry can be ruled out (at slow the last clock row, 0.5952 ns, is
  # the one that brackets 0.5 ns). The fast corner takes the
  # memories' -55 C view, as every timing session does. Both masters have
  # the same tables.
  set select_checks {
    RM_IHPSG13_1P_256x32_c2_bm_bist  slow_1p08V_125C  0.9738  0.9074
    RM_IHPSG13_1P_256x32_c2_bm_bist  typ_1p20V_25C    0.6887  0.6574
    RM_IHPSG13_1P_256x32_c2_bm_bist  fast_1p32V_m40C  0.5051  0.4816
    RM_IHPSG13_1P_256x16_c2_bm_bist  slow_1p08V_125C  0.9738  0.9074
    RM_IHPSG13_1P_256x16_c2_bm_bist  typ_1p20V_25C    0.6887  0.6574
    RM_IHPSG13_1P_256x16_c2_bm_bist  fast_1p32V_m40C  0.5051  0.4816
  }

  # Each select pin is checked against the rising edge of its own memory's
  # A_BIST_CLK, so the tree's arrival at that pin and the part it shares
  # with the launching register are counted as at a register input. An
  # output delay referred to A_BIST_CLK was not used, because the sign-off
  # timer then takes the late arrival at A_BIST_CLK for setup and the early
  # one for hold, which is optimistic by the derate on the branch that the
  # two clock paths do not share (0.07 ns at slow).
  set checked_masters {}
  foreach {master check_corner setup hold} $select_checks {
    if {$check_corner ne $SIGNOFF_CORNER} {
      continue
    }
    lappend checked_masters $master
    set memories [get_cells -hierarchical -filter "ref_name == $master" *]
    if {[llength $memories] == 0} {
      error "ubr_engine_bist_select.sdc: no instance of $master"
    }
    foreach memory $memories {
      set select_pin [get_pins -of_objects $memory -filter "lib_pin_name == A_BIST_EN"]
      set clock_pin  [get_pins -of_objects $memory -filter "lib_pin_name == A_BIST_CLK"]
      set_data_check -rise_from $clock_pin -to $select_pin -setup $setup
      set_data_check -rise_from $clock_pin -to $select_pin -hold  $hold

      # A data check is timed as a zero-cycle check, with setup at the
      # launching edge. A selection launched at one edge is first sampled at
      # the next, and the wrapper's assertion test_port_selection holds that
      # neither port accesses the memory at that edge or at the edges on
      # either side, so setup is checked at the next edge, as for a register.
      set_multicycle_path -setup 1 -to $select_pin
      # The zero-cycle hold check lies at the edge before the launch, where
      # it never binds. The timer counts a hold multiplier on a data check
      # from that edge, so -1 moves the check to the launching edge, as for a
      # register. This tightens the check and reaches no other endpoint.
      set_multicycle_path -hold -1 -to $select_pin
    }
  }
  if {[llength $checked_masters] == 0} {
    error "ubr_engine_bist_select.sdc: no check values for corner '$SIGNOFF_CORNER'"
  }
}
