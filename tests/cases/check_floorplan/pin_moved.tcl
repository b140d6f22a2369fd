read_db $::env(INPUT)

# The last scan output leaves the east end of the north edge for the south edge.
place_pin -pin_name {scan_out[31]} -layer Metal4 -location {100 0} -force_to_die_boundary

write_def $::env(OUTPUT)
