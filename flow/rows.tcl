# Rows cut around the memories; the cut is the placement halo
cut_rows -halo_width_x $::env(SRAM_SIDE_HALO) -halo_width_y $::env(SRAM_CHANNEL_HALO)
