# Wexford-DMD

Wexford-DMD is the iterative dual-polarization combining demodulator of an
LDPC-coded telemetry ground receiver. It stores one 2,048-bit codeword's
matched-filter values for the right- and left-hand polarized channels and
makes five passes over them with the external LDPC decoder. Each pass
estimates both channels' gain and noise per 64-bit segment, combines them at
maximal ratio, runs a four-state max* forward-backward detector and returns
extrinsic LLRs. It is one flat sky130hd block with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 78 MHz at ss, 1.60 V, 100 C.

![Routed layout of run r4: macros, signal routing and the met4 and met5 grid](runs/r4_routed.png)

The design is **not signed off**. Run r4 took the frozen RTL through the
whole flow to a GDS, and the whole `signoff run` went to a verdict on it in
both modes at every corner, recorded in `runs/signoff.csv`
(`runs/11_third_route.rst`): `SIGNOFF OPEN`, 26 checks passed, and slack,
clocks and electrical open. Detailed routing converged with no violations,
and sign-off's DRC, LVS, antenna, equivalence, structure and gate-level
simulation checks pass on the final layout. Timing, slew and the clock tree
still miss (see Status, `signoff/pending` and `runs/11_worst_paths.txt`).

## RTL freeze

The RTL is frozen at commit 0f32192. Later RTL changes need a reason from
a report, a review or a failing test. Run r4 was built from it with the
flow of commit deb94da, from a clean checkout through synthesis to the GDS.

## Targets and results

Figures name their run (`runs/runs.rst`). The design is flat, so sign-off's
own timing is the flat timing. Sign-off figures are from its whole run on
r4 (verdict `SIGNOFF OPEN`, figures in `runs/signoff.csv`); the others
are from the flow and our own scripts on the same layout.

| target | specification | measured | from |
|---|---|---|---|
| longest pass | at most 2,200 cycles | 2,170 | testbench workload, commit 0f32192 |
| block, five passes | at most 11,000 cycles | 10,825 (10,829 bounded at the pins) | same |
| throughput | at least 14.5 Mb/s | 14.76 Mb/s | 2048 x 78 MHz / 10,825 |
| core clock | 12.82 ns at ss | setup -1.210 ns at ss, 133 of 23,189 endpoints | sign-off slack on r4, `runs/11_worst_paths.txt` |
| hold | no negative slack at any corner | -1.003 ns at ss, -0.779 ns at tt, -0.516 ns at ff; removal -0.505 ns at ss on 3 reset pins | same |
| outline | 1.6:1 at 46% utilization | die 3,642.28 x 2,276.64 um (8,292,160 um2), core 3,622.04 x 2,254.88 um; 46.3% after placement, 47.1% routed | run r4, `scripts/check_floorplan.py` |
| cells | about 34,000 (limit 1.5 x 68,000 synthesized) | 93,872 synthesized | sign-off size, `scripts/check_floorplan.py` on r4 |
| detector window | 20 to 40, planned 32 | 20 | `runs/01_window_length.rst` |
| idle standard-cell power | at most 15% of full load | 9.3% (8.10 of 86.70 mW at ss) | `scripts/idle_power.py` on r4's final netlist and SPEF |
| insertion delay, skew | 3.5 ns, 0.7 ns | r4 routed, at ss: `clk` 4.81 ns and 1.76 ns at the registers, 3.92 ns at the macros, `axi_clk` 3.87 ns, 0.68 ns from `clk` to `axi_clk` at the crossings; at ff `clk` skew 1.10 ns and 0.84 ns at the crossings | `scripts/clock_report.sh` with r4's SPEF |
| routing | met1 to met5, no overflow | global route with no overflow, detailed routing converged with no violations in eleven passes | run r4 |
| IR drop, antennas, routing | 3% per rail, clean | IR drop 0.05% on VDD and on VSS; antennas and routing clean | sign-off on r4 |
| DRC, LVS | clean | clean (SRAMs as black boxes; sign-off's DRC does not check density) | sign-off on r4 |
| grid, macros, placement, constraints, equivalence, crossings | sign-off checks | pass | sign-off on r4 |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 20 of 20 | sign-off mutants on r4 (commit deb94da) |
| coverage | 90% lines and branches | 99.70% lines, 98.78% branches (commit 7e1506b), passing in sign-off on r4; in CI from commit 25ae406 | sign-off coverage |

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
  lockup latches), a scan enable tree built by location down to one root,
  the scripted `clk` trunk with taps driving registers directly and a
  matched `axi_clk` root delay, antenna repair with a margin after global
  route and after detailed routing, a routed-database stage
  (`flow/route_fix.tcl`)
- a layout to GDS from a clean checkout with converged detailed routing
  (run r4), and the whole `signoff run` on it to a verdict, recorded in
  `runs/signoff.csv`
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

- sign-off's verdict on r4 is `SIGNOFF OPEN`: slack, clocks and
  electrical miss, as below
- timing after routing: setup -1.210 ns at ss, hold down to -1.003 ns
  and removal -0.505 ns on three reset pins; the routed-database repair,
  which met setup and hold on r3's global routes, is switched off
  (`ROUTE_FIX_REPAIR`) because its reroute of about 10,000 nets took over an
  hour, and it was not measured on r4's routes
- sign-off's DRC does not check density
- slew: the scan enable tree's leaves reach 1.94 ns at the scan flops and
  the `scan_mode` port net, which has no buffer, 2.76 ns; 163 SRAM input
  pins exceed 0.5 ns at ss (36 of them address pins), and 87 SRAM read-data
  pins carry more than the macro's 27.56 fF
- clock insertion and skew after routing: 4.81 ns and 1.76 ns on `clk` at
  ss, the detector's and LLR scaling's registers the latest, behind two
  gates in series; clock slew at tt over 150 ps at 2,018 pins
- the routed-database stage repeats its antenna round on a net that already
  has diodes, three times (about 35 minutes for one net)
- the estimator lane of the south strip is split across the macro row, so
  its clock and data cross the 60 um channel east of the south-west macro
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
