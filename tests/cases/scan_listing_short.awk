# ============================================================================
# scan_listing_short.awk : chain 2 listed one flop short
# ============================================================================

# Drops the 100th flop of chain 2 and lowers its count to match, so the
# listing reads cleanly but disagrees with the netlist.
/^chain / {
  chain = $2
  member = 0
  if (chain == 2) {
    $4 = $4 - 1
  }
  print
  next
}

{
  member++
  if (chain == 2 && member == 100) {
    next
  }
  print
}
