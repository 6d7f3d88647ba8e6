# ============================================================================
# bank_read_tap.awk : a buffer hung on the first bank's bit 0
# ============================================================================

# rd_out is written from bit 255 down, so the last net of the first bank's
# concatenation is bit 0.
/^ *fakeram7_64x256 / && !found {
  in_bank = 1
}

in_bank && /\.rd_out\(\{/ {
  in_read = 1
}

in_read {
  net = $0
  sub(/^ *(\.rd_out\(\{)?/, "", net)
  if (net ~ /\}/) {
    sub(/ *\}.*$/, "", net)
    tap = net
    found = 1
    in_bank = 0
    in_read = 0
  }
}

/^endmodule/ && found {
  print " BUFx2_ASAP7_75t_R bank_read_tap (.A(" tap " ),"
  print "    .Y());"
}

{
  print
}
