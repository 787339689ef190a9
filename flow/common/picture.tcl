# Layout picture

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins, without rows, supply straps or names, at the given
# microns per pixel
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Rows/asap7sc7p5t} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Instances/Names} false} \
    $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
