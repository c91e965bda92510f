# ============================================================================
# view_abstract.tcl : raw LEF abstract and port nets of the block
# ============================================================================

proc fail {text} {
  puts "VIEW FAIL: $text"
  exit 1
}

foreach name {FINAL_DB RAW_LEF PORT_TABLE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(FINAL_DB)]} {
  fail "$::env(FINAL_DB) does not exist"
}

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every routing layer is filled over the whole die, because the band and the
# macro rows leave no free area that the chip could use.
write_abstract_lef -bloat_occupied_layers $::env(RAW_LEF)

# ----------------------------------------------------------------------------
# Cell pins on each port net
# ----------------------------------------------------------------------------

set table [open $::env(PORT_TABLE) w]
foreach port [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    fail "port [$port getName] has no net"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
  }
  puts $table [list [$port getName] [$port getIoType] [lsort $pins]]
}
close $table
puts "VIEW PASS: abstract $::env(RAW_LEF), port nets $::env(PORT_TABLE)"
