# Wexford-DMD

Wexford-DMD is the iterative dual-polarization combining demodulator of an
LDPC-coded telemetry ground receiver. It stores one 2,048-bit codeword's
matched-filter values for the right- and left-hand polarized channels and
makes five passes over them with the external LDPC decoder. Each pass
estimates both channels' gain and noise per 64-bit segment, combines them at
maximal ratio, runs a four-state max* forward-backward detector and returns
extrinsic LLRs. It is one flat sky130hd block with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 78 MHz at ss, 1.60 V, 100 C.


![Routed layout of run r17: macros, signal routing and the met4 and met5 grid](runs/r17_routed.png)

The design is **not signed off**: neither revision has given `SIGNOFF
PASS`. The current layouts are run r17, built by `make` from an empty
build folder at 12 threads on the RTL frozen at commit 8f70279, and ECO
run e14, the ECO script on r17 at 8 threads. Release 1.1 is commit
a9dc609; its figures come from the whole `signoff run` of
the base on commit fdbfb9f, the ECO's `make eco_signoff` on commit
408d7d5, and our own checks on both layouts (`runs/24_run_r17.rst`). No
single `make signoff` in a clean checkout has been run on it. The flow
at this commit no longer builds r17: its floorplan and clock tree differ
(below). Both revisions meet setup and hold at every corner. Sign-off's verdict was `SIGNOFF FAIL`
on the base, with 27 checks passed, failed on the die goal alone, and
`SIGNOFF OPEN` on the ECO revision, with 28 checks passed and clocks,
electrical and the die goal open (the die goal's pending row was written
between the two runs). Clocks and slew stay open on both.

The die goal fails by two sites on r17. The outline is frozen with the RTL
at 3,642.28 x 2,276.64 um (core 3,622.04 x 2,254.88 um); r17's floorplan
sized its core from the mended RTL's synthesis, which came out 0.92 um
wider. Since commit 71e1366 the flow builds the frozen outline by default
(`CORE_SIZE`), and the floorplan check that CI runs fails on any other die.
The same commit keeps the clock trunk's cells out of the channels between
macros, gives the detector's large nested gates feeds of their own and
splits spread taps without a stage, which took the clock tree off the
channel where run r18 overflowed (`runs/25_run_r19.rst`). Run r19, the new
layout on the frozen outline (commit b765f23), has no global-route
overflow, a converged detailed route and the three repair rounds of its
routed-database stage (closing setup +0.011 ns, hold -0.081 ns, for
the touch-up to take); its touch-up, GDS, the ECO on it and their sign-off are
not yet there.

Release 1.0 (commit c192da6, runs r16 and e13, `runs/23_run_r16.rst`)
carries both reset faults that commit 8f70279 mends: a front-end reset that
meets a block's last sample can keep a bank with the previous block's last
word, and a register reset that meets the edge accepting a commit can hand
the core a mixed configuration. It must not be used for new work.

No ECO or metal-change script of the tree was written for r17's routes
alone: the ECO script and the touch-up run on any base that `make` builds.

## RTL freeze

The RTL is frozen at commit 8f70279, which makes every reset act on the
registers that another domain reads only at clock edges
(`runs/24_run_r17.rst`). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures name their run (`runs/runs.rst`). The design is flat, so sign-off's
own timing is the flat timing. Base figures are from sign-off's whole run
on r17 (commit fdbfb9f, recorded in `runs/signoff.csv`) and our own scripts
on the same layout. ECO figures are from the ECO's sign-off on e14 (commit
408d7d5) and our own scripts on e14.

| target | specification | base, run r17 | ECO, run e14 | from |
|---|---|---|---|---|
| longest pass | at most 2,200 cycles | 2,170 | same RTL | testbench workload |
| block, five passes | at most 11,000 cycles | 10,825 as `BLOCK_CYCLES` counts it; the testbench's figure of 10,829 counts pass 0 from the block's last sample at the pins | same RTL | same |
| throughput | at least 14.5 Mb/s | 14.75 Mb/s | same RTL | sign-off goals |
| core clock | 12.82 ns at ss | setup +0.176 ns at ss, met | setup +0.176 ns at ss, met (the base's path) | sign-off slack |
| hold, removal, recovery | no negative slack at any corner | met at every corner (hold +0.048 ns at ff, removal +0.231 ns at ff) | met at every corner (hold +0.048 ns at ff, removal +0.231 ns at ff) | same |
| decoder port budgets | 40% base, 55% ECO | met (sign-off sdc and slack) | met at 55%, decoder ports 3.23 ns of setup at tt (`dec_prior_valid`); 68 ports at 7.0 ns in its SDC | sign-off; `scripts/check_eco_sdc.py` |
| ECO share of instances | at most 2% | - | 0.155% by sign-off (39 added, 24 moved, 124 resized by the script, 0.102%) | sign-off goals, `make eco` |
| outline | 1.6:1 at 46% utilization | die 3,643.20 x 2,276.64 um, two sites wider than the locked outline (missed); 48.6% routed, over 46% within 2 points | same die, 48.7% | sign-off goals, `scripts/check_floorplan.py` |
| cells | about 34,000 (limit 1.5 x 68,000 synthesized) | 94,960 synthesized | same netlist | sign-off size |
| detector window | 20 to 40, planned 32 | 20; 24 to 32 also keep a pass within 2,200 cycles, 36 and 40 do not | same | `runs/01_window_length.rst`; specification, Pass timing |
| idle standard-cell power | at most 15% of full load | 12.3% (12.30 of 99.70 mW at ss) | 12.5% (12.50 of 99.70 mW at ss), run by hand on the same layout, since `make signoff` runs it on the base only | `scripts/idle_power.py` |
| slew, capacitance | 0.5 ns; the SRAM's 27.56 fF | 715 slew pins over at ss, 36 at tt, 10 at ff (worst `clock_enable_gate_14_clone_28_out_delay_0/A`, a delay buffer on a clock trunk run, 1.356 ns at ss); no pin over its capacitance limit | 638 slew pins over at ss, 35 at tt, 10 at ff (the same worst pin); no pin over its capacitance limit | sign-off electrical |
| clock pin slew at tt, port skew | 150 ps; 0.5 ns | 492 clock pins over at tt (worst 270 ps); port skew met at every corner | 492 clock pins over at tt (worst 273 ps); port skew met at every corner | sign-off clocks |
| insertion delay, skew | 3.5 ns, 0.7 ns | at ss `clk` 3.76 ns and 0.96 ns at the registers, 3.56 ns at the macros, `axi_clk` 3.43 ns, 0.54 ns from `clk` to `axi_clk` at the crossings; at ff every figure met (`clk` skew 0.56 ns) | at ss `clk` 3.76 ns and 0.96 ns, 3.55 ns at the macros, 0.54 ns from `clk` to `axi_clk`; at ff every figure met | `scripts/clock_report.sh` |
| routing | met1 to met5, no overflow | no overflow, detailed routing converged with no violations | its 232 changed nets routed with no violations, every other wire the base's | flow and sign-off routing |
| IR drop, antennas | 3% per rail, clean | 0.068% (VDD), 0.051% (VSS); clean | 0.068% (VDD), 0.051% (VSS); clean | sign-off ir and antenna |
| DRC, LVS | clean | clean (SRAMs as black boxes; no density check) | clean | sign-off drc and lvs |
| scan flush, reset X-propagation | every chain; no unknown control output | pass (8 chains, 11,326 flops); pass | pass (8 chains, 11,326 flops); same RTL | `scripts/scan_flush.sh`, `scripts/xprop_reset.sh` |
| mutants, coverage | 85% of 30 and 70% of 20; 90% lines and branches | 26 of 30 (27 with the clock gate bench), 19 of 20; 99.7% lines, 98.8% branches | same RTL | sign-off mutants and coverage |

## Status

Closed:

- specification, interface and integration notes, design review table (`doc/`)
- bit-accurate model and vector generator (`model/`, vectors in `tests/cases/`)
- RTL of every unit at full size, `WINDOW_LENGTH` 20, frozen (`rtl/`)
- self-checking testbench, twelve runs, about 40 s together (`tb/`),
  among them `fe_rst_n` swept across the framing's cycles after a block's
  last sample, its bank claim and a truncating start flag, and a
  bench that fails on any edge of the four unit gated clocks in the
  workload's idle window (`tb/idle_gates_tb.sv`), which catches the mutant
  that leaves the detector's gate open
- constraints for the `func` and `shift` modes (`constraints/`), with the
  crossing, lockup-link and reset exceptions scoped to pins; every flow
  stage reads them as committed
- OpenROAD-flow-scripts flow with a Python floorplan generator and hooks:
  synthesis clock gating, scan replacement and stitching (eight chains, two
  lockup latches), a scan enable tree built by location down to one root,
  the scripted `clk` trunk (nested gates merged with their parents, those
  of 200 registers or more on feeds of their own, spread gates copied,
  small gates grouped on runs of their own near their enable drivers,
  clock cells kept out of the channels between macros, spread taps split
  into one inverter per cluster, taps balanced to the 97% arrival) and a
  matched `axi_clk` root delay, SRAM read capture registers fixed beside
  their macros' pins, a flow SDC that leaves the scan enable
  free for repair (`flow/flow.sdc`), slew, capacitance and timing repair
  on the global routes, antenna repair with a margin after global route and
  in the router's session after detailed routing, a routed-database stage
  (`flow/route_fix.tcl`) that repairs timing on the routes' own extraction
  in rounds of one session each, routes every signal net again with the
  clock nets' wires kept, and fails when its router leaves violations;
  since commit 3a9570c it also lifts the long clock nets and the slow
  signal nets to met3 and met4 and buffers the pins still over the antenna
  rule (run r13), since commit 8cfc5d8 a run that stopped starts again
  after its last finished round, and since commit 92e3470 its full
  reroutes run at a layer adjustment of 0.1, which keeps signal nets from
  detouring round the kept clock wires; after it, a touch-up stage (`flow/route_touch.tcl`,
  `make route_touch`) that lifts the slow wires of the paths near failing
  setup, resizes on that stage's extraction and routes only the nets that
  it changes, with the tree builder's non-default clock rules taken off
  for the router (`flow/route_rules.tcl`, the cause of the incremental
  routes that had not converged since run r6; run r14)
- hand-off views (`make views`): GDS, LEF abstract, Liberty at ss, tt and
  ff each written in a session of its own, netlists, SPEF by corner and the
  SDC of each mode; the LEF and Liberty of run r19 are committed in
  `views/base/`, those of ECO run e15 in `views/eco/`, and sign-off's
  rebuilt check compares them
- the ECO revision as a script on the base's routed database (`make eco`,
  `eco/`), its pin order (`eco/pins.csv`, `doc/eco_pins.rst`), its own SDC
  (`constraints/eco_func.sdc`) and sign-off configuration
  (`signoff/wexford_dmd_eco.toml`) with its frozen table's moved cells
  written from the change report (`eco/frozen_except.py`); since commit
  f5f0161 it routes only its changed nets and keeps the base's other
  wires; run on r17 (run e14, `runs/24_run_r17.rst`), where it meets setup
  and hold
- a layout to GDS with converged detailed routing, DRC and LVS clean (runs
  r4, r10 to r17), and the whole `signoff run` on r17 and e14 to a verdict,
  recorded in `runs/signoff.csv`
- setup, hold, removal and recovery met at every corner in both modes on
  both revisions (r17: setup +0.176 ns at ss, hold +0.048 ns at ff; e14:
  setup +0.176 ns, hold +0.048 ns)
- `clk` port skew met at every corner on r17, and every clock figure of
  our clock report met at ff
- idle power at 12.3% of full load on r17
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

- run r19 on the frozen outline and ECO run e15 on it are built to GDS,
  with their hand-off models in `views/` and the ECO's frozen table
  written from e15 (`runs/25_run_r19.rst`); their `make signoff` and the
  figures of this README from it are still to come
- `clk` insertion 3.76 ns and skew 0.96 ns at ss against 3.5 and 0.7 ns,
  3.56 ns at the macros (r17, and e14, which keeps its tree); 492 clock
  pins over 150 ps at tt (worst 270 ps), against 229 on r16, most of them
  below long runs of the detector's nested gates, which the tree script
  of commit 71e1366 no longer builds (`runs/25_run_r19.rst`).
  Four tree designs (the stock tree of r4, the ct3 and ct4b trunks,
  repeaters on the trunk runs in ct5a and ct5b) and the clock lift of r13
  missed these. The latest registers sit behind gates and inverters that
  each drive several runs of a millimetre or more (`runs/22_run_r15.rst`)
- slew at 715 pins at ss, 36 at tt and 10 at ff (r17): worst on the delay
  buffers of one trunk run (`clock_gates_run_3`, whose `clkinv_16` drives
  four loads over 1,289 by 974 um), then antenna diodes on slow nets, SRAM
  inputs and long repeater nets
- utilization 48.6% routed against 46% within 2 points, from the hold and
  slew buffers
- the register reset at a commit's accepting edge is shown safe by a
  reading of the RTL (`runs/24_run_r17.rst`), not by a gate-level
  simulation with timing
- release 1.1 has no `signoff run --release` and no single `make signoff`
  in a clean checkout; its figures come from the parts of `make signoff`
  run one by one on the same build folder (`runs/24_run_r17.rst`)
- mutants 22, 23 and 28 survive: by our reading none can change an output
  (`runs/23_run_r16.rst`), and sign-off's own proof stopped undecided.
  Control mutant 93 (the reset of `u_ingest.in_valid` removed) survives on
  the mended RTL, output-equivalent by our reading (`runs/24_run_r17.rst`).
  The clock gate bench counts for mutants and coverage but not at a
  release, where 26 of 30 are caught. No run reaches the branch of
  `rtl/llr_scaling.sv` line 143
- sign-off's DRC does not check density
- the estimator lane of the south strip is split across the macro row, so
  its clock and data cross the 60 um channel east of the south-west macro
- the cell count is 2.8 times the 34,000 estimate (window buffers in
  flip-flops, four-bit estimator lanes, the flow's fast-adder mapping)

## Use

Tools: the installed OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Magic, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A
kit in `$PDK_ROOT`, and `xvfb-run` for the layout pictures. Sign-off is
the installed `signoff` command, which this project needs and does not
contain. Only a `SIGNOFF PASS` verdict counts as
signed off.

The test command, which CI runs through `.ci/run`:

    make ci

Other targets:

| target | does |
|---|---|
| `make synth floorplan place cts route route_fix route_touch finish` | flow stages into `build/base/`, each rerun when its inputs' content changes |
| `make CORE_SIZE= ...` | the flow with the core sized from the netlist at 46% instead of the frozen core |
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
