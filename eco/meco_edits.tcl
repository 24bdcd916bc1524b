# Changed cones of the fixed base, each gate a spare cell. An input is
# {qn REGISTER} (the register's inverted output), {d REGISTER} (the net at
# its data input before the change), {driver REGISTER PIN} (the net at a pin
# of the cell that drives the register's data input, before the change),
# {gate NAME}, low or high. Pins are taken
# in the order A B or A1 A2 B1 B2. A gate drives a register's data input
# (drive) or a pin of the cell that drives it (rewire).

# Admission: DONE (state 6) counts as idle. The admission register's data
# input net runs on M5 and M6, so it is kept, and the OR goes into the AND
# term of its AO221 that holds state[2]: (a1 | done) & (a2 | done).
expect u_dec_core.u_tree_ctrl.admit AO221x1_* A1 {qn u_dec_core.u_tree_ctrl.state[2]}
gate state_high   NOR2  {qn u_dec_core.u_tree_ctrl.state[2]} {qn u_dec_core.u_tree_ctrl.state[1]}
gate upper_n      AOI22 {gate state_high} {qn u_dec_core.u_tree_ctrl.state[0]} {driver u_dec_core.u_tree_ctrl.admit A1} high
gate upper        INV   {gate upper_n}
gate lower_n      AOI22 {gate state_high} {qn u_dec_core.u_tree_ctrl.state[0]} {driver u_dec_core.u_tree_ctrl.admit A2} high
gate lower        INV   {gate lower_n}
rewire u_dec_core.u_tree_ctrl.admit A1 upper
rewire u_dec_core.u_tree_ctrl.admit A2 lower

# ID low byte 0x02: a read of address 0 clears response[0] and sets
# response[1]. Bit 30 is set in ID alone, so response[30] loads the address
# decode, and the OAI21 at its data input takes ~(take_read & address == 0)
# on B. That net serves both bits: d0 & id_n and d1 | ~id_n.
expect u_ring_node.response[30] OAI21x1_* A1 {qn u_ring_node.response[30]}
gate bit0_n       NAND2 {d u_ring_node.response[0]} {driver u_ring_node.response[30] B}
gate bit0         INV   {gate bit0_n}
gate bit1_old_n   INV   {d u_ring_node.response[1]}
gate bit1         NAND2 {gate bit1_old_n} {driver u_ring_node.response[30] B}
drive u_ring_node.response[0] bit0
drive u_ring_node.response[1] bit1
