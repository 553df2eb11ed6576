source constraints/emt_way.func.sdc

# deliberate fault: a port that the way does not have
set_input_delay {*}$core -max 180 [get_ports req_missing]
