Trial rt6: clock and slow nets lifted to met3 and met4, antenna buffers
=======================================================================

Trial rt6 is run r11's routes (the same start as r12) taken through the
routed-database stage of commits 3a9570c and d5fea17 (ae17d98 came after
it), at eight threads.
Nothing before detailed routing changed. It was not signed off in this
record; run r12 stays the base revision.

The cause
---------

Three classes of r12's misses came from one fault: the global router put
long nets on met1 and met2, whose wires have about 0.89 ohm/um, against 0.16
on met3 and met4 (the platform's layer RC). The platform asks for met3 and
above on clock nets, and the router counts them (``[INFO GRT-0019] Found
2313 clock nets.``), but kept the layer range on only part of them. Read
from r12's routed DEF with ``scripts/clock_wire_layers.py``::

    clock nets: 2313
    clock wire: 490.6 mm, of it on met1 and met2: 241.3 mm (49.2%)
    nets with the most wire on met1 and met2:
      clock_enable_gate_85_2_3_out: 1956 of 3417 um
      clock_enable_gate_40_clone_3_root_out: 1836 of 3084 um

In r12's sign-off SPEF at ss, the trunk net ``clock_enable_gate_85_2_3_out``
had 3.89 kOhm and 0.565 pF and 2.64 ns of slew at its loads, while its
sibling ``clock_enable_gate_85_2_1_out``, with 0.581 pF but nearly all of
its wire on met3 and met4, had 0.92 kOhm and 1.01 ns. A fresh global route
of r12's tree with the clock range set again, and one with met4 and met5,
gave the same kind of guides (``clock_enable_gate_58_0_out`` 607 um on met1
and 966 um on met2 with met3 to met5 asked for).

The signal nets over the slew limit have the same fault: the 239 signal
nets over 0.5 ns at ss in r12's sign-off, most driven by ``buf_16`` repair
buffers, held 84 of their 114 mm of wire on met1 and met2. Sizing their
drivers up cannot help: a trial on r12's routes sized 17 drivers and left
908 pins over the limit, as before, because the rest are already
``buf_16`` or clock cells. The global router's resistance-aware mode
(``global_route -resistance_aware``) moved none of that wire to the upper
layers in a global route of r12's design.

The antenna misses of r12 were nine nets that already had a diode, and the
repair adds no second one (GRT-0243): seven met3 and met4 runs of 400 to 500
um to SRAM address and chip-select pins, whose gate area in the run-time
view is only 0.06 um2, one run to a decoder write-data register and one met1
run to a scan data pin.

The fix
-------

* ``flow/clock_layers.tcl``: the first round of the routed-database stage
  takes the wires of the 1,143 clock nets whose pins span more than 50 um,
  and of every signal net, away, routes globally, moves each of those clock
  nets' guides on met1 and met2 longer than one routing cell to met3 (along
  x) or met4 (along y) with a stack of guides at each end and pin, and
  routes in detail. Lifted into the kept wires of every other net instead,
  the same 1,143 nets stopped at 5,606 shorts and spacing violations from
  the router's fifth pass on.
* From the second round on, the signal nets over the slew limit on the
  round's extraction, and the nets whose pins span more than 200 um with a
  driver within 0.05 ns of failing setup, join a list that the stage keeps
  from round to round, and each full reroute lifts their guides the same
  way. The second kind came from the first round's extraction, whose worst
  path (-1.553 ns) lost 1.15 ns in one such wire, from the ``buf_16``
  ``wire15402`` to a ``nand2_1``.
* A third repair round.
* ``flow/antenna_buffers.tcl``: after the diode rounds, each pin still over
  the rule gets a ``buf_8`` beside it, so that the long run ends at the
  buffer's gate (0.7425 um2); the buffers are legalized with every other
  cell held and the changed nets routed again. On r12's routes this took the
  nine nets to none, and the router converged with no violations in 11
  minutes at four threads.

Two stops
---------

* The first round ran once with the second bullet's code edited into the
  script while the session read it, and stopped after its extraction
  (``[ERROR STA-0341] incomplete command at end of file``). It was resumed
  from the lifted database that it had written, by the script of commit
  3a9570c, which reads that database when it is there; the stage's make
  target removes it before a run, so a whole run always lifts.
* The third round stopped in its first antenna buffer round with
  ``[ERROR EST-0104] inconsistent parasitics state``: the resizer's
  ``insert_buffer`` refuses a session that has read a SPEF and routed
  again, which the test on r12's routes, with no SPEF read, had not
  shown. Commit d5fea17 builds the buffers in the database instead, which
  ran clean in such a session on r12's routes, and the third round ran
  again from the second round's database.

The rounds were run by hand with the commands of the stage's make recipe,
without its removal of the stage's files, so that the resumes could read
them.

Figures
-------

The lifted routes, on the stage's extraction before any repair, with our
clock report (``scripts/clock_report.sh``), beside r12's finished layout
with its final SPEF; the slews are OpenSTA's at the clock nets' loads at
ss, r12's on sign-off's SPEF::

    clk at ss                       r12       rt6 lifted
    insertion, registers            4.207     4.254 ns
    skew, registers                 1.436     1.411 ns
    insertion, macros               3.661     3.835 ns
    clk to axi_clk, crossings       0.575     0.693 ns
    clk skew at ff                  1.174     0.746 ns
    worst trunk slew                2.643     1.190 ns
    clock nets over 0.5 ns          103       77

The lift took the trunk's slews down but not the insertion at ss: the
latest register, ``u_detector.gamma[3][1]``, sits behind
``clock_enable_gate_121_2_0_1``, a ``clkinv_16`` that drives 0.561 pF in
1.023 ns at ss, below another that drives 0.663 pF in 0.490 ns. Those loads
are the tree's own, not the wire's resistance.

The rounds, on the stage's own extraction with both corners loaded
(setup at ss, hold the worst corner)::

    round 1: setup -1.553 ns, hold -0.089 ns
    [INFO RSZ-0051] Resized 218 instances: 218 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.
    worst slack max -0.694
    round 1: 341 nets changed, routing every signal net again
    round 2: setup -0.178 ns, hold 0.042 ns
    [INFO FLW-0950] 91 signal nets over the slew limit, 91 more long nets near failing setup.
    [INFO RSZ-0051] Resized 20 instances: 19 up, 1 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max -0.146
    [INFO FLW-0944] Lifted 1590 global-route runs of 182 nets to met3 and met4.
    round 3: setup -0.640 ns, hold 0.049 ns
    [INFO FLW-0950] 58 signal nets over the slew limit, 86 more long nets near failing setup.
    [INFO FLW-0949] Round 3: 144 slow nets, 238 nets to lift.
    [INFO RSZ-0051] Resized 301 instances: 301 up, 0 up match, 0 down, 0 VT
    worst slack max 0.024
    [INFO FLW-0944] Lifted 1775 global-route runs of 238 nets to met3 and met4.

Each full detailed route converged with no violations in about 26 minutes.
Every reroute moves setup by several tenths of a nanosecond: r12's second
round came back from -0.111 ns, rt6's second from -0.146 to -0.640 ns.
The worst path of the third round's input starts at
``u_detector.parity_delay[2]`` and runs through two ``buf_16`` repeaters of
a long broadcast; the first drives 0.527 pF with 0.767 ns of slew at ss,
and the wire after it takes 1.085 ns. The repair sizes cells on the routes
it reads, and the next reroute draws those long nets again, so the rounds
do not converge on setup; long nets want repeaters placed for their routed
length, which the stage does not do.

The antenna rounds after the third reroute took 433 nets over the rule to
33, 8 and 3 (r12: 336 to 31, 12 and 9). The first antenna buffer round put
a ``buf_8`` beside the three pins left (two SRAM ``csb0`` and ``web0``
pins and an ``addr1`` pin), the router converged, and one net was left, on
another SRAM's ``web0``::

    [INFO FLW-0946] Antenna buffer round 1: 3 buffers, 1 nets over the rule left.

The second buffer round then stopped with ``[ERROR ODB-0440] Attempt to
connect iterm ... web0 to a null net``: it numbered its buffer from 0 again,
and the database refused the taken name. Commit ae17d98 numbers on past the
taken names and fails plainly when a buffer cannot be made; it was checked
on r12's routes with two names taken, not in the stage. So rt6 has no
finished database: the stage's fill, closing extraction and ``make finish``
did not run, and nothing of rt6 went through sign-off.

The third round was later run again with the stage of commit ae17d98 and
the database finished as run r13 (``runs/20_run_r13.rst``).
