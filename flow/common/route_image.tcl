# Picture of a routed level, without the supply nets
# Run as: IMAGE_ODB=... IMAGE_PNG=... IMAGE_RESOLUTION=um_per_pixel openroad -no_init -exit flow/common/route_image.tcl

read_db $::env(IMAGE_ODB)
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_PNG)
