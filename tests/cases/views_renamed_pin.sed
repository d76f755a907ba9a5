# mesh_req_valid of the abstract gets a name that the models lack
s/^  PIN mesh_req_valid$/  PIN mesh_req_vaild/
s/^  END mesh_req_valid$/  END mesh_req_vaild/
