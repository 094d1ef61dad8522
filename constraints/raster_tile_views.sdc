# Raster tile constraints for timing views

# Leave out the port drivers
# write_timing_model would count the driving cell of the clock port into every arc, about 25 ps, and the top
# would then read hold at the tile's ports that much better than flat timing does.
set ::sdc_port_drivers 0
source [file join [file dirname [info script]] raster_tile.sdc]
