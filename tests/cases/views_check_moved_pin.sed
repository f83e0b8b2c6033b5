# deliberate fault: the clock pin moves one track west and eg_valid becomes an input
# usage: sed -f tests/cases/views_check_moved_pin.sed build/views/mcr_port/mcr_port.lef > build/views-work/moved_pin.lef; scripts/views_check.py --port-lef build/views-work/moved_pin.lef
/^  PIN clk$/,/^  END clk$/ s/RECT .*/RECT  52.080 0 52.104 0.24 ;/
/^  PIN eg_valid$/,/^  END eg_valid$/ s/DIRECTION OUTPUT/DIRECTION INPUT/
