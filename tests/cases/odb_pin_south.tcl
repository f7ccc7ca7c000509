# Move pix_in_valid from the west edge to the south edge
place_pin -pin_name pix_in_valid -layer Metal2 -location {1000 0} -pin_size {0.3 1.0} -force_to_die_boundary
