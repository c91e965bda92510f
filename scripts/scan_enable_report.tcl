# ============================================================================
# scan_enable_report.tcl : worst scan_en paths in shift mode
# ============================================================================

# ROUTED_DEF=FILE SPEF=FILE CHECK_CORNER=slow|fast CHECK_MODE=shift
#   openroad -exit -no_init scripts/scan_enable_report.tcl
# Prints the worst setup and hold path from scan_en to each clock's flops
# and clock gates. A path that cannot be found ends the report with an error.

proc fail {text} {
  puts "SCAN ENABLE REPORT ERROR: $text"
  exit 1
}

source [file join [file dirname [info script]] routed_session.tcl]

if {$::SIGNOFF_MODE ne "shift"} {
  fail "CHECK_MODE is '$::SIGNOFF_MODE', not shift"
}


foreach clock {core_clk ring_clk} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] \
                 -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no $kind path from scan_en to $clock"
    }
    set path [lindex $paths 0]
    set endpoint [get_full_name [$path pin]]
    puts [format "SCAN ENABLE %-5s %-8s %-4s slack %8.3f ns  at %s" \
            $::env(CHECK_CORNER) $clock $kind [expr {[$path slack] * 1e9}] $endpoint]
  }
}
