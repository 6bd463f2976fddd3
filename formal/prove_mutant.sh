#!/bin/bash
# usage: formal/prove_mutant.sh lane99|top99|top108|lane25|lane20|lane9|top93 [task]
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
  top108)
    task=${2:-proof}
    grep -v '^ *assert property' rtl/top/quant_params.sv > $out/mutants/quant_params.sv
    perl -0pe 's/module quant_params\b/module quant_params_mutant/; s/(qctx <= 2'"'"'d3;\n      end\n    end)\n/$1 ac_q <= {2'"'"'b00, AC_QLOOKUP[qindex_held]};\n/' \
      $out/mutants/quant_params.sv > $out/mutants/quant_params_mutant.sv
    perl -ne 'print if /localparam .* AC_QLOOKUP/ .. /};/' rtl/top/quant_params.sv > $out/mutants/ac_table.svh
    changed=$(diff $out/mutants/quant_params.sv $out/mutants/quant_params_mutant.sv | grep -c '^>' || true)
    test "$(diff rtl/top/quant_params.sv $out/mutants/quant_params.sv | grep -c '^[<>]')" -eq 1 || changed=0
    ;;

  lane25)
    task=${2:-proof}
    perl -0pe 's/module quantizer\b/module quantizer_mutant/; s/(dequant5\[n\] <= )level_q\[i\]( \* q4)/$1\{(i == 0) ? 1'"'"'b0 : level_q[i][17], level_q[i][16:0]\}$2/' \
      rtl/lane/quantizer.sv > $out/mutants/quantizer_lane25.sv
    changed=$(diff rtl/lane/quantizer.sv $out/mutants/quantizer_lane25.sv | grep -c '^>' || true)
    ;;

  lane20)
    task=${2:-proof}
    perl -0pe 's/module feed_in\b/module feed_in_mutant/; s/(cand_id <= )2'"'"'d3;/${1}2'"'"'d1;/' \
      rtl/lane/feed_in.sv > $out/mutants/feed_in_lane20.sv
    changed=$(diff rtl/lane/feed_in.sv $out/mutants/feed_in_lane20.sv | grep -c '^>' || true)
    ;;

  lane9)
    task=${2:-pricer}
    perl -ne 'print "$1\n" if /^\s*(\w+)(\[.*\])?\s<=/' rtl/lane/pricer.sv | sort -u | perl -ne '
      chomp;
      my $c = /^(valid\d|cost_enable[01]|found|fresh|rate_valid|levels|eob_index)$/ ? "1'"'"'b0"
            : /^cost_address[01]$/ ? "!u_original.valid1"
            : /^(rate|rate_cand_id)$/ ? "u_original.fresh && !u_original.rate_valid"
            : /(\d)$/ ? "!u_original.valid$1" : "1'"'"'b0";
      print "    && (($c) || u_original.$_ == u_mutant.$_)\n"' > $out/mutants/pricer_lane9.svh
    perl -pe 's/module quantizer\b/module quantizer_gated/; s/^(\s*)input(\s+)logic(\s+)clk,/$&\n$1input$2logic$3clock_enable,/;
      s/always_ff \@\(posedge clk\) begin/always_ff \@(posedge clk) if (clock_enable) begin/' \
      rtl/lane/quantizer.sv > $out/mutants/quantizer_gated.sv
    test "$(grep -c 'always_ff @(posedge clk) if (clock_enable) begin' $out/mutants/quantizer_gated.sv)" \
      -eq "$(grep -c always_ff rtl/lane/quantizer.sv)" || exit 1
    # the model clocks the mutant copies freely, which is the gate enable stuck at 1
    changed=0
    grep -q "assign gate_enable = reset | beat_valid | (candidates != 3'd0) | table_write;" rtl/lane/rdo_lane.sv \
      && grep -q "\.enable      (gate_enable)," rtl/lane/rdo_lane.sv && changed=2
    ;;

  top93)
    task=${2:-proof}
    perl -0pe 's/module resid_buf\b/module resid_buf_mutant/; s/if \(strip_done\) begin(\s*meta_last\[)/if (1'"'"'b1) begin$1/' \
      rtl/lane/resid_buf.sv > $out/mutants/resid_buf_mutant.sv
    changed=$(diff rtl/lane/resid_buf.sv $out/mutants/resid_buf_mutant.sv | grep -c '^>' || true)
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
