# Picture of an ECO's routed DEF, drawn by openroad: the whole outline, or
# the region that ECO_IMAGE_AREA gives in um

foreach lef $::env(ECO_IMAGE_LEFS) { read_lef $lef }
read_def $::env(ECO_IMAGE_DEF)

set area {}
if {[info exists ::env(ECO_IMAGE_AREA)] && $::env(ECO_IMAGE_AREA) ne ""} {
    set area [list -area $::env(ECO_IMAGE_AREA)]
}
save_image -resolution $::env(ECO_IMAGE_RESOLUTION) {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(ECO_IMAGE)
