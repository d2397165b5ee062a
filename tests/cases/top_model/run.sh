#!/bin/bash
# scripts/check_top_model.py on an excerpt of the top's FF model and the flat
# figures of the same ports: it must pass on the excerpt as written and fail
# on the hold arc cut by 10 ps, on a scan setup too pessimistic or too
# optimistic, on a missing file and on unparsed lines.
# Run from the repository's root: bash tests/cases/top_model/run.sh

cd "$(dirname "$0")/../../.." || exit 1
case=tests/cases/top_model
check="python3 scripts/check_top_model.py --corner fast --compare"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  "$@" > "$scratch/out" 2>&1
  local code=$?
  if [ $code -eq "$wanted" ] && grep -q -- "$pattern" "$scratch/out"; then
    echo "ok    $name (exit $code)"
    passed=$((passed + 1))
  else
    echo "WRONG $name (exit $code, wanted $wanted and '$pattern')"
    cat "$scratch/out"
    failed=$((failed + 1))
  fi
}

expect "model as written" 0 "top model check: pass" \
  $check $case/wsb_top_ff.lib $case/flat_fast.txt
expect "hold of lnk_done_ready cut by 10 ps" 1 "FAIL fast: hold lnk_done_ready clk rise rise" \
  $check $case/wsb_top_ff_hold_cut.lib $case/flat_fast.txt
# Setup through a bank may be pessimistic in the model by up to 30 ps at FF
# (the bank's views take it at 150 ps of input slew), and no more; optimism
# keeps the 9 ps tolerance.
sed 's/^setup scan_in\[12\] clk rise fall -141.274$/setup scan_in[12] clk rise fall -150.000/' $case/flat_fast.txt > "$scratch/flat.txt"
expect "setup of scan_in[12] 35.8 ps pessimistic" 1 "FAIL fast: setup scan_in\[12\] clk rise fall" \
  $check $case/wsb_top_ff.lib "$scratch/flat.txt"
sed 's/^setup scan_in\[12\] clk rise rise -147.624$/setup scan_in[12] clk rise rise -114.800/' $case/flat_fast.txt > "$scratch/flat.txt"
expect "setup of scan_in[12] 12.0 ps optimistic" 1 "FAIL fast: setup scan_in\[12\] clk rise rise" \
  $check $case/wsb_top_ff.lib "$scratch/flat.txt"
expect "missing model" 1 "missing" \
  $check $case/wsb_top_tt.lib $case/flat_fast.txt

# Unparsed lines, one in each input
sed 's/timing_type : hold_rising;/timing_type  hold_rising;/' $case/wsb_top_ff.lib > "$scratch/model.lib"
expect "unparsed model line" 1 "unparsed line" \
  $check "$scratch/model.lib" $case/flat_fast.txt
sed '3s/^/slack /' $case/flat_fast.txt > "$scratch/flat.txt"
expect "unparsed flat line" 1 "unparsed line" \
  $check $case/wsb_top_ff.lib "$scratch/flat.txt"
head -n -1 $case/flat_fast.txt > "$scratch/flat.txt"
expect "flat figures cut short" 1 "did not finish" \
  $check $case/wsb_top_ff.lib "$scratch/flat.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
