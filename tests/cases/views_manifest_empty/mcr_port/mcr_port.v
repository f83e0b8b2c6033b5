stand-in for mcr_port.v
