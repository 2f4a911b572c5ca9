# Wexford-DMD

Wexford-DMD is the iterative dual-polarization combining demodulator of an
LDPC-coded telemetry ground receiver. It stores one 2,048-bit codeword's
matched-filter values for the right- and left-hand polarized channels and
makes five passes over them with the external LDPC decoder. Each pass
estimates both channels' gain and noise per 64-bit segment, combines them at
maximal ratio, runs a four-state max* forward-backward detector and returns
extrinsic LLRs. It is one flat sky130hd block with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 78 MHz at ss, 1.60 V, 100 C.

![Routed layout of run r3: macros, signal routing and the met4 and met5 grid](runs/r3_routed.png)

The design is **not signed off**. Run r3 took the frozen RTL through the
whole flow to a GDS, and the whole `signoff run` was started on it in both
modes. Its DRC check was still running when this was written, so the run
has no verdict and no `runs/signoff.csv` yet. The layout has
4,978 routing violations, because detailed routing was stopped after four
passes, and its timing, clock tree and netlist checks miss (see Status,
`signoff/pending` and `runs/10_worst_paths.txt`).

## RTL freeze

The RTL is frozen at commit 0f32192. Later RTL changes need a reason from
a report, a review or a failing test. Run r3 was built from it with the
flow of commit 4c0731e, its GDS merged with the SRAM's GDS that commit
52df4a7 names (`runs/10_second_route.rst`). Commit b707ff9 renamed the scan
enable tree's nets, which r3's netlist shared with their buffers, so a
rebuild starts again at placement.

## Targets and results

Figures name their run (`runs/runs.rst`). The design is flat, so sign-off's
own timing is the flat timing. Sign-off figures are from its whole run on
r3, read from its printed results, since the run had not ended; the others
are from the flow and our own scripts.

| target | specification | measured | from |
|---|---|---|---|
| longest pass | at most 2,200 cycles | 2,170 | testbench workload, commit 0f32192 |
| block, five passes | at most 11,000 cycles | 10,825 (10,829 bounded at the pins) | same |
| throughput | at least 14.5 Mb/s | 14.76 Mb/s | 2048 x 78 MHz / 10,825 |
| core clock | 12.82 ns at ss | setup -1.364 ns at ss, 217 of 23,176 endpoints | sign-off slack on r3, `runs/10_worst_paths.txt` |
| hold | no negative slack at any corner | -1.195 ns at ss, -0.728 ns at tt, -0.421 ns at ff | same |
| outline | 1.6:1 at 46% utilization | die 3,642.28 x 2,276.64 um (8,292,160 um2), core 3,622.04 x 2,254.88 um; 46.3% after placement, 47.4% routed | run r3, `scripts/check_floorplan.py` |
| cells | about 34,000 (limit 1.5 x 68,000 synthesized) | 93,872 synthesized | sign-off size on r3 |
| detector window | 20 to 40, planned 32 | 20 | `runs/01_window_length.rst` |
| idle standard-cell power | at most 15% of full load | 6.0% with synthesis clock gating, synthesized netlist without parasitics; r3's routed netlist could not be simulated | `scripts/idle_power.py`, `runs/07_clock_gating.rst` |
| insertion delay, skew | 3.5 ns, 0.7 ns | r3 routed, at ss: 5.18 ns and 1.31 ns on `clk` registers, 4.53 ns at the macros, 0.77 ns to `axi_clk`; at ff 2.70 ns and 1.17 ns | `scripts/clock_report.sh` with r3's SPEF |
| routing | met1 to met5, no overflow | global route with no overflow; 4,978 detailed-routing violations after four passes | run r3 |
| IR drop, DRC, LVS, antennas | 3% per rail, clean | IR not run (workload could not read the netlist); 286 nets over the antenna rule; LVS finds 437 shorts; DRC unfinished | sign-off on r3 |
| grid, macros, placement, constraints | sign-off checks | pass | sign-off on r3 |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 20 of 20 (commit 7e1506b); passing in CI since | sign-off function checks |
| coverage | 90% lines and branches | 99.70% lines, 98.78% branches (commit 7e1506b); in CI from commit 25ae406 | same |

## Status

Closed:

- specification, interface and integration notes, design review table (`doc/`)
- bit-accurate model and vector generator (`model/`, vectors in `tests/cases/`)
- RTL of every unit at full size, `WINDOW_LENGTH` 20, frozen (`rtl/`)
- self-checking testbench, ten runs, under 6 s together (`tb/`)
- constraints for the `func` and `shift` modes (`constraints/`), with the
  crossing, lockup-link and reset exceptions scoped to pins; every flow
  stage reads them as committed
- OpenROAD-flow-scripts flow with a Python floorplan generator and hooks:
  synthesis clock gating, scan replacement and stitching (eight chains, two
  lockup latches), a scan enable tree built by location, the scripted
  `clk` trunk with macro clock pins on the register tree and a matched
  `axi_clk` root delay, a routed-database stage (`flow/route_fix.tcl`)
- a first layout to GDS (run r3)
- CI: sign-off's lock, design, bench, coverage and mutant checks, the CI
  placement with scan chains, flow checks, the floorplan and scan check,
  early sign-off
- own checks, each seen to fail on a bad input and run by `make signoff`:
  reset X-propagation in Icarus (`scripts/xprop_reset.sh`), idle power
  (`scripts/idle_power.py`), floorplan, utilization and scan chains
  (`scripts/check_floorplan.py`), scan flush through every chain
  (`scripts/scan_flush.sh`), clock insertion and skew
  (`scripts/clock_report.sh`); besides them, FIFO channel alignment under
  random synchronizer delays (`tests/run_ingest_skew.sh`)

Open (each miss of sign-off or of our own checks is in `signoff/pending`):

- the whole `signoff run` on r3 had not ended at the time of writing: its
  DRC check was still running, and `runs/signoff.csv` is not recorded

- detailed routing stops after four passes with 4,978 violations (75,679,
  47,335, 44,560 and 4,978 after passes 0 to 3); the limit must go once
  routing converges within the time
- r3's netlist gives each scan enable tree buffer and its net one name, so
  sign-off's rtl, structure, equiv and crossings checks and our idle power
  and scan flush simulations could not read it; fixed in the flow at
  commit b707ff9, not yet rebuilt
- setup and hold after routing: the routed-database repair met both on the
  global routes, but its rerouting stopped with DRT-1231 on a pin that no
  edit had touched, so it is switched off (`ROUTE_FIX_REPAIR`)
- clock insertion and skew: 5.18 ns and 1.31 ns at ss after routing; a
  trial with taps driven straight from the trunk reached 3.88 ns at ss
  before routing (trial t3), still over 3.5 ns because the detector's
  registers pass two gates in series
- the estimator lane of the south strip is split across the macro row, so
  its clock and data cross the 60 um channel east of the south-west macro
  (global route needed 27 minutes of extra iterations there)
- the cell count is 2.8 times the 34,000 estimate (window buffers in
  flip-flops, four-bit estimator lanes, the flow's fast-adder mapping)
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
