# Bad case for the placed-design check: a port that rast_part does not have
set_false_path -from [get_ports tri_spare]
