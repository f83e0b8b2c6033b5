stand-in for mcr_port_physical.v
