# Parasitics of the port nets of the routed chip, for scripts/port_nets.py
# Usage: PORT_NETS_DB=build/pnr/6_final.odb PORT_NETS_SPEF=OUT.spef $(PNR) scripts/port_nets.tcl

# The extraction counts the pad cells' own pad metal only once their timing views are read, and
# without them gives each port net about 0.04 pF in place of 1.6
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(PORT_NETS_DB)

# Signal ports only
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
    lappend port_nets [$net getName]
  }
}
if {[llength $port_nets] == 0} {
  error "port_nets: no signal ports in $::env(PORT_NETS_DB)"
}

# Same rules as the sign-off's extraction
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef -nets $port_nets $::env(PORT_NETS_SPEF)
puts "port_nets: [llength $port_nets] port nets written to $::env(PORT_NETS_SPEF)"
