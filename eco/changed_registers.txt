u_ring_node.ring_out_data[2]
