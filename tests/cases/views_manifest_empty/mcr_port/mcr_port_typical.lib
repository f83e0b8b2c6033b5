stand-in for mcr_port_typical.lib
