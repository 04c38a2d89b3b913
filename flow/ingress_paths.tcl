# the path from the in_valid pin into in_ready's register, which make slack
# names on release 2.1's layout and on the change's
set named_paths {
    in_valid_to_in_ready func {-from [get_ports in_valid] -to [get_pins {u_ingress.in_ready$_DFF_P_/D}]}
}
