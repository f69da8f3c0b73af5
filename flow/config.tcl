# Flow settings by stage

# Routing layers
# Signals stay on Metal1 to Metal5 (Metal1 for cell pins), TopMetal1 carries the grid and TopMetal2 belongs to
# the chip.
set signal_layers Metal2-Metal5

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_stripe_width 2.0
set sram_stripe_pitch 20.0
set sram_stripe_offset 6.0

# Global placement
set place_density 0.60
set place_padding 1
set layer_adjustments {Metal2 0.30 Metal3 0.20 Metal4 0.20 Metal5 0.20}

# Repair and legalization
set tie_separation 5
set slew_margin 10
set cap_margin 10
