# Scan flops in place of plain flops
# Each flop is rebuilt under its own name with the scan twin, and keeps its nets. The shift
# enable goes to every SCE pin now; the chains reach the SCD pins after the first placement.

set scan_enable [[[ord::get_db_block] findInst u_pad_scan_en] findITerm p2c]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create [ord::get_db_block] scan_en_core]
  $scan_enable connect $scan_enable_net
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [ord::get_db_block] [$db findMaster [dict get $scan_twins $plain]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
