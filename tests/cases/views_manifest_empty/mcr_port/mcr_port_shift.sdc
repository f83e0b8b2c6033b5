stand-in for mcr_port_shift.sdc
