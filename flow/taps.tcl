# Tap cells

source flow/common.tcl
open_stage 3_pdn

# Taps at most 25 um apart, endcaps at every row end
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25 \
  -halo_width_x $keepout -halo_width_y $row_halo -row_min_width 14
global_connect

save_stage 4_taps
