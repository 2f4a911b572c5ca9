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

The design is **not signed off**, and neither revision has given
`SIGNOFF PASS`. Run r4 took the frozen RTL through the whole flow to a GDS,
and the whole `signoff run` went to a verdict on it in both modes at every
corner, recorded in `runs/signoff.csv` (`runs/11_third_route.rst`):
`SIGNOFF OPEN`, 26 checks passed, and slack, clocks and electrical open.
Detailed routing converged with no violations, and sign-off's DRC, LVS,
antenna, equivalence, structure and gate-level simulation checks pass on
that layout. Closure is under way and open (`runs/12_closure.rst` to
`runs/15_run_r9.rst`). The flow now repairs timing on the global routes;
sign-off's slack check on the route stage's database (no routed-database
stage) read setup -0.241 ns and hold -0.020 ns in run r6 (commit d708148),
and setup -0.861 ns and hold -0.015 ns in run r9 (commit eb13976, rebuilt
from a clean checkout). No run after r4 has a valid finished layout: the
routed-database stage's reroute stays at about 2,000 router violations
(r6, r9), for a cause not yet found. The table below is still run r4's.

## RTL freeze

The RTL is frozen at commit 0f32192. Later RTL changes need a reason from
a report, a review or a failing test. Run r4 was built from it with the
flow of commit deb94da, from a clean checkout through synthesis to the GDS.

## Targets and results

Figures name their run (`runs/runs.rst`). The design is flat, so sign-off's
own timing is the flat timing. Sign-off figures are from its whole run on
r4 (verdict `SIGNOFF OPEN`, figures in `runs/signoff.csv`), and for
trial t4 from sign-off's parasitics, slack, clocks and electrical checks
alone (`SIGNOFF PARTIAL`); the others are from the flow and our own scripts
on the same layouts.

| target | specification | measured | from |
|---|---|---|---|
| longest pass | at most 2,200 cycles | 2,170 | testbench workload, commit 0f32192 |
| block, five passes | at most 11,000 cycles | 10,825 (10,829 bounded at the pins) | same |
| throughput | at least 14.5 Mb/s | 14.76 Mb/s | 2048 x 78 MHz / 10,825 |
| core clock | 12.82 ns at ss | setup -1.210 ns at ss, 133 of 23,189 endpoints; with the routed-database repair (trial t4) -0.525 ns, 68 endpoints | sign-off slack on r4, `runs/11_worst_paths.txt`; on t4, `runs/12_closure.rst` |
| hold | no negative slack at any corner | -1.003 ns at ss, -0.779 ns at tt, -0.516 ns at ff; removal -0.505 ns at ss on 3 reset pins; met at every corner in both modes on t4, removal too | same |
| outline | 1.6:1 at 46% utilization | die 3,642.28 x 2,276.64 um (8,292,160.34 um2), core 3,622.04 x 2,254.88 um; 46.3% after placement, 47.1% routed | run r4, `scripts/check_floorplan.py` |
| cells | about 34,000 (limit 1.5 x 68,000 synthesized) | 93,872 synthesized | sign-off size, `scripts/check_floorplan.py` on r4 |
| detector window | 20 to 40, planned 32 | 20 | `runs/01_window_length.rst` |
| idle standard-cell power | at most 15% of full load | 9.3% (8.10 of 86.70 mW at ss) | `scripts/idle_power.py` on r4's final netlist and SPEF |
| slew, capacitance | 0.5 ns; the SRAM's 27.56 fF | 19,444 slew pins and 87 SRAM read-data pins over at ss | sign-off electrical on r4 |
| clock pin slew at tt, port skew | 150 ps; 0.5 ns | 2,018 clock pins over at tt; `clk` port skew 0.897 ns at ss | sign-off clocks on r4 |
| insertion delay, skew | 3.5 ns, 0.7 ns | r4 routed, at ss: `clk` 4.81 ns and 1.76 ns at the registers, 3.92 ns at the macros, `axi_clk` 3.87 ns, 0.68 ns from `clk` to `axi_clk` at the crossings; at ff `clk` skew 1.10 ns and 0.84 ns at the crossings; r5's tree on placement estimates, at ss: 4.01 ns and 0.60 ns, 0.50 ns at the crossings | `scripts/clock_report.sh` with r4's SPEF; on r5's tree database |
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
  the scripted `clk` trunk (nested gates merged with their parents, spread
  gates copied, spread leaves clustered, taps balanced to the 97% arrival)
  and a matched `axi_clk` root delay, a flow SDC that leaves the scan enable
  free for repair (`flow/flow.sdc`), antenna repair with a margin after
  global route and after detailed routing, a routed-database stage
  (`flow/route_fix.tcl`) whose repair works on the routes' own extraction
- hand-off views (`make views`): GDS, LEF abstract, Liberty at ss, tt and
  ff each written in a session of its own, netlists, SPEF by corner and the
  SDC of each mode; the LEF and Liberty of run r4 are committed in
  `views/base/` and compared by sign-off's rebuilt check
- the ECO revision as a script on the base's routed database (`make eco`,
  `eco/`), its pin order (`eco/pins.csv`, `doc/eco_pins.rst`), its own SDC
  (`constraints/eco_func.sdc`) and sign-off configuration
  (`signoff/wexford_dmd_eco.toml`), tried on run r4 (`runs/eco_trial.rst`)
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
  (`scripts/clock_report.sh`), the hand-off views' ports and corner order
  (`scripts/check_views.py`), the ECO's 7.0 ns decoder budgets, which
  sign-off's port entry cannot bind after the locked one
  (`scripts/check_eco_sdc.py`); besides them, FIFO channel alignment under
  random synchronizer delays (`tests/run_ingest_skew.sh`)

Open (each miss of sign-off or of our own checks is in `signoff/pending`):

- the routed-database stage's reroute, after its antenna repair or its
  timing repair, stays at 544 to 2,183 router violations on the routes of
  runs r6 and r9 (`runs/13_closure_r6.rst`, `runs/15_run_r9.rst`), and the
  stage passes with those violations left instead of failing; r9's
  `5_route.odb` is therefore no valid layout, and finish was not run on it
- sign-off on r9's route stage (slack, clocks, electrical and antenna only,
  commit eb13976): setup -0.861 ns at ss, hold -0.015 ns at ff, 1,830 slew
  pins at ss (worst at the small clock gates' feed `clock_gates_3_3/A`,
  3.684 ns), 16 SRAM dout pins over 27.56 fF, 356 clock pins over 150 ps at
  tt, `clk` port skew 1.517 ns at ss, 206 antenna nets
- trial ct3's clock trunk (`runs/14_clock_tree_ct3.rst`) was lost with the
  build machine before it was committed, and is not in the flow
- sign-off's verdict on r4 is `SIGNOFF OPEN`: slack, clocks and
  electrical miss, as in the table above; the routed-database repair
  (trial t4) brought setup and hold close on r4, and is switched off again
  since its reroute does not converge on r6's routes
- run r5 (r4's placement, the new tree) was stopped in its detailed
  routing's antenna passes, before its routed figures, so the new tree,
  the flow SDC and the margins are measured only at the tree and at global
  route (`runs/12_closure.rst`), where setup at ss was -0.636 ns, 0.5 ns
  short of what we require before detailed routing
- clock insertion at ss misses 3.5 ns: 4.01 ns at the latest register on
  the tree of r5 with placement estimates (r4 routed: 4.81 ns); the
  small gates' two-level fan-out from the pin takes about 1.8 ns
- the locked outline bound (8,292,160 um2) is below the die that it names
  (8,292,160.34 um2), so sign-off's goal on it fails; listed in
  `signoff/pending` as a misstatement of the limit
- the ECO revision on r4 (`runs/eco_trial.rst`): `dec_extrinsic_ready`
  misses input hold at ff by 0.122 ns, and 18 more slew and 2 more
  capacitance pins than the base; it is to be run again on the closed base,
  and its hand-off views are not built yet
- sign-off's DRC does not check density
- the routed-database stage's reroute after repair and its antenna rounds
  took about 2.3 hours at three threads on r4's routes
- the estimator lane of the south strip is split across the macro row, so
  its clock and data cross the 60 um channel east of the south-west macro
- the cell count is 2.8 times the 34,000 estimate (window buffers in
  flip-flops, four-bit estimator lanes, the flow's fast-adder mapping)
- the hand-off views of r4 are committed as the current models, and will be
  written again from the closed base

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
| `make views` | hand-off views of a revision into `build/VARIANT/views/` (`VARIANT=eco` for the ECO revision) |
| `make handoff_models` | writes the committed LEF and Liberty hand-off models again |
| `make eco` | the ECO revision on the base's routed database, into `build/eco/` |
| `make eco_checks`, `make eco_signoff` | our own checks and the whole `signoff run` on the ECO revision |
| `python3 model/gen_vectors.py` | regenerates the vectors in `tests/cases/blocks/` |
| `python3 model/test_model.py` | model self-checks |

`build/` may be a link to a cache folder. Everything in it is rebuilt from
committed files.
