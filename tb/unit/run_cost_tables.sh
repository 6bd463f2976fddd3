#!/bin/bash
# usage: tb/unit/run_cost_tables.sh [rtl|lane8|lane105]
# SIMULATE holds the simulator's command line for top cost_tables_tb with the cell models (tools/checks.mk).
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

# lane 8: an end-of-block write also sets bit 15 of SKIP[0]
# lane 105: the DC sign condition stuck at 1, so an unmapped table address writes DCSIGN
tables=rtl/lane/cost_tables.sv
case $version in
  rtl)
    ;;
  lane8)
    tables=$out/cost_tables_lane8.sv
    perl -pe 's/(eob_cost\[write_address\[3:0\]\] <= write_data\[15:0\];)/$1 skip_cost[0][15] <= 1'"'"'b1;/' \
      rtl/lane/cost_tables.sv > $tables
    pattern="skip_cost[0][15] <= 1'b1;"
    ;;
  lane105)
    tables=$out/cost_tables_lane105.sv
    perl -pe 's/else if \(write_address\[7:1\] == 7'"'"'h21\)/else if (1'"'"'b1)/' rtl/lane/cost_tables.sv > $tables
    pattern="else if (1'b1) begin"
    ;;
  *)
    echo "unknown version $version" >&2
    exit 1
    ;;
esac

if [ $version != rtl ]; then
  changed=$(diff rtl/lane/cost_tables.sv $tables | grep -c '^>' || true)
  if [ "$changed" -ne 1 ] || ! grep -qF "$pattern" $tables; then
    echo "mutation not applied to the copy" >&2
    exit 1
  fi
fi

log=$out/cost_tables_$version.log
timeout 120 $SIMULATE rtl/common/clock_gate.sv rtl/macros/fakeram_256x64.v rtl/common/sram_sp_256x64.sv $tables \
  tb/unit/cost_tables_tb.sv > $log 2>&1
status=$?
grep -E '^BENCH' $log || tail -n 5 $log
if [ $status -eq 0 ] && [ "$(tail -n 1 $log)" = "BENCH PASS" ]; then
  exit 0
elif grep -q '^BENCH FAIL' $log; then
  exit 2
fi
echo "the bench did not run to a verdict (exit $status), see $log" >&2
exit 1
