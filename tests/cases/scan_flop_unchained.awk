# ============================================================================
# scan_flop_unchained.awk : one chained scan flop made a plain flop
# ============================================================================

# u_aligner.align_data[100]_reg becomes a DFFHQN that keeps its D, CLK and
# QN and drops SE and SI. It is then off its chain although the listing
# still names it.
/^ *SDFH[^ ]* \\u_aligner\.align_data\[100\]_reg / {
  held = 1
}

held {
  statement = statement " " $0
  if ($0 !~ /;[ \t]*$/) {
    next
  }
  held = 0
  pins = ""
  rest = statement
  while (match(rest, /\.(CLK|D|QN)\([^)]*\)/)) {
    pins = pins (pins == "" ? "" : ",\n    ") substr(rest, RSTART, RLENGTH)
    rest = substr(rest, RSTART + RLENGTH)
  }
  print " DFFHQNx1_ASAP7_75t_R \\u_aligner.align_data[100]_reg  (" pins ");"
  next
}

{
  print
}
