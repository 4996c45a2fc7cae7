instance,master before,master after,change
u_fab.g_beat_latch\[0\].u_latch.u_cell,sg13g2_dllrq_1,moved
