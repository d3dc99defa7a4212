# no cell rows under the macros or within a halo of them
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
