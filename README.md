# Wexford-DMD

Wexford-DMD is the iterative dual-polarization combining demodulator of an
LDPC-coded telemetry ground receiver. It stores one 2,048-bit codeword's
matched-filter values for the right- and left-hand polarized channels and
makes five passes over them with the external LDPC decoder. Each pass
estimates both channels' gain and noise per 64-bit segment, combines them at
maximal ratio, runs a four-state max* forward-backward detector and returns
extrinsic LLRs. It is one flat sky130hd block with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 78 MHz at ss, 1.60 V, 100 C.

![Placed layout of run r1: macros in red, cell density from blue to red](runs/r1_placed.png)

The design is **not signed off**. The first pass (run r1) has been placed,
clock-tree built and globally routed, and its detailed routing, the GDS and
the whole `signoff run` are still to come. The logic checks of sign-off
pass on r1's netlist (see Status).

## RTL freeze

The RTL is frozen at commit 0f32192. Later RTL changes need a reason from
a report, a review or a failing test. The routed run r1 was built from the
flow and RTL of commit c0df116, before the two detector arrays were packed
for sign-off's RTL comparison (commits 270998f and 0f32192, same function,
1.6% more cells) and before synthesis clock gating and the scripted trunk.
The current flow has been run through the clock tree only (run r2, and
run t2 for the balanced tree in a session that follows the flow's step).

## Targets and results

Figures name their run (`runs/runs.rst`). The design is flat, so sign-off's
own timing will be the flat timing; until its whole run, slack figures come
from our own single-corner OpenSTA sessions with estimated parasitics.

| target | specification | measured | from |
|---|---|---|---|
| longest pass | at most 2,200 cycles | 2,170 | testbench workload, commit 0f32192 |
| block, five passes | at most 11,000 cycles | 10,825 (10,829 bounded at the pins) | same |
| throughput | at least 14.5 Mb/s | 14.76 Mb/s | 2048 x 78 MHz / 10,825 |
| core clock | 12.82 ns at ss | WNS -0.58 ns, TNS -1.39 ns after the stock tree (estimated parasitics) | run r1, `runs/09_first_route.rst` |
| hold at ff | no negative slack | +0.12 ns after the stock tree (estimated parasitics) | run r1 |
| outline | 1.6:1 at 46% utilization | 3,691.04 x 2,306.56 um die (8.514 mm2), core 3,670.80 x 2,284.80 um, 46.0% after placement, 47.1% after global route | run r1 |
| cells | about 34,000 (limit 1.5 x 68,000 synthesized) | 93,398 synthesized (r1); 94,910 at the frozen RTL | sign-off size, `runs/01_window_length.rst` |
| detector window | 20 to 40, planned 32 | 20 | `runs/01_window_length.rst` |
| idle standard-cell power | at most 15% of full load | 22.0% ungated (r1); 6.0% with synthesis clock gating, synthesized netlist without parasitics | `scripts/idle_power.py`, `runs/07_clock_gating.rst` |
| insertion delay, skew | 3.5 ns, 0.7 ns | at ss, stock tree of r1: 7.30 ns and 1.50 ns, 5.60 ns to `axi_clk`; scripted trunk without synthesis gates (t1): 3.84, 0.40 and 0.34 ns; with them (t2): 4.90, 0.60 and 0.68 ns | `scripts/clock_report.sh`, `runs/06_clock_trunk.rst` |
| routing | met1 to met5, no overflow | global route with no overflow; detailed routing did not converge (62,112 violations after three passes) | run r1, `runs/08_first_route_congestion.txt` |
| IR drop, DRC, LVS, antennas | 3% per rail, clean | not run yet | |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 20 of 20 (commit 7e1506b); passing in CI since | sign-off function checks |
| coverage | 90% lines and branches | 99.70% lines, 98.78% branches (commit 7e1506b); in CI from commit 25ae406 | same |

## Status

Closed:

- specification, interface and integration notes, design review table (`doc/`)
- bit-accurate model and vector generator (`model/`, vectors in `tests/cases/`)
- RTL of every unit at full size, `WINDOW_LENGTH` 20, frozen (`rtl/`)
- self-checking testbench, ten runs, under 6 s together (`tb/`)
- constraints for the `func` and `shift` modes (`constraints/`), with the
  crossing, lockup-link and reset exceptions scoped to pins
- OpenROAD-flow-scripts flow with a Python floorplan generator and hooks:
  scan replacement and stitching (eight chains, two lockup latches),
  synthesis clock gating, the scripted `clk` trunk with macro clock pins on
  the register tree and a matched `axi_clk` root delay
- CI: sign-off's lock, design, bench, coverage and mutant checks, the CI
  placement with scan chains, flow checks, the floorplan and scan check,
  early sign-off
- sign-off's logic checks on r1's netlist after global route: size,
  structure, crossings, equivalence and gate-level simulation pass; the
  RTL comparison passes on a synthesis of the frozen RTL
- own checks, each seen to fail on a bad input and run by `make signoff`:
  reset X-propagation in Icarus (`scripts/xprop_reset.sh`), idle power
  (`scripts/idle_power.py`), floorplan, utilization and scan chains
  (`scripts/check_floorplan.py`), scan flush through every chain
  (`scripts/scan_flush.sh`), clock insertion and skew
  (`scripts/clock_report.sh`); besides them, FIFO channel alignment under
  random synchronizer delays (`tests/run_ingest_skew.sh`)

Open (each miss of sign-off or of our own checks is in `signoff/pending`):

- detailed routing, fill, GDS and the whole `signoff run` in both modes on
  run r1: detailed routing left 99,576, 65,935 and 62,112 violations after
  its first three passes (30 minutes each), nearly all shorts and spacing on met1,
  and could not finish within the session; the cells must be spread out of
  the central band before routing again (`runs/09_first_route.rst`)
- clock insertion at ss: 4.90 ns with the synthesis gates (run t2, limit
  3.5 ns), because the detector's registers pass two gates in series; hold
  at ff misses by 0.235 ns in a single-corner session; the balanced tree
  has not yet run through make
- the scan flush of run r1 after global route passes seven chains, and
  chain 0, which crosses both lockup latches, comes out one cycle short
- idle power of 6.0% is measured on a synthesized netlist only; the routed
  run r1 has no synthesis clock gates and reads 22.0%
- the timing repair on the routed database (`flow/route_fix.tcl`, a stage
  between route and finish) has run only on a small design
- fences for the strips cost 0.48 ns on the lanes (run f1) and are not used;
  the lanes' `segment_first` control must be registered in each lane first
- the cell count is 2.8 times the 34,000 estimate (window buffers in
  flip-flops, four-bit estimator lanes, the flow's fast-adder mapping)
- the scan enable reaches its 356 distribution buffers with about 17.7 ns
  of slew at ss (run t2), which repair leaves alone
- with both corners loaded, the flow's repair reports -12.7 ns on the
  enables of `fe_clk` gates that a single-corner session times at +25.6 ns,
  and spends about 11 minutes on them
- the GDS, LEF, Liberty, netlist, SPEF and SDC hand-off views are not built
  yet

## Use

Tools: the installed OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Magic, OpenROAD-flow-scripts in `$FLOW_HOME` and the sky130A
kit in `$PDK_ROOT`. Sign-off is the installed `signoff` command, which this
project needs and does not contain. Only a `SIGNOFF PASS` verdict counts as
signed off.

The test command, which CI runs through `.ci/run`:

    make ci

Other targets:

| target | does |
|---|---|
| `make synth floorplan place cts route route_fix finish` | flow stages into `build/base/`, each rerun when its inputs' content changes |
| `make signoff` | every stage to GDS, then the whole `signoff run` and our own checks on the result; takes hours |
| `make check` | flow checks and the floorplan and scan check on the placed design |
| `make ci` | what CI runs: sign-off function checks, the CI placement (global placement, scan chains and legalization), flow checks, floorplan and scan check, early sign-off; about 20 minutes at four threads |
| `make early` | `signoff run --early` on the placed database |
| `make function` | sign-off's lock, design, bench, coverage and mutant checks |
| `make picture`, `make routed_picture` | layout pictures of the placed and the finished design |
| `python3 model/gen_vectors.py` | regenerates the vectors in `tests/cases/blocks/` |
| `python3 model/test_model.py` | model self-checks |

`build/` may be a link to a cache folder. Everything in it is rebuilt from
committed files.
