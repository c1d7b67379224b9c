# Rows kept a halo away from every macro
source $::env(ICU_PLAN_TCL)
cut_rows -halo_width_x $::icu_halo -halo_width_y $::icu_halo
