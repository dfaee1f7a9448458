# FLOORPLAN
# No closed-end clock drivers, as released in 1.5: the channel buffer at the open end drives each macro
# clock pin up the whole channel.
set closed_end_drivers 0
