# ============================================================================
# lef_antenna.tcl : antenna areas and header of the block abstract
# ============================================================================

# Arguments: raw abstract, port table, output LEF, then the cell LEF files.
# Every signal pin leaves with its gate area (inputs) or diffusion area
# (outputs), summed over the cell pins on its net, or the script fails.

lassign $argv raw_lef port_table out_lef
set cell_lefs [lrange $argv 3 end]

set problems 0

proc problem {text} {
  puts "LEF-ANTENNA-ERROR: $text"
  incr ::problems
}

proc give_up {text} {
  puts "LEF-ANTENNA-ERROR: $text"
  puts "LEF ANTENNA FAIL"
  exit 1
}

proc read_text {name} {
  if {[catch {open $name} file]} {
    give_up "cannot read $name"
  }
  set text [read $file]
  close $file
  return $text
}

# ----------------------------------------------------------------------------
# Antenna areas of the cell pins
# ----------------------------------------------------------------------------

set gate_area [dict create]
set diff_area [dict create]
set known_cells [dict create]
foreach lef $cell_lefs {
  set macro {}
  set pin {}
  foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      dict set known_cells $macro 1
      set pin {}
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne {} && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set areas [expr {$kind eq "GATE" ? "gate_area" : "diff_area"}]
      set key [list $macro $pin]
      set old [expr {[dict exists [set $areas] $key] ? [dict get [set $areas] $key] : 0.0}]
      dict set $areas $key [expr {max($old, $value)}]
    }
  }
}
if {![dict exists $gate_area {sg13g2_buf_1 A}]} {
  give_up "no antenna areas read from the cell LEF files"
}

# ----------------------------------------------------------------------------
# Areas of each port
# ----------------------------------------------------------------------------

set port_gate [dict create]
set port_diff [dict create]
set port_direction [dict create]
foreach line [split [read_text $port_table] "\n"] {
  if {[string trim $line] eq {}} {
    continue
  }
  lassign $line port direction pins
  dict set port_direction $port $direction
  set gate 0.0
  set diff 0.0
  foreach pin $pins {
    lassign $pin cell name
    if {![dict exists $known_cells $cell]} {
      problem "port $port: cell $cell has no LEF view"
      continue
    }
    if {[dict exists $gate_area $pin]} {
      set gate [expr {$gate + [dict get $gate_area $pin]}]
    }
    if {[dict exists $diff_area $pin]} {
      set diff [expr {$diff + [dict get $diff_area $pin]}]
    }
  }
  dict set port_gate $port $gate
  dict set port_diff $port $diff
}

# ----------------------------------------------------------------------------
# Abstract with the areas
# ----------------------------------------------------------------------------

# The writer's own gate and diffusion lines are replaced, and the first
# routing layer of the pin names the layer of the new ones. Its other
# antenna lines (partial metal and cut areas, ratios) are kept.
set lines [split [string trimright [read_text $raw_lef] "\n"] "\n"]
while {[llength $lines] && [string match "#*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}

set output {}
set pin {}
set pin_lines {}
set signal_pins 0
set in_obs 0
set skip_layer 0
foreach line $lines {
  if {$pin eq {} && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set pin_lines [list $line]
    continue
  }
  if {$pin ne {}} {
    lappend pin_lines $line
    if {[string trim $line] ne "END $pin"} {
      continue
    }
    set body [join $pin_lines "\n"]
    if {![regexp {USE\s+SIGNAL} $body]} {
      lappend output {*}$pin_lines
      set pin {}
      continue
    }
    incr signal_pins
    if {![dict exists $port_direction $pin]} {
      problem "pin $pin of the abstract is no port of the database"
      lappend output {*}$pin_lines
      set pin {}
      continue
    }
    if {![regexp {PORT\s+LAYER\s+(\S+)\s*;} $body -> layer]} {
      problem "pin $pin has no port shape"
      set layer {}
    }
    foreach {all area_layer} [regexp -all -inline {ANTENNAPARTIALMETALAREA\s+\S+\s+LAYER\s+(\S+)} $body] {
      set layer $area_layer
    }
    set gate [dict get $port_gate $pin]
    set diff [dict get $port_diff $pin]
    set direction [dict get $port_direction $pin]
    if {$direction eq "INPUT" && $gate <= 0.0} {
      problem "input $pin has no gate area"
    }
    if {$direction eq "OUTPUT" && $diff <= 0.0} {
      problem "output $pin has no diffusion area"
    }
    foreach {kind value} {GATE gate DIFF diff} {
      if {[regexp "ANTENNA${kind}AREA\\s+(\[0-9.\]+)\\s+LAYER\\s+(\\S+)" $body -> written layer]} {
        if {abs($written - [set $value]) > 0.0005} {
          problem "pin $pin: the writer gives ANTENNA${kind}AREA $written, its cells [set $value]"
        }
      }
    }
    set added {}
    if {$diff > 0.0} {
      lappend added [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
    }
    if {$gate > 0.0} {
      lappend added "    ANTENNAMODEL OXIDE1 ;"
      lappend added [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
    }
    set kept {}
    set placed 0
    foreach item $pin_lines {
      if {[regexp {^\s*ANTENNA(GATEAREA|DIFFAREA|MODEL)\s} $item]} {
        continue
      }
      if {!$placed && [regexp {^\s*(ANTENNAMAX|PORT)} $item]} {
        lappend kept {*}$added
        set placed 1
      }
      lappend kept $item
    }
    lappend output {*}$kept
    set pin {}
    continue
  }

  # Obstructions stop at Metal5: TopMetal1 holds only the supply pins, and
  # TopMetal2 is left to the chip.
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip_layer [expr {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}}]
  }
  if {$in_obs && $skip_layer} {
    continue
  }
  lappend output $line
}
if {$pin ne {}} {
  problem "pin $pin has no END line"
}
if {$signal_pins != [dict size $port_direction]} {
  problem "the abstract has $signal_pins signal pins, the database [dict size $port_direction]"
}

# Every signal pin must now carry its value.
set pin {}
foreach line $output {
  if {$pin eq {} && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set body {}
  } elseif {$pin ne {} && [string trim $line] eq "END $pin"} {
    if {[regexp {USE\s+SIGNAL} $body]} {
      set want [expr {[regexp {DIRECTION\s+OUTPUT} $body] ? "ANTENNADIFFAREA" : "ANTENNAGATEAREA"}]
      if {![regexp "$want\\s+\[0-9.\]+" $body]} {
        problem "pin $pin ends without $want"
      }
    }
    set pin {}
  } elseif {$pin ne {}} {
    append body $line "\n"
  }
}

if {$problems > 0} {
  puts "LEF ANTENNA FAIL: $problems problem(s)"
  exit 1
}
set file [open $out_lef w]
puts $file "# Generated by make views from the routed database. Do not edit."
puts $file [join $output "\n"]
close $file
puts "LEF ANTENNA PASS: $signal_pins signal pins, $out_lef"
