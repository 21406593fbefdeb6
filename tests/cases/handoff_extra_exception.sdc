
# Hand-off exception that sign-off does not have
set_false_path -from [get_ports {ahb_hsel}]
