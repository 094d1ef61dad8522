# Raster partition constraints for timing views

# Leave out the port drivers
# write_timing_model would count the driving cell of the clock port into every arc, and the chip would then
# read hold at the partition's ports better than flat timing does.
set ::sdc_port_drivers 0
source [file join [file dirname [info script]] raster_partition.sdc]
