# Layout picture

set level $::env(FLOW_LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$level/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach block_master $block_masters {
  read_lef $::env(FLOW_VIEWS)/$block_master.lef
}
read_def $::env(FLOW_DEF)

# Leave out the supply wires, which would hide the cells
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_OUT)
puts "picture: $::env(FLOW_OUT)"
