#!/usr/bin/env bash
set -uo pipefail

usage() {
  cat <<'TEXT'
Usage: scripts/clock_report.sh [--spef FILE] [--skip PATTERN]... ODB SDC OUTPUT_DIR

Reports insertion delay and skew of clk, axi_clk and fe_clk at the ss and ff
corners, and the clk to axi_clk skew at the crossing registers. Each corner
runs in its own openroad session. Parasitics are estimated from placement
unless a SPEF is given.

  --spef FILE       read parasitics from FILE instead
  --skip PATTERN    leave out every sink whose instance name matches the glob
                    PATTERN (repeatable, for example '*.u_macro')

KIT_DIR (default build/kit) holds the SRAM Liberty files, and PLATFORM_DIR
(default $FLOW_HOME/platforms/sky130hd) the layer RC settings.
TEXT
}

spef=""
skip=()
while [[ $# -gt 0 ]]; do
  case "$1" in
    --spef) spef="$2"; shift 2 ;;
    --skip) skip+=("$2"); shift 2 ;;
    -h|--help) usage; exit 0 ;;
    --*) usage; exit 2 ;;
    *) break ;;
  esac
done
if [[ $# -ne 3 ]]; then
  usage
  exit 2
fi
odb="$(realpath -m "$1")"
sdc="$(realpath -m "$2")"
output="$(realpath -m "$3")"
spef="${spef:+$(realpath -m "$spef")}"
kit="$(realpath -m "${KIT_DIR:-$(dirname "$0")/../build/kit}")"
cd "$(dirname "$0")/.."
mkdir -p "$output"

fail() {
  echo "clock_report: FAIL $1"
  exit 1
}

# LIBERTY BY CORNER
cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib"
sram=sky130_sram_2kbyte_1rw1r_32x512_8
declare -A liberty=(
  [ss]="$cells/sky130_fd_sc_hd__ss_100C_1v60.lib $kit/$sram.lib"
  [ff]="$cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $kit/${sram}_fast.lib"
)

export PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd}"
for file in "$odb" "$sdc" "$PLATFORM_DIR/setRC.tcl" ${spef:+"$spef"}; do
  [[ -f "$file" ]] || fail "$file missing"
done

# ONE SESSION PER CORNER
# A generated or divided clock takes the slow corner's latency when both
# corners share a session, so each corner is loaded alone.
status=0
for corner in ss ff; do
  figures="$output/figures_$corner.txt"
  rm -f "$figures"
  missing=0
  for file in ${liberty[$corner]}; do
    if [[ ! -f "$file" ]]; then
      echo "$corner Liberty $file missing"
      missing=1
    fi
  done
  if [[ $missing -ne 0 ]]; then
    status=1
    continue
  fi

  CLOCK_CORNER="$corner" CLOCK_LIBERTY="${liberty[$corner]}" CLOCK_ODB="$odb" \
    CLOCK_SDC="$sdc" CLOCK_SPEF="$spef" CLOCK_SKIP="${skip[*]:-}" \
    CLOCK_FIGURES="$figures" CLOCK_SINKS="$output/sinks_$corner.tsv" \
    timeout 1200 openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl \
    >"$output/clock_report_$corner.log" 2>&1
  if [[ $? -ne 0 || ! -s "$figures" ]]; then
    echo "$corner session failed (see $output/clock_report_$corner.log)"
    status=1
    continue
  fi
  cat "$figures"
  if grep -qE 'MISSED|UNMEASURED' "$figures"; then
    status=1
  fi
  for clock in clk axi_clk fe_clk; do
    grep -q "^$corner  *$clock insertion, registers" "$figures" || status=1
  done
done

if [[ $status -eq 0 ]]; then
  echo "clock_report: PASS"
else
  echo "clock_report: FAIL"
fi
exit $status
