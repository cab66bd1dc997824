# Registers changed by release 1.4

# Ring node
# The two flops of the third and fourth acknowledge stages take the request's age, written NEW=OLD.
u_ring_node.request_off_last=u_ring_node.ack_sync    takes the inverse of the active request in place of the acknowledge of the second stage
u_ring_node.request_held=u_ring_node.ack_last        holds a request that stood for two edges in place of the acknowledge of the cycle before
u_ring_node.xfer_wait                                cleared by the acknowledge level of a request that stood for two edges, and set by a read only as byte 3 arrives
u_ring_node.xfer_done                                set by the acknowledge level of a request that stood for two edges
u_ring_node.xfer_refused                             decided for a read only as byte 3 arrives
u_ring_node.ring_out_data[*]                         loads the answer on the acknowledge level of a request that stood for two edges
