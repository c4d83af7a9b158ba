# Scan shift case: a copy of a real netlist with SE of scan flop number FLOP
# (default 1000) tied low, so the trace passes and exactly one chain must fail
BEGIN {
  if (FLOP == "")
    FLOP = 1000
}

/^ *SDFHx[0-9]_ASAP7_75t_/ {
  flops++
  if (flops == FLOP)
    target = 1
}

target && /\.SE\(/ {
  sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
  target = 0
  tied = 1
}

{ print }

END {
  if (!tied) {
    print "scan_se_low.awk: no scan flop " FLOP > "/dev/stderr"
    exit 1
  }
}
