# ROWS
# The kit needs no taps. Rows stop one halo short of every macro.
cut_rows -halo_width_x 10 -halo_width_y 10
