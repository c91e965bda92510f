# ============================================================================
# test_input_report.tcl : worst tester-input paths in shift mode
# ============================================================================

# ROUTED_DEF=FILE SPEF=FILE CHECK_CORNER=slow|fast CHECK_MODE=shift
#   openroad -exit -no_init scripts/test_input_report.tcl
# Prints the worst setup and hold path from scan_en and from each raw reset
# to each clock's registers and clock gates. The scan enable must reach both
# clocks; a reset that reaches no register of a clock is reported as such.

proc fail {text} {
  puts "TEST INPUT REPORT ERROR: $text"
  exit 1
}

source [file join [file dirname [info script]] routed_session.tcl]

if {$::SIGNOFF_MODE ne "shift"} {
  fail "CHECK_MODE is '$::SIGNOFF_MODE', not shift"
}


foreach port {scan_en core_rst_n ring_rst_n} {
  foreach clock {core_clk ring_clk} {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] \
                   -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        if {$port eq "scan_en"} {
          fail "no $kind path from scan_en to $clock"
        }
        puts [format "TEST INPUT %-5s %-10s %-8s %-5s no path" \
                $::env(CHECK_CORNER) $port $clock $kind]
        continue
      }
      set path [lindex $paths 0]
      set endpoint [get_full_name [$path pin]]
      puts [format "TEST INPUT %-5s %-10s %-8s %-5s slack %8.3f ns  at %s" \
              $::env(CHECK_CORNER) $port $clock $kind [expr {[$path slack] * 1e9}] $endpoint]
    }
  }
}
