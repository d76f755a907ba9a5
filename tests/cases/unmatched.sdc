create_clock -name ck_mc -period 1176.5 [get_ports ck_mc]
# mesh_req_hdrx matches no port, and no cell is named nothing_here
set_input_delay 100 -clock ck_mc [get_ports {mesh_req_valid mesh_req_hdrx*}]
set_false_path -to [get_pins nothing_here/D]
