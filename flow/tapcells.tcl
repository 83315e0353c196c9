# Well taps and end caps
# Rows stop 1 um from every macro (the halo), and the 25 um spacing keeps each
# cell within the kit's 30 um of a tap. Pin channels were sized so that no row
# piece beside a macro is too short to hold a tap.

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1 -halo_width_y 1
