# Wexford-DMD

Wexford-DMD is the iterative dual-polarization combining demodulator of an
LDPC-coded telemetry ground receiver. It stores one 2,048-bit codeword's
matched-filter values for the right- and left-hand polarized channels and
makes five passes over them with the external LDPC decoder. Each pass
estimates both channels' gain and noise per 64-bit segment, combines them at
maximal ratio, runs a four-state max* forward-backward detector and returns
extrinsic LLRs. It is one flat sky130hd block with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 78 MHz at ss, 1.60 V, 100 C.

![Placed layout](runs/placed.png)

The design is **not signed off**. The RTL, testbench, model, constraints and
the flow through placement are complete at full size. Clock trees, scan
chains, routing and the whole sign-off run are still open (see Status).

## Targets and results

Figures come from the tree of commit 7e1506b: the testbench's workload run and
the placement run p2 (`runs/02_placement.rst`), except where a row names
another run.

| target | specification | measured | from |
|---|---|---|---|
| longest pass | at most 2,200 cycles | 2,170 | workload run, commit 1632e93 |
| block, five passes | at most 11,000 cycles | 10,825 (10,829 bounded at the pins) | workload run |
| throughput | at least 14.5 Mb/s | 14.76 Mb/s | 2048 x 78 MHz / 10,825 |
| core clock | 12.82 ns at ss | WNS -0.02 ns after placement (ideal clocks), -0.13 ns after the stock tree | runs p2 and c1 |
| outline | 1.6:1 at 46% utilization | 3,691.04 x 2,306.56 um, 46.0% after placement | run p2 |
| cells | about 34,000 (limit 1.5 x 68,000 synthesized) | 93,408 synthesized | run p2, see `runs/01_window_length.rst` |
| detector window | 20 to 40, planned 32 | 20 | `runs/01_window_length.rst` |
| idle standard-cell power | at most 15% of full load | 22.0% (synthesized netlist, no parasitics) | `scripts/idle_power.py` |
| insertion delay, skew | 3.5 ns, 0.7 ns | `clk` at ss with the stock tree: 7.22 ns and 1.37 ns at the registers, 8.05 ns at the macros, 5.56 ns to `axi_clk` at the crossings | run c1, `scripts/clock_report.sh` |
| hold at ff, IR drop, DRC, LVS | | not run yet | |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | sign-off function checks on the tree of 7e1506b |
| coverage | 90% lines and branches | 99.70% lines, 98.78% branches | same run |

## Status

Done:

- specification, interface and integration notes, design review table (`doc/`)
- bit-accurate model and vector generator (`model/`, vectors in `tests/cases/`)
- RTL of every unit at full size, `WINDOW_LENGTH` 20 (`rtl/`)
- self-checking testbench, ten runs, under 6 s together (`tb/`)
- constraints for the `func` and `shift` modes (`constraints/`)
- OpenROAD-flow-scripts flow with a Python floorplan generator and hooks,
  through placement, with CI
- own checks: reset X-propagation (`scripts/xprop_reset.sh`), idle power
  (`scripts/idle_power.py`), floorplan targets (`scripts/check_floorplan.py`),
  FIFO channel alignment under random synchronizer delays
  (`tests/run_ingest_skew.sh`), scan flush (`scripts/scan_flush.sh`),
  clock insertion and skew (`scripts/clock_report.sh`)

Open:

- scan chains are stitched in the flow (eight chains of 1,407 or 1,408 flops,
  two lockup latches) and the flush check (`scripts/scan_flush.sh`) passes on
  a stitched copy of the p2 placement, but not yet on a routed netlist
- scripted `clk` trunk to the clock gates and the matched `axi_clk` root
  delay; the stock tree misses insertion and skew (run c1)
- detailed routing, GDS and the whole sign-off run in both modes; global
  routing of run c1 ended with no overflow (`runs/04_global_route.rst`);
  the whole `signoff run` has not been run yet, and `signoff/pending` lists
  the misses of our own checks
- idle power at 22% of full load: about 3,000 flops stay on free-running
  clocks (ingest, SRAM capture registers, estimator control)
- the north and south strips are nearly empty after placement, and the
  ingest write path is the worst placed path
- the cell count is 2.7 times the 34,000 estimate (window buffers in
  flip-flops, four-bit estimator lanes, the flow's fast-adder mapping)

## Use

Tools: the installed OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME` and the sky130A kit
in `$PDK_ROOT`. Sign-off is the installed `signoff` command, which this
project needs and does not contain. Only a `SIGNOFF PASS` verdict counts as
signed off.

The test command, which CI runs through `.ci/run`:

    make ci

Other targets:

| target | does |
|---|---|
| `make synth floorplan place cts route finish` | flow stages into `build/base/`, each rerun when its inputs' content changes |
| `make check` | flow checks and the floorplan check on the placed design |
| `make ci` | what CI runs: sign-off function checks, the CI placement (global placement and legalization), flow checks, floorplan check, early sign-off; 14 min 46 s from a fresh clone of commit f73d12a |
| `make early` | `signoff run --early` on the placed database |
| `make function` | sign-off's lock, design, bench and mutant checks |
| `make picture` | layout picture of the placed design |
| `python3 model/gen_vectors.py` | regenerates the vectors in `tests/cases/blocks/` |
| `python3 model/test_model.py` | model self-checks |

`build/` may be a link to a cache folder. Everything in it is rebuilt from
committed files.
