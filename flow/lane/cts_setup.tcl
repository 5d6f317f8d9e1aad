# Clock tree set-up

# The platform's clock wire (51 ohm/um) is far above M5's, where the trunks run.
set_wire_rc -clock -layer M5

# scan_en tree
# scan_en is held at 0 in the flow's constraints, so no repair would look after
# the tree that stitching built. It is kept as it is.
set_dont_touch [get_cells scan_en_buffer_*]
set_dont_touch [get_nets {scan_en scan_en_*}]
