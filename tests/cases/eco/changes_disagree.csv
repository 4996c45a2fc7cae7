instance,master before,master after,change
u_fab.g_beat_latch\[0\].u_latch.u_cell,sg13g2_dllrq_1,sg13g2_dllrq_2,resized
FILLER_eco_0,,sg13g2_fill_2,added
