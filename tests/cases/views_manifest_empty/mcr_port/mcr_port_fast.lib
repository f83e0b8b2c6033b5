stand-in for mcr_port_fast.lib
