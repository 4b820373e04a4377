#!/usr/bin/env bash
# Scan shift inputs
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAIN_ORDER WORK_DIR" >&2
  exit 2
fi
netlist=$1
chain_order=$2
work_dir=$3
chains=16

# Check the inputs
for file in "$netlist" "$chain_order"; do
  if [ ! -s "$file" ]; then
    echo "scan_shift: FAIL, $file is missing or empty"
    exit 1
  fi
done
echo "scan_shift: netlist $netlist"
echo "scan_shift: chain order $chain_order"

# Count flops and lockup latches per chain
# Lines read "chain position instance clock edge", and a lockup latch has the edge "latch".
mkdir -p "$work_dir"
awk -v chains=$chains -v table="$work_dir/chains.hex" '
  /^#/ || NF < 5 { next }
  {
    if ($1 !~ /^[0-9]+$/ || $1 >= chains) { bad = 1; next }
    if ($5 == "latch") latches[$1]++; else flops[$1]++
    if ($5 != "latch") total++
  }
  END {
    if (bad) { print "scan_shift: FAIL, the chain order names a chain outside 0 to " chains - 1; exit 1 }
    for (c = 0; c < chains; c++) {
      if (flops[c] == 0) { print "scan_shift: FAIL, chain " c " has no flops"; exit 1 }
      printf "%08x\n", flops[c] > table
    }
    for (c = 0; c < chains; c++) printf "%08x\n", latches[c] + 0 > table
    printf "scan_shift: %d chains, %d flops in the chain order\n", chains, total
  }' "$chain_order"
echo "scan_shift: expected lengths in $work_dir/chains.hex"
