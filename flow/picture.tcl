# Layout picture

set level $::env(FLOW_LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$level/settings.tcl

# Read the flow platform's LEFs, as the stages do
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $sram_masters {
  set sram_lef $platform/lef/$sram.lef
  if {![file exists $sram_lef]} {
    set sram_lef $kit/sg13g2_sram/lef/$sram.lef
  }
  read_lef $sram_lef
}
foreach block_master $block_masters {
  read_lef $::env(FLOW_VIEWS)/$block_master.lef
}
read_def $::env(FLOW_DEF)

# Leave out the supply wires, which would hide the cells
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_OUT)
puts "picture: $::env(FLOW_OUT)"
