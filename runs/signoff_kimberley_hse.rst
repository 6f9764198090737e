Top sign-off
============

The top was judged by the sign-off command on two layouts, t6 and t7, with
every check in both modes (``func`` and ``shift``) at the SS, TT and FF corners.
Both layouts hold the engine of run e7. Run t7 is the flow of t6 rerun from the
top's synthesis after the change to the ring's command handshake. The last
run, t7-s3, ends in SIGNOFF OPEN: setup at SS misses on 34 inputs of the CDF
port, which signoff/pending lists, and every other check passes.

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
     - (see below)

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

This is not fixed. The layout must give these inputs fewer hold buffers, or
clock their registers later. The flow's own final report shows the same paths
at -3.4 ps (-31 ps in all). Both figures are listed in signoff/pending.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - t6-s1
     - t7-s2
   * - setup slack, SS (ps)
     - +20.0
     - -7.3
   * - setup endpoints missed
     - 0
     - 34
   * - hold slack, FF (ps)
     - +5.3
     - +6.9
   * - registers that differ from the RTL
     - 25 of 7,589
     - 0 of 7,590
   * - gate-level runs passed
     - 23 of 24
     - 24 of 24
   * - static drop, VDD and VSS (limit 2.5%)
     - 1.43%, 1.94%
     - 1.43%, 1.94%
   * - workload power, TT (mW)
     - 90.49
     - 90.39

Run t7-s2 was made with ``--record``, and its figures are the top's rows of
runs/signoff.csv.

Not checked
-----------

The top is timed through the engine's Liberty views, so paths inside the
engines and the skew between the top's and the engines' registers are left to
the project's own flat timing. The memories have a typical view only, so the
engines' timing at the memories is an estimate, and the drop, which takes the
memories' power from that view, is an upper bound. The DRC deck ran on 107 of the die's 532 windows,
and LVS traced metal to the cells' pins without extracting devices.

Layout t10
----------

Run t10-s1 judged layout t10 (with engine e8, after the layout closure of the
grid, the facing registers and the clock balance). Setup at SS is now +60.0 ps
and hold +6.9 ps, so the CDF-port inputs that missed in t7 pass, and the drop
reads 1.38% against the top's 2.5%. The run ends in SIGNOFF FAIL on a single
DRC marker:

.. code-block:: text

   fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm'
        at (255.85, 2.52) in kimberley_hse; stock blocks have none

The cut belongs to engine 3's own grid: a ``via5_6_24_288`` where the 24 nm M5
strap added in layout e8 crosses the M6 strap along the engine's south edge.
The engine's own run e8-s1 of the same GDS passes DRC, and the other three
engines show no marker, so the difference lies in what the top places beside
engine 3 at that corner. It is listed in signoff/pending and not yet mended.
Every other check of t10-s1 passes, ``levels`` among them.
