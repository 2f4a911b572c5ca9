# Wexford-DMD

Wexford-DMD is the iterative dual-polarization combining demodulator of an
LDPC-coded telemetry ground receiver. It stores one 2,048-bit codeword's
matched-filter values for the right- and left-hand polarized channels and
makes five passes over them with the external LDPC decoder. Each pass
estimates both channels' gain and noise per 64-bit segment, combines them at
maximal ratio, runs a four-state max* forward-backward detector and returns
extrinsic LLRs. It is one flat sky130hd block with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 78 MHz at ss, 1.60 V, 100 C.


![Routed layout of run r19: macros, signal routing and the met4 and met5 grid](runs/r19_routed.png)

The design is **not signed off**: neither revision has given `SIGNOFF
PASS`. The layouts are run r19, the base revision, and ECO run e15, the
ECO script on r19, both on the frozen outline of 3,642.28 x 2,276.64 um
(core 3,622.04 x 2,254.88 um). Their sign-off and own-check figures
below come from one `make signoff` in a checkout of commit 7c4e819, at the Makefile's 12 threads,
on 2026-12-27 (the only local change while it ran was to the integration
notes, which no check reads); its build folder held r19 and e15,
built by `make` and `make eco` from the same committed inputs, which the
stages' content stamps reused, so that run did not repeat synthesis or
layout (`runs/25_run_r19.rst`). Sign-off's verdict is `SIGNOFF OPEN` on
both revisions: 28 checks passed on the base and 29 on the ECO, and
clocks and electrical are open on both. Both revisions meet setup and
hold at every corner and the die goal.

Commits before 8f70279, release 1.0 (commit c192da6) among them, carry two
reset faults: a front-end reset that meets a block's last sample can keep
a bank with the previous block's last word, and a register reset that
meets the edge accepting a commit can hand the core a mixed
configuration. They must not be used for new work.

The ECO script and the touch-up run on any base that `make` builds; no
ECO or metal-change script was written for one layout's routes alone.

## RTL freeze

The RTL is frozen at commit 8f70279, which makes every reset act on the
registers that another domain reads only at clock edges
(`runs/24_run_r17.rst`). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures name their run (`runs/runs.rst`). The design is flat, so sign-off's
own timing is the flat timing. Base figures are from that `make signoff`'s
sign-off run on r19 (recorded in `runs/signoff.csv`) and its own checks on
the same layout. ECO figures are from its sign-off run on e15 and its own
checks on e15, except idle power, which `make signoff` runs on the base
only and which was run by hand on e15 beside it.

| target | specification | base, run r19 | ECO, run e15 | from |
|---|---|---|---|---|
| longest pass | at most 2,200 cycles | 2,170 | same RTL | testbench workload |
| block, five passes | at most 11,000 cycles | 10,825 as `BLOCK_CYCLES` counts it; the testbench's figure of 10,829 counts pass 0 from the block's last sample at the pins | same RTL | same |
| throughput | at least 14.5 Mb/s | 14.75 Mb/s | same RTL | sign-off goals |
| core clock | 12.82 ns at ss | setup +0.050 ns at ss, met | setup +0.049 ns at ss, met | sign-off slack |
| hold, removal, recovery | no negative slack at any corner | met at every corner (hold +0.046 ns at ff, removal +0.229 ns at ff) | met at every corner (hold +0.046 ns at ff, removal +0.229 ns at ff) | same |
| decoder port budgets | 40% base, 55% ECO | met (sign-off sdc and slack) | met at 55%, decoder ports at least 2.89 ns of setup at tt (`dec_extrinsic_ready`); 68 ports at 7.0 ns in its SDC | sign-off; `scripts/check_eco_sdc.py` |
| ECO share of instances | at most 2% | - | 0.202% by sign-off (41 added, 40 moved, 155 resized by the script, 0.129%) | sign-off goals, `make eco` |
| outline | 1.6:1 at 46% utilization | die 3,642.28 x 2,276.64 um (8,292,160.34 um2), met; 48.5% routed, over 46% within 2 points | same die; 48.5% | sign-off goals, `scripts/check_floorplan.py` |
| cells | about 34,000 (limit 1.5 x 68,000 synthesized) | 94,960 synthesized | same netlist | sign-off size |
| detector window | 20 to 40, planned 32 | 20; 24 to 32 also keep a pass within 2,200 cycles, 36 and 40 do not | same | `runs/01_window_length.rst`; specification, Pass timing |
| idle standard-cell power | at most 15% of full load | 12.4% (11.70 of 94.70 mW at ss) | 12.6% (11.90 of 94.70 mW at ss), run by hand on the same layout | `scripts/idle_power.py` |
| slew, capacitance | 0.5 ns; the SRAM's 27.56 fF | 676 slew pins over at ss, 99 at tt, 7 at ff (worst `clock_free_0_stage/A`, a free cluster's stage on a long clock trunk run, 1.367 ns at ss); no pin over its capacitance limit | 633 slew pins over at ss, 99 at tt, 7 at ff (the same worst pin); no pin over its capacitance limit | sign-off electrical |
| clock pin slew at tt, port skew | 150 ps; 0.5 ns | 108 of 11,328 clock pins over at tt (worst 220 ps); port skew met at every corner | 108 of 11,328 clock pins over at tt (worst 220 ps); port skew met at every corner | sign-off clocks |
| insertion delay, skew | 3.5 ns, 0.7 ns | at ss `clk` 3.52 ns and 0.78 ns at the registers, 3.45 ns at the macros (met), `axi_clk` 3.16 ns, 0.55 ns from `clk` to `axi_clk` at the crossings; at ff every figure met (`clk` skew 0.47 ns) | at ss `clk` 3.52 ns and 0.78 ns, 3.45 ns at the macros (met), 0.55 ns from `clk` to `axi_clk`; at ff every figure met (`clk` skew 0.48 ns) | `scripts/clock_report.sh` |
| routing | met1 to met5, no overflow | no overflow, detailed routing converged with no violations | its 276 changed nets routed with no violations, every other wire the base's | flow and sign-off routing |
| IR drop, antennas | 3% per rail, clean | 0.051% (VDD), 0.051% (VSS); clean | 0.051% (VDD), 0.051% (VSS); clean | sign-off ir and antenna |
| DRC, LVS | clean | clean (SRAMs as black boxes; no density check) | clean | sign-off drc and lvs |
| scan flush, reset X-propagation | every chain; no unknown control output | pass (8 chains, 11,326 flops); pass | pass (8 chains, 11,326 flops); same RTL | `scripts/scan_flush.sh`, `scripts/xprop_reset.sh` |
| mutants, coverage | 85% of 30 and 70% of 20; 90% lines and branches | 27 of 30, 19 of 20; 99.7% lines, 98.8% branches | same RTL | sign-off mutants and coverage |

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
- OpenROAD-flow-scripts flow with a Python floorplan generator on the
  frozen core (`CORE_SIZE`) and hooks: synthesis clock gating, scan
  replacement and stitching (eight chains, two lockup latches), a scan
  enable tree built by location down to one root, the scripted `clk` trunk
  (nested gates merged with their parents, those of 200 registers or more
  on feeds of their own, spread gates copied, small gates grouped on runs
  of their own near their enable drivers, clock cells kept out of the
  channels between macros, spread taps split into one inverter per
  cluster, taps balanced to the 97% arrival) and a matched `axi_clk` root
  delay, SRAM read capture registers fixed beside their macros' pins, a
  flow SDC that leaves the scan enable free for repair (`flow/flow.sdc`),
  slew, capacitance and timing repair on the global routes, antenna repair
  with a margin after global route and in the router's session after
  detailed routing; a routed-database stage (`flow/route_fix.tcl`) that
  repairs timing on the routes' own extraction in rounds of one session
  each, lifts the long clock nets and the slow signal nets to met3 and
  met4, routes every signal net again at a layer adjustment of 0.1 with
  the clock nets' wires kept, buffers the pins still over the antenna
  rule, starts again after its last finished round when stopped, and
  fails when its router leaves violations; and a touch-up stage
  (`flow/route_touch.tcl`, `make route_touch`) that lifts the slow wires
  of the paths near failing setup, resizes on that stage's extraction and
  routes only the nets that it changes, with the tree builder's
  non-default clock rules taken off for the router (`flow/route_rules.tcl`)
- the die goal: both revisions on the frozen outline, 3,642.28 x
  2,276.64 um
- hand-off views (`make views`): GDS, LEF abstract, Liberty at ss, tt and
  ff each written in a session of its own, netlists, SPEF by corner and the
  SDC of each mode; the LEF and Liberty of run r19 are committed in
  `views/base/`, those of ECO run e15 in `views/eco/`, and sign-off's
  rebuilt check compares them
- the ECO revision as a script on the base's routed database (`make eco`,
  `eco/`), its pin order (`eco/pins.csv`, `doc/eco_pins.rst`), its own SDC
  (`constraints/eco_func.sdc`) and sign-off configuration
  (`signoff/wexford_dmd_eco.toml`), whose frozen table lists the 40 cells
  that e15 moves, written from its change report by `make eco_frozen`
  (`eco/frozen_except.py`); it routes only its changed nets and keeps the
  base's other wires, and sign-off's frozen items pass on e15
- layout to GDS with converged detailed routing, DRC and LVS clean, and
  the whole `signoff run` of both revisions to a verdict by one `make
  signoff`, recorded in `runs/signoff.csv`
- setup, hold, removal and recovery met at every corner in both modes on
  both revisions (r19: setup +0.050 ns at ss, hold +0.046 ns at ff; e15:
  setup +0.049 ns, hold +0.046 ns)
- `clk` port skew met at every corner on both revisions, `clk` insertion
  at the macros within 3.5 ns at ss, and every clock figure of our clock
  report met at ff
- idle power at 12.4% of full load on r19 and 12.6% on e15
- CI: sign-off's lock, design, bench, coverage and mutant checks, the CI
  placement with scan chains, flow checks, the floorplan and scan check on
  the frozen die, early sign-off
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

- `clk` insertion 3.52 ns and skew 0.78 ns at the registers at ss against
  3.5 and 0.7 ns (r19, and e15, which keeps its tree)
- 108 of 11,328 clock pins over 150 ps at tt (worst 220.06 ps at
  `u_prior_receiver.mem_wdata[31]` on r19, 220.23 ps on e15), on the leaf
  nets of a few taps (`clock_enable_gate_0_2_1_2`, the free clusters
  `clock_free_0_3_3` and `clock_free_1_2_3`) and at the ends of the
  clock-gate runs
- slew at 676 pins at ss, 99 at tt and 7 at ff on r19 (633, 99 and 7 on
  e15): worst on `clock_free_0_stage/A`, a free cluster's stage on a long
  trunk run with an antenna diode beside it (1.367 ns at ss); at ss
  clock tree inputs, antenna diodes on slow nets, SRAM inputs and long
  repeater nets; at tt nearly all are clock tree inputs, most of them the
  inverters that split the spread taps below `enable_gate_0`, at 0.53 to
  0.64 ns
- utilization 48.5% routed against 46% within 2 points, from the hold and
  slew buffers
- the register reset at a commit's accepting edge is shown safe by a
  reading of the RTL (`runs/24_run_r17.rst`), not by a gate-level
  simulation with timing
- no `signoff run --release` has been run
- mutants 22, 23 and 28 survive: by our reading none can change an output
  (`runs/23_run_r16.rst`), and sign-off's own proof stopped undecided.
  Control mutant 93 (the reset of `u_ingest.in_valid` removed) survives,
  output-equivalent by our reading (`runs/24_run_r17.rst`). The clock gate
  bench counts for mutants and coverage but not at a release, where 26 of
  30 are caught. No run reaches the branch of `rtl/llr_scaling.sv` line 143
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
