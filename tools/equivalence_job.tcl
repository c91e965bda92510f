# ============================================================================
# equivalence_job.tcl : eqcheck job for the placed netlist against the RTL
# ============================================================================

# Arguments: job folder, netlist, stages folder of the synthesis run.
# The reference and its findings are in the job folder's inputs already.
lassign $argv job_dir netlist stages_dir
set inputs [file join $job_dir inputs]
set kit_dir [file normalize $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
set platform_dir [file normalize $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set libraries [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib]

# Netlist copy without the scan outputs, which the RTL drives low. The
# chains are checked by the placed-design check and the shift simulation.
set file [open $netlist]
set text [read $file]
close $file
set port_list_end [string first ";" $text]
set header [string range $text 0 $port_list_end]
set body [string range $text [expr {$port_list_end + 1}] end]
regsub -all {\s*scan_out,} $header "" header
regsub -all {,\s*scan_out\)} $header ")" header
set body_count [regsub {\n\s*output\s+\[(\d+):0\]\s+scan_out;} $body "\n wire \[\\1:0\] scan_out;" body]
if {$body_count != 1 || [string first scan_out $header] >= 0} {
  puts stderr "equivalence_job: scan_out not found once in $netlist"
  exit 1
}
set file [open [file join $inputs netlist.v] w]
puts -nonewline $file "$header$body"
close $file

# Stages that guide the proof
file delete -force [file join $inputs stages]
file copy $stages_dir [file join $inputs stages]

# Findings of the reference that leave values open
set file [open [file join $inputs findings.txt]]
set open_values 0
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    incr open_values
  }
}
close $file
set golden_x [expr {$open_values > 0 ? "dont_care" : "free"}]
puts "equivalence_job: $open_values findings leave values open, golden_x: $golden_x"

# Job. Two clocks need control_rule off, so glitches and crossings are left
# to the crossing check of sign-off. Functional mode holds the scan enable.
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set quoted {}
foreach library $libraries {
  lappend quoted "'$library'"
}
set file [open [file join $job_dir job.yaml] w]
puts $file "input_paths:"
puts $file "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $file "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $file "verilog_design1_top: 'ubr_engine'"
puts $file "verilog_design2_top: 'ubr_engine'"
puts $file "liberty_files: \[[join $quoted {, }]\]"
puts $file "mode: replace"
puts $file "golden_x: $golden_x"
puts $file "coarse_cells: true"
puts $file "clock: \['core_clk', 'ring_clk'\]"
puts $file "constants: {scan_en: 0}"
puts $file "control_rule: off"
puts $file "hints: \['inputs/stages'\]"
puts $file "threads: $threads"
puts $file "budget_wall_s: 1200"
puts $file "report_json: report.json"
puts $file "log_file: equivalence.log"
close $file
