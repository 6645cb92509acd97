u_csr.irq_state
u_row_warp.beat_data[127]
u_row_warp.sweep_saturated
