# Wexford-DMD

Wexford-DMD is the iterative dual-polarization combining demodulator of an
LDPC-coded telemetry ground receiver. It stores one 2,048-bit codeword's
matched-filter values for the right- and left-hand polarized channels and
makes five passes over them with the external LDPC decoder. Each pass
estimates both channels' gain and noise per 64-bit segment, combines them at
maximal ratio, runs a four-state max* forward-backward detector and returns
extrinsic LLRs. It is one flat sky130hd block with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, at 78 MHz at ss, 1.60 V, 100 C.

![Routed layout of run r11: macros, signal routing and the met4 and met5 grid](runs/r11_routed.png)

The design is **not signed off**, and neither revision has given
`SIGNOFF PASS`. Run r11 (`runs/17_run_r11.rst`) took the frozen RTL from an
empty build folder through the whole flow to a GDS in 1 h 48 min at eight
threads, with the flow of commit dece373 and the routed-database stage of
commit ef9f931. The whole `signoff run` went to a verdict on it in both
modes at every corner, recorded in `runs/signoff.csv`: `SIGNOFF FAIL`, 25
checks passed (DRC, LVS, routing, equivalence, gate-level simulation,
structure and IR drop among them), antenna failed on 3 nets, and slack,
clocks, electrical and the outline goal open. The table below is r11's
unless it names another run. Run r10 (commit e3d38d2,
`runs/16_run_r10.rst`) is the run before it, with the older clock tree.
The ECO revision has not been built on either.

## RTL freeze

The RTL is frozen at commit 0f32192. Later RTL changes need a reason from
a report, a review or a failing test. Run r4 was built from it with the
flow of commit deb94da, from a clean checkout through synthesis to the GDS.

## Targets and results

Figures name their run (`runs/runs.rst`). The design is flat, so sign-off's
own timing is the flat timing. Sign-off figures are from its whole run on
r11; the others are from the flow and our own scripts on the same layout.

| target | specification | measured | from |
|---|---|---|---|
| longest pass | at most 2,200 cycles | 2,170 | testbench workload, commit 0f32192 |
| block, five passes | at most 11,000 cycles | 10,825 (10,829 bounded at the pins) | same |
| throughput | at least 14.5 Mb/s | 14.76 Mb/s | 2048 x 78 MHz / 10,825 |
| core clock | 12.82 ns at ss | setup -0.801 ns at ss, 170 of 23,211 endpoints (r10: -0.912 ns, 90) | sign-off slack on r11 |
| hold | no negative slack at any corner | -0.025 ns at tt, -0.027 ns at ff, 5 and 7 endpoints on short scan links; removal met | same |
| outline | 1.6:1 at 46% utilization | die 3,642.28 x 2,276.64 um (8,292,160.34 um2), core 3,622.04 x 2,254.88 um; 48.6% routed, over 46% within 2 points | `scripts/check_floorplan.py` on r11 |
| cells | about 34,000 (limit 1.5 x 68,000 synthesized) | 93,862 synthesized | sign-off size on r11 |
| detector window | 20 to 40, planned 32 | 20 | `runs/01_window_length.rst` |
| idle standard-cell power | at most 15% of full load | not measured on r10 or r11: Verilator 5.046 on this machine fails on the gate-level bench; r4: 9.3% | `scripts/idle_power.py` |
| slew, capacitance | 0.5 ns; the SRAM's 27.56 fF | 817 slew pins over at ss (worst 2.69 ns on a trunk inverter above `enable_gate_85`); no SRAM read-data pin over | sign-off electrical on r11 |
| clock pin slew at tt, port skew | 150 ps; 0.5 ns | 291 clock pins over at tt (worst 269 ps); `clk` port skew 0.518 ns at ss, met at tt and ff | sign-off clocks on r11 |
| insertion delay, skew | 3.5 ns, 0.7 ns | at ss `clk` 4.23 ns and 1.46 ns at the registers, 3.68 ns at the macros, `axi_clk` 3.36 ns, 0.59 ns from `clk` to `axi_clk` at the crossings; at ff `clk` skew 1.20 ns, 0.45 ns at the crossings | `scripts/clock_report.sh` with r11's SPEF |
| routing | met1 to met5, no overflow | global route with no overflow (19.93%), detailed routing converged with no violations | run r11 |
| IR drop, antennas | 3% per rail, clean | IR drop passes; 3 nets over the antenna rule after three rounds | sign-off on r11 |
| DRC, LVS | clean | clean (SRAMs as black boxes; sign-off's DRC does not check density) | sign-off on r11 |
| grid, macros, placement, constraints, equivalence, crossings | sign-off checks | pass | sign-off on r11 |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 20 of 20 | sign-off mutants |
| coverage | 90% lines and branches | 99.70% lines, 98.78% branches (commit 7e1506b), passing in sign-off on r11 and in CI | sign-off coverage |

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
  gates copied, small gates grouped on runs of their own near their enable
  drivers, spread leaves clustered, taps balanced to the 97% arrival) and a
  matched `axi_clk` root delay, SRAM read capture registers fixed beside
  their macros' pins, a flow SDC that leaves the scan enable
  free for repair (`flow/flow.sdc`), slew, capacitance and timing repair
  on the global routes, antenna repair with a margin after global route and
  in the router's session after detailed routing, a routed-database stage
  (`flow/route_fix.tcl`) that fails when its router leaves violations
- hand-off views (`make views`): GDS, LEF abstract, Liberty at ss, tt and
  ff each written in a session of its own, netlists, SPEF by corner and the
  SDC of each mode; the LEF and Liberty of run r11 are committed in
  `views/base/` and compared by sign-off's rebuilt check
- the ECO revision as a script on the base's routed database (`make eco`,
  `eco/`), its pin order (`eco/pins.csv`, `doc/eco_pins.rst`), its own SDC
  (`constraints/eco_func.sdc`) and sign-off configuration
  (`signoff/wexford_dmd_eco.toml`), tried on run r4 (`runs/eco_trial.rst`)
- a layout to GDS with converged detailed routing, DRC and LVS clean (runs
  r4, r10 and r11), and the whole `signoff run` on r11 to a verdict,
  recorded in `runs/signoff.csv`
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

- setup at ss, -0.801 ns on r11: a broadcast from `u_sequencer.proc_bank`
  to the estimator lanes and LLR scaling crosses the die through sixteen
  repeaters (8.5 ns of the path in r10); global route reads it about 0.75
  ns better than the extraction, so the repair there cannot see it
- the routed-database repair is off: its incremental reroute after an
  edit stays at 1,645 violations on r10's routes (trials rt1 and rt2), and
  so does the ECO's (817), for a cause not found. A full global and
  detailed route after the repair converges (trial rt3, setup -0.909 to
  -0.359 ns, but hold -0.059 to -0.143 ns). The stage and the ECO now
  route every net again after their edits (commit 153153b), and the
  repair waits for a second repair on the new routes
- hold -0.027 ns at ff and -0.025 ns at tt on short scan links
- slew at 817 pins at ss, the worst on long trunk runs of the tree
- `clk` insertion 4.23 ns and skew 1.46 ns at ss against 3.5 and 0.7 ns;
  291 clock pins over 150 ps at tt; `clk` port skew 0.518 ns at ss
- antenna: 3 nets left after ORFS's three rounds (sign-off fails on them)
- utilization 48.6% routed against 46% within 2 points, from the hold and
  slew buffers
- idle power was not measured on r10 or r11: Verilator 5.046 on this
  machine stops with an internal error on the gate-level bench (with
  `-fno-localize` it faults, and with `-O0` the build ran past the
  script's 40-minute limit), so the check fails
- the ECO revision: on r10 its incremental reroute stuck at 817
  violations; on r11, routing every net again (trial e5,
  `runs/17_run_r11.rst`) converged, with 0.585% of the instances changed
  and the decoder ports met at 55%, but 7 antenna nets and hold -0.392 ns
  across the design; its sign-off, own checks and views were not run, and
  the committed ECO pin order is r4's
- the locked outline bound (8,292,160 um2) is below the die that it names
  (8,292,160.34 um2), so sign-off's goal on it fails; listed in
  `signoff/pending` as a misstatement of the limit
- sign-off's DRC does not check density
- the estimator lane of the south strip is split across the macro row, so
  its clock and data cross the 60 um channel east of the south-west macro
- the cell count is 2.8 times the 34,000 estimate (window buffers in
  flip-flops, four-bit estimator lanes, the flow's fast-adder mapping)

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
