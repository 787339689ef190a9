# Picture of the ECO's cells in the routed block

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Highlight the added cells and draw the strip around them, without wires, fill or rows
select -type Inst -name eco_* -highlight 0
select -type Inst -name {u_regfile.threshold_hold*} -highlight 0
select -type Inst -name {u_epoch_scan.held_sample*} -highlight 0
select -type Inst -name {u_epoch_scan.set_pending*} -highlight 0
save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) \
    -display_option {{Rows/asap7sc7p5t} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Misc/Instances/Names} false} \
    $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
exit
