u_csr.u_core.result_ack_delay[0]
u_csr.u_core.result_ack_delay[1]
u_csr.u_core.result_pending
u_csr.u_core.result_sent
