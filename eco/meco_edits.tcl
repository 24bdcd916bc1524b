# Changed cones of the fixed base, each gate a spare cell. An input is
# {qn REGISTER} (the register's inverted output), {d REGISTER} (the net at
# its data input before the change), {port NAME} (behind its input buffer),
# {gate NAME}, low or high. Pins are taken in the order A B or A1 A2 B1 B2.

# Admission: DONE (state 6) counts as idle
gate state_high   NOR2  {qn u_dec_core.u_tree_ctrl.state[2]} {qn u_dec_core.u_tree_ctrl.state[1]}
gate admit_n      AOI22 {gate state_high} {qn u_dec_core.u_tree_ctrl.state[0]} {d u_dec_core.u_tree_ctrl.admit} high
gate admit_next   INV   {gate admit_n}
drive u_dec_core.u_tree_ctrl.admit admit_next

# ID low byte 0x02: a read of address 0 clears response[0] and sets
# response[1]. The read is decoded from the ring input in the header
# position: kind 2 (bits 15:14), hops 0 (13:10) and address 0 (9:0).
gate zero_0       NOR2  {port ring_in_data[0]} {port ring_in_data[1]}
gate zero_1       NOR2  {port ring_in_data[2]} {port ring_in_data[3]}
gate zero_2       NOR2  {port ring_in_data[4]} {port ring_in_data[5]}
gate zero_3       NOR2  {port ring_in_data[6]} {port ring_in_data[7]}
gate zero_4       NOR2  {port ring_in_data[8]} {port ring_in_data[9]}
gate zero_5       NOR2  {port ring_in_data[10]} {port ring_in_data[11]}
gate zero_6       NOR2  {port ring_in_data[12]} {port ring_in_data[13]}
gate read_n       NAND2 {port ring_in_valid} {port ring_in_data[15]}
gate zero_7       NOR2  {port ring_in_data[14]} {gate read_n}
gate header_n     NAND2 {qn u_ring_node.position[0]} {qn u_ring_node.position[1]}
gate pair_0       NAND2 {gate zero_0} {gate zero_1}
gate pair_1       NAND2 {gate zero_2} {gate zero_3}
gate pair_2       NAND2 {gate zero_4} {gate zero_5}
gate pair_3       NAND2 {gate zero_6} {gate zero_7}
gate quad_0       NOR2  {gate pair_0} {gate pair_1}
gate quad_1       NOR2  {gate pair_2} {gate pair_3}
gate frame_n      NAND2 {gate quad_0} {gate quad_1}
gate id_read      NOR2  {gate frame_n} {gate header_n}
gate bit0_n       OAI22 {gate frame_n} {gate header_n} {d u_ring_node.response[0]} low
gate bit0         INV   {gate bit0_n}
gate bit1_n       AOI22 {gate id_read} high {d u_ring_node.response[1]} high
gate bit1         INV   {gate bit1_n}
drive u_ring_node.response[0] bit0
drive u_ring_node.response[1] bit1
