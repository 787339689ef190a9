# Picture of a metal ECO's cells and nets

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Highlight every cell on the changed nets, given by name or by a cell that they join, in
# the area around them, with no wire, fill or row
set nets {}
foreach net [[ord::get_db_block] getNets] {
    foreach pattern $::env(PICTURE_NETS) {
        if {[string match $pattern [string map {\\ ""} [$net getName]]]} {
            lappend nets $net
        }
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(PICTURE_CELLS) {
        if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
}
set cells {}
foreach net $nets {
    foreach iterm [$net getITerms] {
        dict set cells [[$iterm getInst] getName] 1
    }
}
if {[dict size $cells] == 0} {
    puts "picture: no cell on the changed nets"
    exit 1
}
foreach name [dict keys $cells] {
    select -type Inst -name [string map {\\ "" [ \\[ ] \\]} $name] -highlight 0
}
puts "picture: [dict size $cells] cells on the changed nets"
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
