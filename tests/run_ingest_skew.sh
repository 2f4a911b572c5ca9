#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
work=build/ingest
mkdir -p "$work"

unit=(
  rtl/reset_sync.sv
  rtl/sample_fifo.sv
  rtl/preamble_terms.sv
  rtl/sample_ingest.sv
  tests/ingest_skew_tb.sv
)

# Each line: synchronizer model, fe_clk period in ns, seed. The last run uses
# the real synchronizer, which gives the nominal ready latency and no skew.
runs=(
  "tests/models/sync_2ff_random.sv 50.0 1"
  "tests/models/sync_2ff_random.sv 50.0 7"
  "tests/models/sync_2ff_random.sv 47.3 3"
  "tests/models/sync_2ff_random.sv 61.9 11"
  "rtl/sync_2ff.sv 50.0 5"
)

status=0
for run in "${runs[@]}"; do
  read -r synchronizer period seed <<<"$run"
  name="$(basename "$synchronizer" .sv)_${period}_${seed}"
  iverilog -g2012 -s ingest_skew_tb -P ingest_skew_tb.FE_PERIOD="$period" \
    -o "$work/$name.vvp" "$synchronizer" "${unit[@]}" 2>"$work/$name.build.log" || {
    cat "$work/$name.build.log"
    exit 1
  }
  echo "$synchronizer, fe_clk $period ns, seed $seed"
  options=(+seed="$seed")
  if [[ "$synchronizer" == rtl/* ]]; then
    options+=(+nominal)
  fi
  vvp -n "$work/$name.vvp" "${options[@]}" >"$work/$name.log" 2>&1 || status=1
  grep -E "^(ERROR|FAIL|PASS|ready_valid|cycles with)" "$work/$name.log" | head -20
  grep -q "^PASS" "$work/$name.log" || status=1
done

exit "$status"
