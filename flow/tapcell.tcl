# Rows are cut 10 um around each macro, so the narrow gaps inside the macro
# rows keep no rows and no supply rails that the straps cannot reach.
cut_rows -halo_width_x 10 -halo_width_y 10
