# Tile: restart the sample counter on applied epochs only, once one has been applied
# Spare cluster 2_1, in quarter 1. INSTANCE PIN LEAVES_NET JOINS_NET.

# Open the spare clock of quarter 1
spare_quarter1_register D spare_quarter1_low spare_quarter1_high

# Note the first applied epoch since reset in spare_2_1_flop0
spare_2_1_nand0 A spare_2_1_low0 u_port.port_strobe
spare_2_1_nand0 B spare_2_1_low0 u_port.port_load
spare_2_1_nand0 Y - eco_applied_strobe_n
spare_2_1_nand1 A spare_2_1_low0 eco_applied_strobe_n
spare_2_1_nand1 B spare_2_1_low0 eco_epoch_applied_n
spare_2_1_nand1 Y - eco_epoch_applied_next
spare_2_1_flop0 D spare_2_1_low2 eco_epoch_applied_next
# Reset it with the counter strobe register that it feeds, whose reset
# branch stands beside the cluster in every layout
spare_2_1_flop0 RESET_B spare_2_1_high @u_port.counter_strobe$_DFF_PN0_/RESET_B
spare_2_1_flop0 Q_N - eco_epoch_applied_n

# Clear the counter on an applied strobe, or on any strobe before the first
spare_2_1_oai0 A1 spare_2_1_low2 u_port.port_load
spare_2_1_oai0 A2 spare_2_1_low2 eco_epoch_applied_n
spare_2_1_oai0 B1 spare_2_1_low2 u_port.port_strobe
spare_2_1_oai0 Y - eco_counter_clear_n
spare_2_1_inv0 A spare_2_1_low1 eco_counter_clear_n
spare_2_1_inv0 Y - eco_counter_clear
u_port.counter_strobe$_DFF_PN0_ D @u_port.counter_strobe$_DFF_PN0_/D eco_counter_clear
