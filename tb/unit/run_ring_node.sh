#!/bin/bash
# usage: tb/unit/run_ring_node.sh [rtl|top106]
# SIMULATE holds the simulator's command line for top ring_node_tb with the cell models (tools/checks.mk).
# exits 0 when the bench passes, 2 when it fails, 1 when it cannot run
set -uo pipefail
cd "$(dirname "$0")/../.."
version=${1:-rtl}
out=${UNIT_BUILD:-build/unit}
mkdir -p $out

if [ -z "${SIMULATE:-}" ]; then
  echo "SIMULATE is not set" >&2
  exit 1
fi

# top 106: the acknowledge term stuck at 1 in the request condition of the held write
node=rtl/lane/ring_node.sv
case $version in
  rtl)
    ;;
  top106)
    node=$out/ring_node_top106.sv
    perl -pe 's/(else if \(held_full & ~request & )~acknowledge_ring\)/${1}1'"'"'b1)/' rtl/lane/ring_node.sv > $node
    changed=$(diff rtl/lane/ring_node.sv $node | grep -c '^>' || true)
    if [ "$changed" -ne 1 ] || ! grep -q 'held_full & ~request & 1'"'"'b1' $node; then
      echo "mutation not applied to the copy" >&2
      exit 1
    fi
    ;;
  *)
    echo "unknown version $version" >&2
    exit 1
    ;;
esac

log=$out/ring_node_$version.log
timeout 120 $SIMULATE rtl/common/clock_gate.sv rtl/common/sync_2ff.sv $node tb/unit/ring_node_tb.sv > $log 2>&1
status=$?
grep -E '^BENCH' $log || tail -n 5 $log
if [ $status -eq 0 ] && [ "$(tail -n 1 $log)" = "BENCH PASS" ]; then
  exit 0
elif grep -q '^BENCH FAIL' $log; then
  exit 2
fi
echo "the bench did not run to a verdict (exit $status), see $log" >&2
exit 1
