# Registers changed by release 1.3

# Ring node
u_ring_node.xreq_toggle                      removed, because the request is now the level of xfer_wait
u_ring_node.ack_last                         added, holds the synchronized acknowledge of the cycle before so that only a rising acknowledge is seen
u_ring_node.xfer_wait                        cleared by a rising acknowledge in place of an acknowledge equal to the request toggle
u_ring_node.xfer_done                        set by a rising acknowledge in place of an acknowledge equal to the request toggle
u_ring_node.ring_out_data[*]                 loads the answer on a rising acknowledge in place of an acknowledge equal to the request toggle

# Register file
# The acknowledge keeps its place under a new name, written NEW=OLD.
u_registers.xack=u_registers.xack_toggle     rises with the answer and falls once the request has fallen, where it toggled with each answer
u_registers.u_request_sync.meta              samples the ring node's wait flag in place of the request toggle
u_registers.access_busy                      set by request_new, which now takes a high request with a low acknowledge
u_registers.register_answer                  follows request_new
u_registers.catalog_step                     follows cat_req, which follows request_new
u_registers.refused_next                     loaded on request_new
u_registers.shadow_write[*]                  follow request_new
u_registers.commit_pending                   set and cleared on request_new

# Catalog port of the matcher
u_matcher.address_q[*]                       the scan address waits while cat_req holds the catalog
u_matcher.issue_open_q                       closes after the last scan read, which waits while cat_req holds the catalog
u_matcher.capture_enable_q                   captures a catalog read on cat_req
u_matcher.read_valid_q                       follows the scan read, which waits on cat_req
u_matcher.state_q[0]                         leaves the initialization after its last write, which waits on cat_req
u_matcher.u_catalog.u_clock_gate.u_cell      the catalog SRAM's clock enable follows cat_req
u_matcher.u_catalog.u_macro.A_ADDR[*]        the catalog SRAM takes the ring address on cat_req
u_matcher.u_catalog.u_macro.A_DIN[*]         the catalog SRAM takes the ring data on cat_req
u_matcher.u_catalog.u_macro.A_MEN            the catalog SRAM is enabled on cat_req
u_matcher.u_catalog.u_macro.A_REN            the catalog SRAM reads on cat_req
u_matcher.u_catalog.u_macro.A_WEN            the catalog SRAM writes on cat_req
