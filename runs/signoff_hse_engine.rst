Engine sign-off
===============

The engine's layout from run e7 was judged four times by the sign-off command,
and the layout from run e8 once, each time with every check in both modes
(``func`` and ``shift``) at the SS, TT and FF corners. Runs e7-s4 and e8-s1 end in
SIGNOFF PASS with 27 checks passed. The others are not applicable: nothing is
frozen, no view is committed, the kit has no antenna rules, the engine has no
hardened block, goal or planted fault of its own, and a recording run writes
its figures instead of comparing them.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failed
     - open
     - wall time
   * - e7-s1
     - FAIL
     - ``rtl``, ``gatesim``, ``coverage``, ``power``, ``ir``, ``record``
     - ``mutants``
     - 12 min 25 s
   * - e7-s2
     - FAIL
     - ``gatesim``, ``mutants``, ``record``
     -
     - 11 min 32 s
   * - e7-s3
     - OPEN
     -
     - ``gatesim``
     - 10 min 2 s
   * - e7-s4
     - PASS
     -
     -
     - 7 min 27 s
   * - e8-s1
     - PASS
     -
     -
     - 8 min 25 s
   * - e9-s1
     - FAIL
     - ``slack``, ``exceptions``, ``record``
     -
     - not recorded
   * - e11-s1
     - PASS
     -
     -
     - 18 min 31 s
   * - e11-s2
     - PASS
     -
     -
     - in ``make signoff``
   * - e11-r1
     - PASS, release bars
     -
     -
     - 41 min, four threads

Register pairing
----------------

Run e7-s1 could not pair a sixth of the registers with the RTL:

.. code-block:: text

   fail registers: 649 of 3859 registers' next states differ from the RTL: u_ctx.above[0][10],
        u_ctx.above[0][11], u_ctx.above[0][12], u_ctx.above[0][13], u_ctx.above[0][14] and 644 more
   fail macros: 40 of 450 macro inputs differ from the RTL: u_ctx.u_line.u_macro/wd_in[18], ...
   note: 440 registers of the final netlist have no partner: u_ctx.above[0][23], ...

The ``above``, ``left`` and ``transfer`` arrays of ``hse_ctx`` are declared with
bits 31:9. Synthesis names each register bit by its declared index (9 to 31),
and the check's RTL reader by its offset from bit 0 (0 to 22). Bits 9 to 22 were
therefore paired with the wrong partners, bits 23 to 31 had none, and the
sequencer's context registers and the line buffer's write data, which read
these arrays, differed in turn. The equivalence check of the same netlist
against the RTL passed, and the gate-level runs gave the model's bitstreams.

The three arrays are now listed under ``[[retimed]]`` in the engine's
configuration, so that the check pairs their bits by their logic. Runs e7-s2
to e7-s4 proved all 3,828 registers and 450 memory inputs equal to the RTL, none
of them by random runs.

Testbench changes
-----------------

In run e7-s1, ``gatesim``, ``coverage``, ``power`` and ``ir`` failed on a check that
was added to the testbench while the run was in progress (``largest latency
660, but a record waited at least 698 cycles``). The ``bench`` check had been
built before it and passed. The testbench changed again before run e7-s2, and
from then on every run passed on the RTL and on both netlists, except the one
below. Because the workload changed, the power of e7-s2 (21.55 mW) and e7-s3
(20.87 mW) differ by 3%.

The mutant score of e7-s2 was 26 of 30 (86.7%) and 19 of 20 in control logic,
so the pending row for the engine's mutants was removed.

Power-on of the ring handshake
------------------------------

.. code-block:: text

   fail synth/test=ring: fails from seed1: BENCH FAIL, after: ERROR: cycle 69: mi_ready rose
        before a commit followed the core reset
   fail final/test=ring: fails from seed1: (the same)

The run starts from random register values. The ring's request flop
``u_ring.command_req`` starts high. The testbench releases ``rst_n`` after eight
core cycles, but ``ring_rst_n`` acts only on the first ``ring_clk`` edge, at
8.2 ns. At 8.6 ns the core's own reset stage releases while the core side of the
request synchronizer still shows the stale request, so the core takes a command
that was never written. ``config_valid`` rises at 9.5 ns with a random
configuration, and ``mi_ready`` at 10.5 ns. The RTL fails in the same way from
such a start (one seed in five with random initial values), so neither
synthesis nor the layout is involved.

Run e7-s3 ran with the item listed in signoff/pending. The core side of
``hse_ring`` was then changed to acknowledge a request that is already high when
the core leaves its reset without acting on it, and to act only on requests
that it has seen low since its reset. The ring is top-level logic, so the
engine's netlist and layout did not change. In e7-s4 the ring run passed from
every start, and the pending row was removed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - e7-s1
     - e7-s4
     - e8-s1
   * - registers that differ from the RTL
     - 649 of 3,859
     - 0 of 3,828
     - 0 of 3,828
   * - gate-level runs passed
     - 2 of 24
     - 24 of 24
     - 24 of 24
   * - mutants caught
     - 24 of 30
     - 26 of 30
     - 26 of 30
   * - setup slack, SS (ps)
     - +13.1
     - +13.1
     - +17.5
   * - hold slack, FF (ps)
     - +8.3
     - +8.3
     - +9.5
   * - static drop, VDD and VSS (limit 0.5%)
     - not run
     - 0.124%, 0.129%
     - 0.069%, 0.061%
   * - workload power, TT (mW)
     - not run
     - 20.87
     - 20.91

In e7 the worst setup path runs from ``scan_in[3]`` to the scan input of
``st_data[20]``, and in e8 from ``scan_in[0]`` to the scan input of
``u_seq.held[77]``, both in ``func`` at SS. The worst hold path of both is a
``cdfl_data`` input into ``load_data`` at FF. Layout e8 adds the M5 straps of
Engine grid density and the repair after routing of Repair after routing and
the ECO, which account for the lower drop and the wider margins. Runs e7-s3,
e7-s4 and e8-s1 were made with ``--record``, and the figures of e8-s1 are the
engine's rows of runs/signoff.csv.

Not checked
-----------

The memories have a typical view only, so slack, power and drop at the
memories are estimates. The DRC deck ran on 36 of the die's 105 windows, and
LVS traced metal to the cells' pins without extracting devices. In e8 none of
those windows covers the south ends of four thin M5 straps, whose vias break
V5.M5.EN.1 where the top's run drew them (Top sign-off, Via enclosure at the
engines' south edge), so the PASS of e8-s1 does not cover that fault. The drop is
taken with ideal supplies on the engine's six M7 pin shapes, and the top's
share is judged at the top.

Layouts e9 and e11
------------------

Run e9-s1 judged the first layout of the new outline. Setup missed in ``func``
at SS on the scan input of the first flop of chain 0:

.. code-block:: text

   fail setup/func/SS: -0.003162 ns (at least 0), scan_in[0] to u_seq.held[76]$_DFFE_PP_/SI; 2 of 8485 endpoints miss

The path carried three hold buffers (110 ps at SS) that the repair after the
clock tree had put there for a margin of 15 ps over the 10 ps uncertainty.
The margins were then set from the measured difference to sign-off (Hold
margins), and the path keeps its setup budget.

It also failed ``exceptions``, because the comment pass had cut the reason
above each case analysis on ``scan_en`` to a label, and ``record``, whose figures
belonged to e8. The reasons were written back. A run on e11 was stopped once
the same ``exceptions`` failure showed. Run e11-s1, which also wrote the
figures of record, then passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed   (0.077 % at most 0.5)
   PASS  coverage     lines 778 of 778, branches 312 of 312
   PASS  mutants      26 of 30 caught, control 20 of 20
   figures: setup_slack_ns=0.01624 hold_slack_ns=0.002346 cell_area_um2=2830.5 power_mw=20.751
   SIGNOFF PASS hse_engine: 27 passed

Its hold figure, +2.3 ps at FF, is 5.0 ps under the flow's last figure for the
same layout. Inside the top the flat timing of both levels gives +6.3 ps at
the worst endpoint (Top sign-off).

Runs e11-s2 and e11-r1
----------------------

Run e11-s2 is the engine's step of one ``make signoff`` from a clean checkout of
commit 051dbb6, which rebuilt the layout from the RTL with the same figures,
and e11-r1 the run with the release bars on the same layout. Both pass, with
every figure within 2% of those of record:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS hse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Runs e16-s1, e16-s2 and e16-r1
------------------------------

Layout e16 is release 1.1's engine: the memories' clocks scheduled for hold,
hold repair at missed ends only, the scan chains ordered after the tree, and
6 ps of hold margin after routing (Hold buffers). Run e16-s1, with ``--record``,
wrote its figures to ``runs/signoff.csv`` and passed every check:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30, control 20 of 20)
   figures: ... cell_area_um2=2709.3 ... power_mw=20.697 period_ns=0.909 setup_slack_ns=0.015179 hold_slack_ns=0.003603
   SIGNOFF PASS hse_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against e11-s1 the power falls from 20.751 to 20.697 mW. Combinational power
falls by 0.065 mW with the hold buffers, and clock power rises by 0.008 mW with
the memories' clock buffers moved up the tree and their delay stages. Cell
area falls from 2,830.5 to 2,709.3 um2, 121.2 um2, where the hold buffers'
area fell by 120.3 um2. The drop is 0.074% (0.077%). Its worst setup path is a
scan input (``scan_in[0]`` into ``u_seq.held[76]``, +15.2 ps at SS) and its
worst hold path the CDF load data (``cdfl_data`` into ``load_data``, +3.6 ps
at FF).

An earlier ``make signoff`` of the same layout failed only ``record``, whose
figures were still e11's (cell area 2,709.3 against 2,830.5 recorded), and was
stopped there. Run e16-s2 is the engine's step of one
``make signoff`` from a clean checkout of commit 7042064 beside the locked
limits, which rebuilt e16 with a routed database identical byte for byte to
that of e16-s1. It passed every check with the same figures, the figures of
record among them:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS hse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Run e16-r1, ``signoff run --release`` in the same checkout, passed with nothing
open (28 passed, 18 minutes with eight jobs).
