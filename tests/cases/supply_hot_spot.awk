# Applied to a copy of a sign-off run's ir files: the first segment of each net carries 1 A,
# and every pin sags by 30 mV towards the other rail
BEGIN {
  FS = ","
  OFS = ","
}

FNR == 1 {
  current = ($1 == "Node0 Layer")
  print
  next
}

current && FNR == 2 {
  $7 = "1.000e+00"
}

!current {
  $6 = sprintf("%.6f", $6 > 0.6 ? $6 - 0.030 : $6 + 0.030)
}

{
  print
}
