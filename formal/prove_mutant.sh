#!/bin/bash
# usage: formal/prove_mutant.sh lane99|top99 [task]
set -euo pipefail
cd "$(dirname "$0")/.."
unit=$1
out=build/formal
mkdir -p $out/mutants

# mutants, each a copy of one file with one change
case $unit in
  lane99)
    task=${2:-proof}
    perl -0pe 's/module quantizer\b/module quantizer_mutant/; s/if \(valid\[10\]\) begin(\s*distortion_sum <=)/if (1'"'"'b1) begin$1/' \
      rtl/lane/quantizer.sv > $out/mutants/quantizer_mutant.sv
    changed=$(diff rtl/lane/quantizer.sv $out/mutants/quantizer_mutant.sv | grep -c '^>' || true)
    ;;
  top99)
    task=${2:-single}
    perl -0pe 's/module pricer\b/module pricer_mutant/; s/(cost_enable1 <= )1'"'"'b0;/$1level_valid & coded1;/' \
      rtl/lane/pricer.sv > $out/mutants/pricer_single.sv
    perl -0pe 's/module pricer\b/module pricer_mutant/; s/if \(reset\) begin(\s*valid1 <=)/if (1'"'"'b0) begin$1/' \
      rtl/lane/pricer.sv > $out/mutants/pricer_whole.sv
    perl -ne 'print "assume (u_original.$1 == u_mutant.$1);\n" if /^\s*(\w+)(\[.*\])?\s<=/' rtl/lane/pricer.sv \
      | sort -u > $out/mutants/pricer_start.svh
    grep -vwE 'valid1|cost_enable[01]|coded[23]|base4|base_extra5|pair6' $out/mutants/pricer_start.svh \
      | sed 's/^assume/assert/' > $out/mutants/pricer_same.svh
    changed=2
    for file in $out/mutants/pricer_single.sv $out/mutants/pricer_whole.sv; do
      test "$(diff rtl/lane/pricer.sv $file | grep -c '^>' || true)" -eq 2 || changed=0
    done
    ;;
  *)
    echo "unknown unit $unit" >&2
    exit 1
    ;;
esac

if [ "$changed" -ne 2 ]; then
  echo "mutation not applied to the copy" >&2
  exit 1
fi

sby -f -d $out/${unit}_$task formal/$unit.sby $task > $out/${unit}_$task.log 2>&1 || status=$?
grep -E 'summary|DONE|ERROR' $out/${unit}_$task.log | sed 's/^SBY [0-9:]* //' || true
exit ${status:-0}
