# Release 1.3, metal revision 2: ENABLE_IGNORED (STATUS bit 12) and its interrupt enable
# (IRQ_ENABLE bit 12), built from spare cells of islands spare_6_1 and spare_read
#
# Nets of the base netlist that the change taps, found by their function:
#   _21569_  ~(~write_addr[2] & write_addr[3])
#   _21200_  write_strobe & ~write_addr[5] & ~write_addr[6]
#   _01667_  ~write_addr[4] & ~write_addr[5] & ~write_addr[6]
#   _28058_  ~(write_strobe & write_addr == 0x02), the STATUS write
#   _24620_  write_addr[0] & write_addr[1] & ~write_addr[2] & ~write_addr[3]
#   _28380_  request_addr == 0x02
#   _28571_  request_addr == 0x03
#   _28636_  hook of read data bit 12, on u_read_spare.u_tie
#   _29893_  hook of the interrupt register's input, on u_irq_spare.u_tie
#   _28383_, _29898_  revision bit 0, used and unused
#   _28446_, _29896_  revision bit 1, used and unused

net u_core.u_ctrl.u_regs.enable_ignored_flag
net u_core.u_ctrl.u_regs.enable_ignored_next
net u_core.u_ctrl.u_regs.irq_enable_ignored
net u_core.u_ctrl.u_regs.irq_enable_ignored_next
net u_core.u_ctrl.u_regs.eco_ignored_write
net u_core.u_ctrl.u_regs.eco_set_n
net u_core.u_ctrl.u_regs.eco_high_address
net u_core.u_ctrl.u_regs.eco_write_status
net u_core.u_ctrl.u_regs.eco_clear_n
net u_core.u_ctrl.u_regs.eco_hold_n
net u_core.u_ctrl.u_regs.eco_irq_enable_low_n
net u_core.u_ctrl.u_regs.eco_write_irq_enable
net u_core.u_ctrl.u_regs.eco_read_status_n
net u_core.u_ctrl.u_regs.eco_read_enable_n
net u_core.u_ctrl.u_regs.eco_read_term
net u_core.u_ctrl.u_regs.eco_irq_term
net u_core.u_ctrl.u_regs.u_read_spare.tie_unused
net u_core.u_ctrl.u_regs.u_irq_spare.tie_unused

# flag register, on a free-running core_clk leaf beside the island
disconnect spare_6_1_flop0 CLK
connect spare_6_1_flop0 CLK clknet_leaf_78__00685_
disconnect spare_6_1_flop0 RESET_B
connect spare_6_1_flop0 RESET_B spare_6_1_reset_n
disconnect spare_6_1_flop0 D
connect spare_6_1_flop0 D u_core.u_ctrl.u_regs.enable_ignored_next
connect spare_6_1_flop0 Q u_core.u_ctrl.u_regs.enable_ignored_flag

# enable register
disconnect spare_6_1_flop1 CLK
connect spare_6_1_flop1 CLK clknet_leaf_78__00685_
disconnect spare_6_1_flop1 RESET_B
connect spare_6_1_flop1 RESET_B spare_6_1_reset_n
disconnect spare_6_1_flop1 D
connect spare_6_1_flop1 D u_core.u_ctrl.u_regs.irq_enable_ignored_next
connect spare_6_1_flop1 Q u_core.u_ctrl.u_regs.irq_enable_ignored

# enable: an IRQ_ENABLE write loads write_data[12]
# The write is decoded anew, because the base's decode of it (_28701_) already drives eight
# pins. The a21oi keeps B1 on its tie, so it acts as a NAND.
disconnect spare_read_aoi0 A1
connect spare_read_aoi0 A1 _24620_
disconnect spare_read_aoi0 A2
connect spare_read_aoi0 A2 _21200_
connect spare_read_aoi0 Y u_core.u_ctrl.u_regs.eco_irq_enable_low_n
disconnect spare_read_nor0 A
connect spare_read_nor0 A u_core.u_ctrl.u_regs.eco_irq_enable_low_n
disconnect spare_read_nor0 B
connect spare_read_nor0 B u_core.u_ctrl.u_regs.eco_high_address
connect spare_read_nor0 Y u_core.u_ctrl.u_regs.eco_write_irq_enable
disconnect spare_6_1_mux0 S
connect spare_6_1_mux0 S u_core.u_ctrl.u_regs.eco_write_irq_enable
disconnect spare_6_1_mux0 A0
connect spare_6_1_mux0 A0 u_core.u_ctrl.u_regs.irq_enable_ignored
disconnect spare_6_1_mux0 A1
connect spare_6_1_mux0 A1 u_core.u_ctrl.write_data[12]
connect spare_6_1_mux0 X u_core.u_ctrl.u_regs.irq_enable_ignored_next

# flag set: a CHANNEL_ENABLE write (0x08 to 0x0B) with table_valid low
disconnect spare_6_1_nor0 A
connect spare_6_1_nor0 A u_core.u_ctrl.u_regs.table_valid
disconnect spare_6_1_nor0 B
connect spare_6_1_nor0 B _21569_
connect spare_6_1_nor0 Y u_core.u_ctrl.u_regs.eco_ignored_write
disconnect spare_6_1_nand0 A
connect spare_6_1_nand0 A _21200_
disconnect spare_6_1_nand0 B
connect spare_6_1_nand0 B u_core.u_ctrl.u_regs.eco_ignored_write
connect spare_6_1_nand0 Y u_core.u_ctrl.u_regs.eco_set_n
disconnect spare_6_1_inv0 A
connect spare_6_1_inv0 A _01667_
connect spare_6_1_inv0 Y u_core.u_ctrl.u_regs.eco_high_address

# flag clear: a STATUS write with write_data[12] high
disconnect spare_6_1_inv1 A
connect spare_6_1_inv1 A _28058_
connect spare_6_1_inv1 Y u_core.u_ctrl.u_regs.eco_write_status
disconnect spare_6_1_nand1 A
connect spare_6_1_nand1 A u_core.u_ctrl.u_regs.eco_write_status
disconnect spare_6_1_nand1 B
connect spare_6_1_nand1 B u_core.u_ctrl.write_data[12]
connect spare_6_1_nand1 Y u_core.u_ctrl.u_regs.eco_clear_n

# flag next state: set, or held unless cleared
disconnect spare_6_1_aoi0 A1
connect spare_6_1_aoi0 A1 u_core.u_ctrl.u_regs.enable_ignored_flag
disconnect spare_6_1_aoi0 A2
connect spare_6_1_aoi0 A2 u_core.u_ctrl.u_regs.eco_clear_n
connect spare_6_1_aoi0 Y u_core.u_ctrl.u_regs.eco_hold_n
disconnect spare_6_1_oai0 A1
connect spare_6_1_oai0 A1 u_core.u_ctrl.u_regs.eco_set_n
disconnect spare_6_1_oai0 A2
connect spare_6_1_oai0 A2 u_core.u_ctrl.u_regs.eco_high_address
disconnect spare_6_1_oai0 B1
connect spare_6_1_oai0 B1 u_core.u_ctrl.u_regs.eco_hold_n
connect spare_6_1_oai0 Y u_core.u_ctrl.u_regs.enable_ignored_next

# read data bit 12: STATUS reads the flag, IRQ_ENABLE the enable
# The o21ai keeps A2 on its tie, so it acts as a NAND of the two terms, and a buf_4 drives the
# wire to the hook, which lies some 250 um from the read decode.
disconnect spare_read_nand0 A
connect spare_read_nand0 A _28380_
disconnect spare_read_nand0 B
connect spare_read_nand0 B u_core.u_ctrl.u_regs.enable_ignored_flag
connect spare_read_nand0 Y u_core.u_ctrl.u_regs.eco_read_status_n
disconnect spare_read_nand1 A
connect spare_read_nand1 A _28571_
disconnect spare_read_nand1 B
connect spare_read_nand1 B u_core.u_ctrl.u_regs.irq_enable_ignored
connect spare_read_nand1 Y u_core.u_ctrl.u_regs.eco_read_enable_n
disconnect spare_read_oai0 A1
connect spare_read_oai0 A1 u_core.u_ctrl.u_regs.eco_read_status_n
disconnect spare_read_oai0 B1
connect spare_read_oai0 B1 u_core.u_ctrl.u_regs.eco_read_enable_n
connect spare_read_oai0 Y u_core.u_ctrl.u_regs.eco_read_term
disconnect spare_read_buf0 A
connect spare_read_buf0 A u_core.u_ctrl.u_regs.eco_read_term
disconnect u_core.u_ctrl.u_regs.u_read_spare.u_tie L_LO
connect u_core.u_ctrl.u_regs.u_read_spare.u_tie L_LO u_core.u_ctrl.u_regs.u_read_spare.tie_unused
connect spare_read_buf0 X _28636_

# interrupt term: flag and enable, through the mux with A0 on its tie, and a buf_4 for the wire
# of some 900 um to the interrupt register
disconnect spare_read_mux0 S
connect spare_read_mux0 S u_core.u_ctrl.u_regs.enable_ignored_flag
disconnect spare_read_mux0 A1
connect spare_read_mux0 A1 u_core.u_ctrl.u_regs.irq_enable_ignored
connect spare_read_mux0 X u_core.u_ctrl.u_regs.eco_irq_term
disconnect spare_read_buf1 A
connect spare_read_buf1 A u_core.u_ctrl.u_regs.eco_irq_term
disconnect u_core.u_ctrl.u_regs.u_irq_spare.u_tie L_LO
connect u_core.u_ctrl.u_regs.u_irq_spare.u_tie L_LO u_core.u_ctrl.u_regs.u_irq_spare.tie_unused
connect spare_read_buf1 X _29893_

# revision 2: bit 0 moves from its tiehi to its tielo, bit 1 the other way
disconnect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_high L_HI
disconnect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_low L_LO
connect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_low L_LO _28383_
connect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_high L_HI _29898_
disconnect u_core.u_ctrl.u_regs.g_revision[1].u_revision.u_low L_LO
disconnect u_core.u_ctrl.u_regs.g_revision[1].u_revision.u_high L_HI
connect u_core.u_ctrl.u_regs.g_revision[1].u_revision.u_high L_HI _28446_
connect u_core.u_ctrl.u_regs.g_revision[1].u_revision.u_low L_LO _29896_
