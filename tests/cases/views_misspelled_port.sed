# The first budget of mesh_req_valid names a port that the block lacks
0,/get_ports {mesh_req_valid}/s//get_ports {mesh_req_vaild}/
