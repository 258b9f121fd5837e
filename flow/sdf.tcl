# SDF of a routed database at one corner (SDF_CORNER: slow or fast), for netlist simulation
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(SDF_CORNER)
set sdf_file $::env(SDF_FILE)

set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set pad_suffix [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# Liberty of one corner only: with two corners loaded, the written delays mix
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_suffix.lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}

read_db $::env(SDF_DB)

# Port drives and loads as in timing, with the routed tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Bond pads off their nets, as in the final stage's timing: the extraction would price each one as
# six stacked plates, about 1.6 pF on every port. The database is not written again.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    set net [[$inst findITerm pad] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      [$inst findITerm pad] disconnect
    }
  }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_parasitic_annotation

file mkdir [file dirname $sdf_file]

# Reset and set arcs, which the timer leaves out, would otherwise hold 0 in the file
write_sdf -divider / -digits 4 -compute_unused_arcs $sdf_file

# Figures to compare between corners
report_clock_latency -digits 3
puts "SDF: $corner corner written to $sdf_file"
