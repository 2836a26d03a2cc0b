s/assign transfer = ahb_hsel \& ahb_htrans\[1\] \& ahb_hready;/assign transfer = ahb_hsel \& ahb_htrans[1];/
