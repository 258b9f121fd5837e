# Hand-off views of the routed chip. Each session loads one corner (VIEW_CORNER: slow, typ or
# fast), so that its timing model keeps that corner's own delays and wires; the slow session also
# writes the abstract LEF, the netlist and the hand-off SDC.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set design wabash_corr
if {[info exists ::env(DESIGN_NAME)]} {
  set design $::env(DESIGN_NAME)
}
file mkdir $views

# Files of the one corner
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set pad_suffix [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Sign-off's extraction of this corner. Its capacitance is scaled by 1.12 at slow and 0.88 at fast,
# and its resistance is nominal at every corner. A missing file stops the run, because a model
# timed with another corner's wires would pass for this one.
if {![info exists ::env(VIEWS_SPEF_DIR)]} {
  error "views: VIEWS_SPEF_DIR is not set (the folder of sign-off's parasitics)"
}
set corner_spef $::env(VIEWS_SPEF_DIR)/$cell_suffix.spef
if {![file isfile $corner_spef]} {
  error "views: no $corner SPEF $corner_spef; run sign-off on this layout first"
}

# Liberty
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_suffix.lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}

read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints of the timing model
# write_timing_model adds the driving cell of the clock port to every arc, so the model is
# written from a run-time copy of the SDC without its set_driving_cell lines. A continued
# set_driving_cell line would leave half a command behind, so it stops the run.
set sdc_file [open $::env(SDC_FILE)]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set driving_cell_lines [lsearch -all -inline -regexp $sdc_lines {^\s*set_driving_cell\s}]
if {[lsearch -regexp $driving_cell_lines {\\\s*$}] >= 0} {
  error "views: a set_driving_cell line in $::env(SDC_FILE) continues on the next line"
}
set model_lines [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}]
set model_sdc $views/func_model.sdc
set model_file [open $model_sdc w]
puts -nonewline $model_file [join $model_lines "\n"]
close $model_file

# The routed tree is timed, as the flow does once it is built
set ::clock_tree_built 1
read_sdc $model_sdc

if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $views/$design.v
  file copy -force $::env(SDC_FILE) $views/$design.sdc
}

# Wires of this corner, then the timing model. Sign-off's SPEF holds no special nets, so the nets
# from the pads to the bond pads carry pin loads only, here as in sign-off's timing.
file copy -force $corner_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
report_parasitic_annotation
write_timing_model $views/${design}_$corner.lib

# Supplies of the model
# The model is written with every supply at the core's voltage. Each supply takes the voltage that
# the pad library of this corner gives the rail of the same name, so IOVDD reads the pad ring's.
set pad_file [open $kit/sg13g2_io/lib/sg13g2_io_$pad_suffix.lib]
set pad_voltages [dict create]
foreach {match name volts} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)} [read $pad_file]] {
  dict set pad_voltages [string tolower $name] $volts
}
close $pad_file

set model_path $views/${design}_$corner.lib
set model_file [open $model_path]
set model_text [read $model_file]
close $model_file
set supplies_set 0
set rewritten {}
foreach line [split $model_text "\n"] {
  if {[regexp {^(\s*voltage_map\s*\(\s*"?)(\w+)("?\s*,\s*)[-0-9.eE+]+(\s*\).*)$} $line match head name comma tail]} {
    set key [string tolower $name]
    if {![dict exists $pad_voltages $key]} {
      error "views: supply $name of the model has no voltage in the $corner pad library"
    }
    set line "$head$name$comma[dict get $pad_voltages $key]$tail"
    incr supplies_set
  }
  lappend rewritten $line
}
if {$supplies_set == 0} {
  error "views: the $corner model has no voltage_map"
}
set model_file [open $model_path w]
puts -nonewline $model_file [join $rewritten "\n"]
close $model_file
puts "views: $supplies_set supply voltages of the $corner model set from the pad library: $pad_voltages"
