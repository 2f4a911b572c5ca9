#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
variant="${VARIANT:-base}"
design="${1:-build/$variant/results/6_final.odb}"
chain_table="${2:-build/$variant/reports/scan_chains.tsv}"
work="${SCAN_FLUSH_WORK:-build/checks/scan_flush}"
mkdir -p "$work"

fail() {
  echo "scan_flush: FAIL $1"
  exit 1
}

# TOOLS AND INPUTS
for tool in openroad verilator timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
for file in "$design" "$chain_table" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  tests/models/kit_flops.v tests/models/kit_clock_gates.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/scan_flush_tb.sv; do
  [[ -f "$file" ]] || fail "$file missing"
done

# NETLIST
case "$design" in
  *.odb)
    netlist="$work/wexford_dmd_scan.v"
    cat >"$work/write_netlist.tcl" <<EOF
read_db $design
write_verilog $netlist
EOF
    timeout 600 openroad -no_init -no_splash -threads 1 -exit "$work/write_netlist.tcl" \
      >"$work/write_netlist.log" 2>&1 || fail "openroad could not write the netlist (see $work/write_netlist.log)"
    ;;
  *.v)
    netlist="$design"
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac

# CHAIN LENGTHS
# The chain table gives each chain's length, and together the lengths must
# account for every scan flop of the netlist.
mapfile -t lengths < <(awk -F'\t' 'NR > 1 { printf "+length%d=%d\n", $1, $2 }' "$chain_table")
[[ ${#lengths[@]} -eq 8 ]] || fail "$chain_table lists ${#lengths[@]} chains, not 8"
listed=$(awk -F'\t' 'NR > 1 { total += $2 } END { print total + 0 }' "$chain_table")
flops=$(grep -cE '^\s*sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+ ' "$netlist")
[[ "$listed" -eq "$flops" ]] || fail "the chains hold $listed flops, the netlist $flops scan flops"

# BENCH
# The corrected flop models are read ahead of the kit's primitives, whose
# flops race on gated clocks in Verilator. UNIT_DELAY is left empty because
# the kit writes it ahead of each flop instance, and Verilator takes #0 there
# as a parameter that the corrected modules do not have.
timeout 2400 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module scan_flush_tb \
  -j 4 --build-jobs 4 --threads 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  --Mdir "$work/obj" -o scan_flush \
  tests/scan_flush_tb.sv "$netlist" tests/models/kit_flops.v tests/models/kit_clock_gates.v \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  >"$work/build.log" 2>&1 || fail "verilator could not build the bench (see $work/build.log)"

# SIMULATION
timeout 600 "$work/obj/scan_flush" "${lengths[@]}" +verilator+rand+reset+2 >"$work/scan_flush.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "simulation timed out after 600 s"
[[ $status -ne 0 ]] && fail "the bench exited with $status (see $work/scan_flush.log)"

# RESULT
grep "^SCAN chain" "$work/scan_flush.log"
verdict=$(grep -E "^SCAN FLUSH (PASS|FAIL)" "$work/scan_flush.log" | tail -n 1)
[[ -n "$verdict" ]] || fail "no verdict in $work/scan_flush.log"
[[ "$verdict" == "SCAN FLUSH PASS"* ]] || fail "${verdict#SCAN FLUSH FAIL } ($netlist)"
echo "scan_flush: PASS ${verdict#SCAN FLUSH PASS }, $flops flops ($netlist)"
