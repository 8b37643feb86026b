# keep-out around the macros
cut_rows -halo_width_x 4.8 -halo_width_y 7.56
