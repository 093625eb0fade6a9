source constraints/fre_flow.sdc
set_false_path -from [get_ports in_no_such_port]
