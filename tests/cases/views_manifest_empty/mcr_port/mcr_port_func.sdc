stand-in for mcr_port_func.sdc
