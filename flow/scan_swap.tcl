# Scan flop swap

source flow/setup.tcl
source flow/scan.tcl

# Swap each plain flop for its scan twin, keeping its name and nets
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, SCE on scan_en"

write_db $::env(FLOW_OUT)
