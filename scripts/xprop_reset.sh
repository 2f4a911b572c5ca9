#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
rtl_dir="${1:-rtl}"
work=build/checks/xprop
mkdir -p "$work"

fail() {
  echo "xprop_reset: FAIL $1"
  exit 1
}

# TOOLS AND SOURCES
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

sources=$(python3 -c "
import json, sys
for name in json.load(open('design.json'))['files']:
    print(name.replace('rtl/', sys.argv[1].rstrip('/') + '/', 1))
" "$rtl_dir") || fail "design.json unreadable"
for source in $sources; do
  [[ -f "$source" ]] || fail "$source missing"
done
models=(tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v)

# CONVERSION TO VERILOG
# Icarus rejects some of the RTL (unpacked arrays on function ports and array
# elements on output ports), so the design is elaborated by read_slang and
# written back as flat Verilog. Only proc and bwmuxmap run, so the registers,
# their resets and the muxes keep the RTL's four-state behaviour.
yosys -q -l "$work/yosys.log" -p "
  read_verilog -lib ${models[*]}
  read_slang --threads 1 --top wexford_dmd $(echo $sources)
  proc
  bwmuxmap
  write_verilog -noattr $work/wexford_dmd_rtl.v
" >/dev/null 2>&1 || fail "yosys could not convert the RTL (see $work/yosys.log)"

# SIMULATION
iverilog -g2012 -s xprop_tb -o "$work/xprop.vvp" \
  tests/xprop_tb.sv "$work/wexford_dmd_rtl.v" "${models[@]}" >"$work/iverilog.log" 2>&1 ||
  fail "iverilog could not build the bench (see $work/iverilog.log)"

timeout 600 vvp -n "$work/xprop.vvp" >"$work/xprop.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "simulation timed out after 600 s"
[[ $status -ne 0 ]] && fail "vvp exited with $status (see $work/xprop.log)"

# RESULT
grep "^XPROP data" "$work/xprop.log"
verdict=$(grep -E "^XPROP (PASS|FAIL)" "$work/xprop.log" | tail -n 1)
[[ -n "$verdict" ]] || fail "no verdict in $work/xprop.log"
if [[ "$verdict" == "XPROP PASS"* ]]; then
  echo "xprop_reset: PASS ${verdict#XPROP PASS }, no unknown control output after reset ($rtl_dir)"
  exit 0
fi
grep -E "^XPROP (unknown|stall)" "$work/xprop.log" | head -n 10
fail "${verdict#XPROP FAIL } ($rtl_dir, log $work/xprop.log)"
