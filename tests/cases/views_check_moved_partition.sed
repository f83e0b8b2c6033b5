# deliberate fault: u_port5 stands at the bottom edge of the die in the layout
# usage: sed -f tests/cases/views_check_moved_partition.sed build/flow/mcr_top/results/asap7/mcr_top/base/6_final.def > build/views-work/moved_partition.def; scripts/views_check.py --top-def build/views-work/moved_partition.def
/^ *- u_port5 mcr_port / s/( \([0-9]*\) [0-9]* )/( \1 0 )/
