# ============================================================================
# synth.tcl : gatesyn synthesis of ubr_engine at the slow corner
# ============================================================================

set top        $::env(TOP)
set out_dir    $::env(SYNTH_DIR)
set netlist    $::env(SYNTH_NETLIST)
set rtl_files  $::env(RTL_FILES)
set sdc_file   $::env(SDC_FILE)
set kit_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries, cells first for the time unit. Cell and technology views are
# the flow platform's, which sign-off reads too; the SRAM views are the kit's.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# Technology and cell LEF give the wire estimate in place of a wire-load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef

# Scan flops come in at layout, delay cells with hold repair, clock gates
# only where the RTL places them.
set_dont_use {
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sources
read_rtl -top $top -include rtl -ignore_assertions {*}$rtl_files

# Registers keep their names and polarity so that the RTL checks can pair
# them, and equal or constant registers are not merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints, which source sign-off's SDC procedures and the grade scripts
set ::env(DESIGN_HOME) [pwd]
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates stay as instantiated, also those held open.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# So do the reset bypass multiplexers, so that a raw reset reaches nothing
# while scan_mode is low.
set bypasses [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]
puts "reset bypass multiplexers kept: [llength $bypasses]"
if {[llength $bypasses] == 0} {
  error "synth.tcl: no reset bypass multiplexer found in the RTL"
}
set_dont_touch $bypasses

# An ECO's synthesis builds the operators as the frozen release's run did,
# where they are unchanged, so that its netlist stays provable against the
# frozen layout. The choices have no effect on what a netlist computes.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort medium -stages $out_dir/stages {*}$like

# Results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -stored $out_dir/registers.tsv
report_choices > $out_dir/choices.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist $netlist
