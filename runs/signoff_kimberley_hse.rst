Top sign-off
============

The top was judged by the sign-off command on three layouts, t6, t7 and t10,
with every check in both modes (``func`` and ``shift``) at the SS, TT and FF
corners. Layouts t6 and t7 hold the engine of run e7, and t10 that of e8. Run t7
is the flow of t6 rerun from the top's synthesis after the change to the ring's
command handshake, and t10 the flow of the layout closure from the RTL. The last
run, t10-s2, ends in SIGNOFF OPEN: one DRC marker inside an engine is listed in
signoff/pending, and every other check passes.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failed
     - open
     - wall time
   * - t6-s1
     - FAIL
     - ``rtl``, ``gatesim``, ``mutants``, ``record``
     - ``levels``
     - 37 min 51 s, four threads
   * - t7-s2
     - FAIL
     - ``slack``
     -
     - 19 min 17 s
   * - t7-s3
     - OPEN
     -
     - ``slack``
     - 20 min 36 s
   * - t10-s1
     - FAIL
     - ``drc``
     -
     - 17 min 34 s
   * - t10-s2
     - OPEN
     -
     - ``drc``
     - 23 min 51 s
   * - t14-s1
     - PASS
     -
     -
     - 47 min 3 s
   * - t14-s2
     - PASS
     -
     -
     - in ``make signoff``
   * - t14-r1
     - PASS, release bars
     -
     -
     - 59 min, six threads

The top's configuration gives every tool three times its usual time, for the
size of the design. Memory in use on the machine stayed below 15 GB during
these runs.

Layout older than the RTL
-------------------------

.. code-block:: text

   fail registers: 25 of 7589 registers' next states differ from the RTL: engine_slot[0].edge_clock_enable,
        engine_slot[0].gate_hold[0], engine_slot[0].gate_hold[1], ... and 20 more
   note: 1 registers of the RTL have no partner: u_ring.command_armed
   fail final/test=ring: fails from seed1: BENCH FAIL, after: ERROR: cycle 69: mi_ready rose before a
        commit followed the core reset

The change to ``hse_ring`` that arms the core's command handshake only after
the request has been seen low reached the RTL just before t6-s1 started, so
the run compared the layout of t6 with newer RTL. The registers that differ are
those that read the new ``command_armed`` register, and the ring run met the
power-on fault that the change removes (Engine sign-off, Power-on of the ring
handshake). The ``levels`` check was open because the engine's own run was then
open on the same fault.

Layout t7 was made from the new RTL. Run t7-s2 proved all 7,590 registers and
1,232 inputs of the engines equal to the RTL, passed every gate-level run, and
found the engine's passing run e7-s4 on the same GDS and RTL. Its mutant score
was 28 of 30 (93.3%) and 18 of 20 in control logic, so the pending row for the
top's mutants was removed.

CDF-port inputs
---------------

.. code-block:: text

   fail setup/func/SS: -0.007292 ns (at least 0), cdf_rdata[106] to u_cdf_axi.r_data[106]$_DFF_P_/D;
        34 of 17119 endpoints miss, by 0.1236 ns in all

     0.3883 ^ u_cdf_axi.fifo_data[262]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     0.8883 v input external delay
     0.9347 v input14/Y (BUFx2_ASAP7_75t_R)
     0.9634 v hold3704/Y (BUFx2_ASAP7_75t_R)
              ... seven more hold buffers ...
     1.2049 v hold10655/Y (BUFx2_ASAP7_75t_R)
     1.2452 ^ u_cdf_axi.r_data[106]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -0.0073   slack (VIOLATED)

Every failing endpoint is an input of the CDF port into ``u_cdf_axi``: 31 bits
of ``r_data`` from ``cdf_rdata``, ``r_last`` from ``cdf_rlast``, and ``cdf_wvalid``
and ``w_skid_valid`` from ``cdf_wready``. Hold repair gave each path about nine
buffers, 270 ps at SS, yet the same paths keep 77 to 85 ps of hold slack at FF,
the corner where hold is tightest. About three of the buffers are therefore
not needed. The capturing registers are also clocked 25 ps before the mean
arrival at SS. In t6 the same inputs met setup, and the worst setup path was
``bs_tready`` at +20 ps, so the miss comes from the new placement and tree of
t7 rather than from the constraints.

The flow's own final report showed the same paths at -3.4 ps (-31 ps in all).
Run t7-s3 ran with both figures listed in signoff/pending. Layout t10 meets
setup at SS by +60.0 ps, with its worst path inside the ring's counters, so
both rows were removed.

Via enclosure at the engines' south edge
----------------------------------------

.. code-block:: text

   fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm'
        at (255.85, 2.52) in kimberley_hse; stock blocks have none

The marker lies inside ``engine_slot[3]``, at (49.79, 1.44) in the engine's own
coordinates. Layout e8 adds a 24 nm M5 strap of each supply between the wide
pairs. Four of these straps start at the engine's south edge with their V5 to
the first M6 strap, and the via is flush with the strap on three sides, where
the rule asks for 11 nm on two opposite sides:

.. code-block:: text

   M5  (49.776, 1.296) to (49.800, 139.883)   strap
   V5  (49.776, 1.296) to (49.800, 1.584)     via, 24 nm wide like the strap

The straps at x = 0.528, 17.376 and 18.672 end in the same way, and the engine
is one cell placed four times, so every engine holds all four vias. The deck
runs on a sample of windows. The top's run drew one window at the die's south
edge, over engine 3, and found this via. Run e8-s1 drew three windows at the
engine's south edge, the nearest of which ends at x = 49.18, so none of the
four vias was checked there. Eight more draws of the engine's windows
(``--seed`` 1 to 8) reached none of them either, since the windows that were
drawn at that edge all lie between the memory columns. The difference between
the levels lies in the sample, not in the top's shapes.

The engine's grid must keep V5 off the thin straps' south ends, or extend those
straps at least 11 nm beyond the vias. Until then the marker is listed in
signoff/pending.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - t6-s1
     - t7-s2
     - t10-s2
   * - setup slack, SS (ps)
     - +20.0
     - -7.3
     - +60.0
   * - setup endpoints missed
     - 0
     - 34
     - 0
   * - hold slack, FF (ps)
     - +5.3
     - +6.9
     - +6.9
   * - registers that differ from the RTL
     - 25 of 7,589
     - 0 of 7,590
     - 0 of 7,590
   * - gate-level runs passed
     - 23 of 24
     - 24 of 24
     - 24 of 24
   * - DRC markers outside the stock rules
     - 0
     - 0
     - 1
   * - static drop, VDD and VSS (limit 2.5%)
     - 1.43%, 1.94%
     - 1.43%, 1.94%
     - 0.92%, 1.38%
   * - workload power, TT (mW)
     - 90.49
     - 90.39
     - 90.58

Runs t7-s2 and t10-s1 were made with ``--record``. Runs t7-s3 and t10-s2
compared their figures with those rows and passed, and the figures of t10-s1
are the top's rows of runs/signoff.csv.

Not checked
-----------

The top is timed through the engine's Liberty views, so paths inside the
engines and the skew between the top's and the engines' registers are left to
the project's own flat timing. The memories have a typical view only, so the
engines' timing at the memories is an estimate, and the drop, which takes the
memories' power from that view, is an upper bound. The DRC deck ran on 107 of
the die's 532 windows, and LVS traced metal to the cells' pins without
extracting devices.

Layout t14
----------

Layout t14 holds the engine of e11 on the outline of 282.528 x 187.38 um. A
run of the layout's checks alone (every check but the bench's, on their own
folder) passed first, DRC included, with 0 markers where t10 had the marker of
V5.M5.EN.1 (Strap ends). Its DRC took 34 minutes of the run. Run t14-s1, which
also wrote the figures of record, then passed every check, with the engine's
whole run e11-s1 on the same GDS for ``levels``:

.. code-block:: text

   PASS  slack        36 of 36 items passed   (setup +53.4 ps at SS, bs_tready to u_merge.bs_tvalid; hold +4.5 ps at FF, ring_in_data[9] to u_ring.ring_out_data[9])
   PASS  ir           drop/VSS 1.4646 % (at most 2.5), drop/VDD 0.83143 %
   PASS  drc          ran 258 rules
   PASS  mutants      28 of 30 caught, control 19 of 20
   PASS  coverage     lines 1348 of 1348, branches 566 of 566
   PASS  goals        7 of 7 items passed   (die_area_um2 52940, die_aspect 1.5078)
   figures: setup_slack_ns=0.053373 hold_slack_ns=0.004517 cell_area_um2=4537.4 power_mw=89.862
   SIGNOFF PASS kimberley_hse: 29 passed

Sign-off's drop charges every memory with its Liberty power, about 3.1 mW, so
it is an upper bound. The project's own IR check, with the sustained workload's
activity and the specified memory power, gives the drop that is held to the
budget (Checks).

Runs t14-s2 and t14-r1
----------------------

Run t14-s2 is the top's step of the same ``make signoff`` from a clean checkout
of commit 051dbb6, and t14-r1 the run with the release bars. Both pass:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS kimberley_hse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The deck samples a fifth of the die's windows in each run, which is why the
strap ends were also read from the DEF (Strap ends).

Runs t19-s1, t19-s2 and t19-r1
------------------------------

Layout t19 is release 1.1's top, laid out on e16's models, which keep the
engine's derate (Hold buffers). Run t19-s1, with ``--record``, wrote its
figures to ``runs/signoff.csv`` and passed every check:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed   (1.4607 % at most 2.5)
   PASS  mutants      2 of 2 items passed   (28 of 30, control 19 of 20)
   figures: ... cell_area_um2=4382.1 ... power_mw=89.621 period_ns=0.909 setup_slack_ns=0.059631 hold_slack_ns=0.004505
   SIGNOFF PASS kimberley_hse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The power falls from 89.862 to 89.621 mW. The four engines count 82.787 mW
with e16's own figure (83.003 with e11's), and the top's own logic 6.834 mW
(6.859): combinational power falls by 0.012 mW and clock power by 0.018 mW,
and leakage rises by 0.008 mW with the 1,158 SLVT cells that repair after the
tree put into the top (none on t14). Cell area falls from 4,537.4 to
4,382.1 um2, 155.3 um2, where the hold buffers' area fell by 146.9 um2.

Run t19-s2 is the top's step of one ``make signoff`` from a clean checkout of
commit 7042064 beside the locked limits, which rebuilt t19 with a routed
database identical byte for byte to that of t19-s1, and passed with the same
figures:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS kimberley_hse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run t19-r1, ``signoff run --release`` in the same checkout, passed with nothing
open (30 passed, 42 minutes with eight jobs).
