# Rows stop one keep-out ring short of every SRAM, so no cell lands against a macro edge and the
# short rows between neighbouring macros disappear. IHP needs no tap cells.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
