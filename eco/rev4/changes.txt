# Metal revision 4: no reject at the first offer after a table load, and the busy bits of STATUS
# held through their done pulses, built from spare cells of island spare_6_2
#
# The island lies in the band between the st1 and st0 memories, as do the sequencer and the read
# multiplexer, so that no new wire has to cross a memory. Island spare_5_1, south of st1, was
# tried first: its wires to the north went round the memory's west end, 800 to 1,000 um each.
#
# Nets of revision 3's netlist that the change taps, found by their function:
#   net10047  table_busy through two inverters, whose wire ends at the read multiplexer
#   net9099   offer_valid through two buffers, at the sequencer
#   _29064_   the reject_pulse D input, from the nor4 _58239_
#   clknet_leaf_81__00685_  a free-running core_clk leaf beside the island, whose one load is the
#             sequencer's prefetch_fresh register
#   net7319   table_done through rebuffer7319
#   net4466   bist busy through rebuffer4466
#   _29075_   the BIST controller's done register through the inverter _58250_
#   _57610_, _57639_  the a22oi gates of the read multiplexer that put table_busy (B1) and bist
#             busy (B1) on STATUS bits 1 and 2, with the STATUS decode on B2
#   _28383_/_29898_, _28446_/_29896_, _28468_/_29895_  revision bits 0, 1 and 2, used and unused

net u_core.u_array.u_sequencer.prefetch_in_step
net u_core.u_array.u_sequencer.eco_offer_or_step_n
net u_core.u_array.u_sequencer.eco_in_step_next
net u_core.u_array.u_sequencer.eco_reject_n
net u_core.u_array.u_sequencer.eco_reject
net u_core.u_ctrl.u_regs.eco_table_end_n
net u_core.u_ctrl.u_regs.eco_status_table_busy
net u_core.u_ctrl.u_regs.eco_status_bist_busy

# prefetch in step, on a free-running core_clk leaf beside the island
disconnect spare_6_2_flop0 CLK
connect spare_6_2_flop0 CLK clknet_leaf_81__00685_
disconnect spare_6_2_flop0 RESET_B
connect spare_6_2_flop0 RESET_B spare_6_2_reset_n
disconnect spare_6_2_flop0 D
connect spare_6_2_flop0 D u_core.u_array.u_sequencer.eco_in_step_next
connect spare_6_2_flop0 Q u_core.u_array.u_sequencer.prefetch_in_step

# next state: no table load, and in step already or an offer now, as a NOR of NORs
disconnect spare_6_2_nor0 A
connect spare_6_2_nor0 A u_core.u_array.u_sequencer.prefetch_in_step
disconnect spare_6_2_nor0 B
connect spare_6_2_nor0 B net9099
connect spare_6_2_nor0 Y u_core.u_array.u_sequencer.eco_offer_or_step_n
disconnect spare_6_2_nor1 A
connect spare_6_2_nor1 A u_core.u_array.u_sequencer.eco_offer_or_step_n
disconnect spare_6_2_nor1 B
connect spare_6_2_nor1 B net10047
connect spare_6_2_nor1 Y u_core.u_array.u_sequencer.eco_in_step_next

# reject_pulse D: the old term and in step
disconnect spare_6_2_nand0 A
connect spare_6_2_nand0 A _29064_
disconnect spare_6_2_nand0 B
connect spare_6_2_nand0 B u_core.u_array.u_sequencer.prefetch_in_step
connect spare_6_2_nand0 Y u_core.u_array.u_sequencer.eco_reject_n
disconnect spare_6_2_inv0 A
connect spare_6_2_inv0 A u_core.u_array.u_sequencer.eco_reject_n
connect spare_6_2_inv0 Y u_core.u_array.u_sequencer.eco_reject
move u_core.u_array.u_sequencer.reject_pulse$_DFF_PN0_ D u_core.u_array.u_sequencer.eco_reject

# STATUS bit 1: table_busy or table_done. The o21ai keeps B1 on the tie-high, so it acts as a NOR.
disconnect spare_6_2_oai0 A1
connect spare_6_2_oai0 A1 net10047
disconnect spare_6_2_oai0 A2
connect spare_6_2_oai0 A2 net7319
disconnect spare_6_2_oai0 B1
connect spare_6_2_oai0 B1 spare_6_2_high0_net
connect spare_6_2_oai0 Y u_core.u_ctrl.u_regs.eco_table_end_n
disconnect spare_6_2_inv1 A
connect spare_6_2_inv1 A u_core.u_ctrl.u_regs.eco_table_end_n
connect spare_6_2_inv1 Y u_core.u_ctrl.u_regs.eco_status_table_busy
move _57610_ B1 u_core.u_ctrl.u_regs.eco_status_table_busy

# STATUS bit 2: bist busy or bist done, as a mux that passes busy while done is low and a 1 from
# the tie-high otherwise
disconnect spare_6_2_mux0 S
connect spare_6_2_mux0 S _29075_
disconnect spare_6_2_mux0 A1
connect spare_6_2_mux0 A1 net4466
disconnect spare_6_2_mux0 A0
connect spare_6_2_mux0 A0 spare_6_2_high0_net
connect spare_6_2_mux0 X u_core.u_ctrl.u_regs.eco_status_bist_busy
move _57639_ B1 u_core.u_ctrl.u_regs.eco_status_bist_busy

# revision 4: bits 0 and 1 move to their tielo, bit 2 to its tiehi
disconnect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_high L_HI
disconnect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_low L_LO
connect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_low L_LO _28383_
connect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_high L_HI _29898_
disconnect u_core.u_ctrl.u_regs.g_revision[1].u_revision.u_high L_HI
disconnect u_core.u_ctrl.u_regs.g_revision[1].u_revision.u_low L_LO
connect u_core.u_ctrl.u_regs.g_revision[1].u_revision.u_low L_LO _28446_
connect u_core.u_ctrl.u_regs.g_revision[1].u_revision.u_high L_HI _29896_
disconnect u_core.u_ctrl.u_regs.g_revision[2].u_revision.u_high L_HI
disconnect u_core.u_ctrl.u_regs.g_revision[2].u_revision.u_low L_LO
connect u_core.u_ctrl.u_regs.g_revision[2].u_revision.u_high L_HI _28468_
connect u_core.u_ctrl.u_regs.g_revision[2].u_revision.u_low L_LO _29895_
