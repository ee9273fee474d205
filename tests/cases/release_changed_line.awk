# One line changed: the first standard cell of drive 1 in a netlist takes drive 2, or the first
# placed component of a DEF moves one site east. Exits 1 when no line was changed.

!changed && /^ +sg13g2_[a-z0-9]+_1 / {
  sub(/_1 /, "_2 ")
  changed = 1
}

!changed && match($0, /\+ PLACED \( -?[0-9]+/) {
  x = substr($0, RSTART + 11, RLENGTH - 11)
  $0 = substr($0, 1, RSTART + 10) (x + 480) substr($0, RSTART + RLENGTH)
  changed = 1
}

{ print }

END {
  if (!changed)
    exit 1
}
