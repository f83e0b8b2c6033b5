stand-in for mcr_port_slow.lib
