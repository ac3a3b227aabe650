# Taps and end caps
#
# ASAP7 needs a tap within 30 um of every cell along both of its wells. Taps
# stand 25 um apart in a checkerboard, and every row segment, the short ones
# beside the macros too, ends in a tap cell, since the kit uses the tap cell as
# its end cap. Rows stop 2 um from each macro.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
