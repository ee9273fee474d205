# Swap the ports of the sort_out[2] and sort_out[3] pads in a copy of a DEF
/^ *- sort_out\[[23]\] /{
  s/( PIN sort_out\[2\] )/( PIN swapped_port )/
  s/( PIN sort_out\[3\] )/( PIN sort_out[2] )/
  s/( PIN swapped_port )/( PIN sort_out[3] )/
}
