# ============================================================================
# equivalence_verdict.tcl : verdict line of an eqcheck job
# ============================================================================

# Arguments: job folder, netlist, exit code of eqcheck. Exit code 1 is a
# difference, and any other code but 0 a proof that did not end.
package require json
lassign $argv job_dir netlist status

set verdict "no report"
set points {}
set report [file join $job_dir report.json]
if {[file exists $report]} {
  set file [open $report]
  set data [json::json2dict [read $file]]
  close $file
  set verdict [dict get $data verdict]
  if {[dict exists $data comparison differences]} {
    foreach difference [dict get $data comparison differences] {
      lappend points [dict get $difference golden]
    }
  }
}

if {$status == 0 && $verdict eq "EQUIVALENT"} {
  puts "EQUIVALENCE PASS: $netlist equals the RTL"
  exit 0
}
if {$status == 1 && [llength $points] > 0} {
  puts "EQUIVALENCE FAIL: $netlist differs from the RTL at [join $points {, }]"
} else {
  puts "EQUIVALENCE FAIL: no proof for $netlist (exit code $status, $verdict)"
}
exit 1
