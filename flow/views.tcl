# Hand-off views of the routed chip. Each session loads one corner (VIEW_CORNER: slow, typ or
# fast), so that its timing model keeps that corner's own delays; the slow session also writes the
# abstract LEF, the netlist and the SPEF.
set_thread_count 4
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# Liberty of the one corner
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set pad_suffix [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_suffix.lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

if {$corner eq "slow"} {
  write_abstract_lef $views/wabash_corr.lef
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $views/wabash_corr.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $views/wabash_corr.spef
  file copy -force $::env(SDC_FILE) $views/wabash_corr.sdc
}

# Wires of the slow session's extraction, then the timing model
read_spef $views/wabash_corr.spef
write_timing_model $views/wabash_corr_$corner.lib
