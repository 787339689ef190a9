# Global route adjustments

# Leave the layers a smaller reserve than the platform's 25%. M6 is the only horizontal
# layer over the register files, so every net between two channels crosses a column on
# it, and with the stock reserve the columns showed an overflow of up to 2 tracks a gcell
# that detailed routing did not need.
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
