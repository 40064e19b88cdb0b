# Tap cells of tcu

set build $::env(BUILD)/tcu
read_db $build/2_3_macros.odb

# Cut the rows under the macros and their halos, then tap every row
# The kit's limit is 30 um from a tap along each well. A 25 um checkerboard
# keeps the short rows beside the macros within it, since every row segment
# starts and ends with a tap.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 5 -halo_width_y 5

write_db $build/2_floorplan.odb
