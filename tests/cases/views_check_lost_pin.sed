# deliberate fault: u_port3 loses its cr_load connection
# usage: sed -f tests/cases/views_check_lost_pin.sed build/views/mcr_top/mcr_top.v > build/views-work/lost_pin.v; scripts/views_check.py --top-netlist build/views-work/lost_pin.v
/^ mcr_port u_port3 (/,/);$/ { /^ *\.cr_load(/d }
