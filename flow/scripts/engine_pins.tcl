# every engine pin is on the north edge, facing the top's band
set_io_pin_constraint -region top:* -pin_names [get_ports *]
