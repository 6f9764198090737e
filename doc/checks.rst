Checks beside sign-off
======================

The sign-off command times each level alone, with the engine seen from the top
through its timing view, and it neither shifts the scan chains nor charges the
memories with their specified power. The project's own checks cover that
ground. They read the final results of both levels that the flow leaves in
``build/`` and change nothing there. Their reports go to ``build/own/``
(``OWN_DIR``).

.. list-table::
   :header-rows: 1

   * - target
     - check
     - time
   * - ``make own-scan-engine``
     - shift through the engine's four chains
     - 35 s
   * - ``make own-scan-top``
     - shift through the top's 22 chains, the engines' netlists included
     - 95 s
   * - ``make own-flat``
     - flat timing of both levels in four sessions
     - 25 s
   * - ``make own-clocks``
     - insertion delay and skew of each level at SS and FF
     - 15 s
   * - ``make own-ir-engine``, ``make own-ir-top``
     - static drop with the sustained workload's activity and the memories at their specified power
     - about 3 min for the activity, then 15 s each
   * - ``make own-cases``
     - every check against inputs that it must fail on
     - 90 s
   * - ``make own-checks``
     - all of the above in turn, each whatever failed before it
     - 8 min

Each check fails on a missing input, a line of an input or of a tool's output
that it cannot parse, a tool that exits with an error, and a session that runs
longer than ``OWN_TIMEOUT`` (600 s). Sessions use at most ``OWN_THREADS`` (4)
threads. A check prints one verdict line for each of its keys. A key that
``signoff/pending`` lists is reported as ``OPEN`` with the listed figure, and a
listed key that passes fails, so that its row is removed.

.. list-table::
   :header-rows: 1

   * - key
     - passes when
   * - ``scan_shift_engine``, ``scan_shift_top``
     - every bit at every scan output is the predicted one
   * - ``flat_setup``, ``flat_hold``
     - no negative slack in any mode or corner
   * - ``flat_clocked``
     - every register has a clock in every session
   * - ``flat_boundary_skew``
     - every register pair across an engine port is clocked within 22 ps
   * - ``clock_tree_engine``, ``clock_tree_top``
     - every register has a clock and each level has flops
   * - ``ir_engine``, ``ir_top``
     - the worst drop is within the level's ``ir_drop_pct``

Scan shift
----------

The final netlists (``6_final.v``) are simulated in Verilator, the top together
with the engine's netlist. The cells are modelled from the functions in the
kit's slow-corner Liberty files, which Yosys turns into Verilog at run time. The
Liberty files describe the integrated clock gates by a state table that this
translation leaves out, so the script writes a latch model of each gate itself.
The memories take the project's own model, ``sim/fakeram_256x64.sv``.

With ``scan_en`` at 1 and both clocks running together, each chain receives its
own random stream at ``scan_in`` for 2L + 64 cycles, where L is the longest
chain, and ``scan_out`` is sampled before every rising edge. The flops start
from a random state, so the first L cycles of a chain are not compared, and
every later bit is. The predicted stream is the input delayed by the chain's
length and inverted once for each flop whose only output is ``QN``. Every
ASAP7 scan flop (``SDFH``) is such a flop, so a chain of odd length inverts.
Lengths and flops come from the flow's chain reports (``scan_chains.rpt`` of
each level). Bits 4i to 4i+3 of the top's scan ports are the chains of engine
i, with the engine's chain lengths, because no top flop lies between the top's
scan ports and the engine's. The copies are alike, so the shift cannot tell
which copy serves which bits. A chain that misses is reported with its first
wrong cycle and with the length and polarity that its stream does match, if
any.

.. list-table:: Latest figures
   :header-rows: 1

   * - session
     - worst setup (ps)
     - worst hold (ps)
     - worst pair skew (ps)
     - pairs over 22 ps
   * - ``func``, SS
     - +8.9
     - +21.5
     - 15.3
     - 0 of 2,248
   * - ``func``, FF
     - +211.6
     - +5.1
     - 14.1
     - 0 of 2,248
   * - ``shift``, SS
     - +727.4
     - +21.5
     - 15.3
     - 0 of 2,248
   * - ``shift``, FF
     - +824.2
     - +5.1
     - 14.1
     - 0 of 2,248

The flat timing figures are those of ``make own-checks`` in the release 1.3 run
(e22 with t29, from a clean checkout of c31c169), whose four sessions were
judged again with the 22 ps bound. Through release 1.3 the check held the pairs
within 30 ps and the 22 ps figure was read from its report. It now holds them
within 22 ps, and the judged case ``flat_skew_over`` (a pair 24.5 ps apart) fails
it, where the 30 ps bound passed the same case. All 22,976 registers, the 24
memories among them, are clocked in every session. The worst setup path runs
from a CDF bank's read data (``u_cdf.g_bank[2]``) to a register of ``cod_fl3``
in engine 0. The flat session adds the timer's term for inputs that switch
together to two full adders on that path, which the engine's own session leaves
out, because the timer picks the gates for that term by instance name (runs,
Two timing sessions). The engine's routed setup therefore aims 18 ps past zero.
The worst hold path is a scan link in the CDF port manager. The worst pair is
engine 3's ``cfg_frame_intra`` against the distributor's edge register that
feeds it, 15.3 ps apart at SS.

``make own-checks-8k30`` runs the scan shift, flat timing, clock trees and IR on
the 8K30 derivative's layouts (e8k30b with t8k30b), with the derivative's
design file and two-engine cases. Its flat sessions read setup +28.8 ps
(engine 0's range coder), hold +5.1 ps (a scan link in the merger) and a worst
boundary pair 10.8 ps apart, none of 1,124 over 22 ps, and all 14 chains shift
right.

Clock trees
-----------

The clock tree check reads the same inputs as flat timing, in ``func`` at SS and
at FF. For every register it takes the rising-edge clock arrival, midway between
early and late, less the arrival at its level's clock root. The root is the
clock port for the top's own registers and the copy's ``clk`` pin for an
engine's. Skew is the spread of these insertion delays over the flops of a copy
or of the top. The memories' clock pins hang on the register tree and are
reported on their own line. The specification sets no limit on these figures
beyond the port-register skew of flat timing and of the sign-off command, so
the check fails only where a register has no clock or a level has no flop.

.. list-table:: Latest figures (insertion delay in ps, mean and range, and skew in ps)
   :header-rows: 1

   * - level
     - clock
     - sinks
     - SS
     - FF
   * - ``hse_engine``, each copy
     - ``clk``
     - 3,828 flops
     - 207 to 211 (201 to 221), 16.4
     - 113 to 116 (108 to 123), 12.2
   * - ``hse_engine``, each copy
     - ``clk``
     - 6 memories
     - 178 to 181 (157 to 190), 29.3
     - 96 to 99 (87 to 104), 13.7
   * - ``kimberley_hse``
     - ``clk``
     - 7,439 flops
     - 362 (350 to 371), 21.4
     - 192 (182 to 202), 20.8
   * - ``kimberley_hse``
     - ``ring_clk``
     - 147 flops
     - 88 (85 to 89), 4.2
     - 46 (45 to 46), 1.7

The engines' ``clk`` pins are reached 155 to 167 ps after the clock edge at SS,
and 80 to 93 ps at FF. The memories are clocked before the engine's flops by
their schedule (Specification, Timing).

IR drop
-------

One session a level reads the final DEF and parasitics, the typical-corner
libraries, the level's own constraints in ``func`` and the flow's own
wire resistances (``flow/scripts/wire_rc.tcl``). Each memory is given its
specified power, 2 mW for a CDF bank and 1 mW for any other (Requirements, item
3). At the top each engine copy draws the total of the engine's own session,
its cells and 10 mW of memories.

The standard cells take the switching activity of the sustained workload
(``+test=workload``), recorded on the final netlists.
``scripts/own/record_activity.py`` runs that bench case on the top's netlist
with the engine's netlist in every copy, the kit's cell models and the
project's memory model, with the flops starting from a random state. The run
must end in ``BENCH PASS``. The bench measures its rate between two status
snapshots taken while every engine codes, after the loads and before the first
tile end. A second run, identical up to that point, dumps a VCD of the top's
nets and of one engine copy's nets over exactly that window, and stops at its
end. The script checks that both runs took their snapshots at the same times
and that the window spans the bench's own cycle count. The dumped copy is the
one that coded the most symbols in the window, the first of equals. It runs the
engine's own final netlist, so its nets carry the names of the engine's layout,
and the engine's session reads the VCD with that copy as its scope. The top's
session reads the top's nets. Both read it with ``read_vcd -nets``, which gives
a net's activity to every pin on it. The timer propagates activity to any pin
that no dumped net reaches. The recording takes about three minutes and is
redone only when a netlist, the bench or its case changes (``make
own-ir-activity``, in ``build/own/ir/activity/``). The simulator and its
options are named in ``tools/``.

The session counts the pins that took an activity from the VCD. Every register
pin (the memories count as registers) and every port must have one, and so must
95% of all pins, because activity from another netlist or scope matches far
fewer. The report gives the share and the number of pins left to the timer. A
VCD without the session's scope, or one whose nets reach no pin of the layout,
stops the session. The verdict also fails when the recording was made on
another netlist (by the SHA-256 of ``6_final.v``) or over another window.

The engine is fed at its own supply pins on M7. The top is fed at the bump sites
that ``signoff/kimberley_hse.toml`` lists under ``[power]``, each a 1.6 um square
on its M9 strap. The drop of a net is its worst instance pin, as a share of the
0.7 V supply, and the limit is the level's ``ir_drop_pct`` in
``signoff/LEVEL.limits.toml``. That is 0.5% for the engine and 2.5% for the top,
the split of the 3% budget in Specification, Power grid. The sign-off
command's own figure, which charges each memory with its Liberty power, is
printed beside it, with a note where that run saw another layout. So is the
cell power of the command's own table where that table matches the layout
instance by instance.

.. list-table:: Latest figures (estimates, since the memories have a typical view only)
   :header-rows: 1

   * - level
     - power (mW)
     - pins with an activity of their own
     - worst drop
     - limit
     - result
   * - ``hse_engine``
     - 14.7 (cells 4.7, memories 10.0)
     - 69,266 of 69,266 (copy 1)
     - 0.124% (0.87 mV, VSS)
     - 0.5%
     - pass
   * - ``kimberley_hse``
     - 65.1 (cells 6.5, four engines 58.6)
     - 97,115 of 97,115
     - 0.620% (4.34 mV, VSS)
     - 2.5%
     - pass

The window ran 22,189 cycles, and engine 1 was dumped with 11,095 symbols. The
two levels' drops add to 0.74%. The sign-off command gave 0.074% for the engine
and 1.461% for the top, with the memories' Liberty power. With every input
toggling at 0.1 of the clock rate instead, an earlier engine layout gave 0.644%
and would fail, so the recorded activity is what holds the engine within its
share. The memories' read data is X in the simulation after a cycle without an
access, and the timer counts each change to or from X as half a transition.

SLVT share
----------

The floorplan check (``scripts/check_floorplan.py``, key ``slvt``) already counts
the SLVT cells over every level, the engine's times the number of copies plus
the top's, against the limit of 25%, in CI. It is not repeated here.

Failure cases
-------------

``tests/cases/own/`` holds small inputs of the project's own on which each check
must fail, and ``tests/run_own_checks.sh`` (``make own-cases``) runs them. A case
folder holds the files that differ from its base case and the verdict line that
it must produce. The base cases of the scan and flat checks pass.

.. list-table::
   :header-rows: 1

   * - check
     - case
     - fails on
   * - scan shift
     - ``broken_chain``
     - a flop's scan input taken from the chain's input, a wrong bit
   * - scan shift
     - ``wrong_length``
     - a chain report one flop longer than the chain, a wrong bit
   * - scan shift
     - ``unparsed_report``
     - a chain report line that it cannot parse
   * - scan shift
     - ``missing_netlist``
     - a missing netlist
   * - scan shift
     - ``timeout``
     - a time limit of 1 s
   * - flat timing
     - ``skewed``
     - an engine clock delayed by six buffers, skew of 135 ps
   * - flat timing
     - ``negative_slack``
     - a 20 ps clock period
   * - flat timing
     - ``unclocked``
     - a register whose clock pin is tied low
   * - flat timing
     - ``missing_spef``
     - missing parasitics
   * - flat timing
     - ``timeout``
     - a session stopped after 0.05 s
   * - clock trees
     - ``unclocked``
     - a register whose clock pin is tied low
   * - IR drop
     - ``missing_def``
     - a missing layout
   * - IR drop
     - ``unparsed_table``
     - a power table line that it cannot parse
   * - IR drop
     - ``unmatched_memory``
     - a memory that no specified power names
   * - figures
     - ``flat_unparsed``, ``clocks_unparsed``, ``ir_unparsed``
     - a line of a session's output that it cannot parse
   * - figures
     - ``ir_missing_csv``
     - a missing voltage file
   * - figures
     - ``ir_over``
     - a drop of 1.571% against the engine's 0.5%
   * - IR drop
     - ``unmatched_scope``, ``unmatched_nets``
     - an activity file with no scope of the layout, or whose nets reach no pin
   * - figures
     - ``ir_unannotated``, ``ir_activity_over``, ``ir_other_netlist``
     - registers without activity, a drop over the limit, and a recording made on another netlist
   * - figures
     - ``ir_activity_good``
     - a recording that must pass

All 28 cases gave their expected verdict in the latest run (``make own-checks``
on e20 with t25).

The flat timing figures on this page come from e20 with t25. The IR figures in
the table of IR drop come from layout e11 with t14; on e20 with t25 the own check
reads 0.120% in the engine and 0.628% at the top. The other figures come from
the flow run that first built the engine with its 158-bit record port.
