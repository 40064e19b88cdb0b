# Placement picture of tcu

set build $::env(BUILD)/tcu
read_db $build/4_place.odb

# Hide the grid above M4 so that the cells show
save_image -width 1200 \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/reports/place.png

# Write a small copy for the README
save_image -width 640 \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/reports/place_small.png
