Constraints
===========

Each level has one SDC in ``constraints/``, read in both modes:
``kimberley_hse.sdc`` for the top and ``hse_engine.sdc`` for the engine. The
mode comes from the variable ``SIGNOFF_MODE`` (``func`` or ``shift``), which the
sign-off configurations in ``signoff/`` set for each session. Times are in ps and
loads in fF, the units of the ASAP7 libraries. The targets themselves are stated
in Specification, Timing. This page shows how the constraints apply them and
what each one leaves for the paths inside the block.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - port delays
   * - ``func``
     - 909 ps
     - 10,000 ps
     - 0 by case analysis
     - by interface, as below
   * - ``shift``
     - 10,000 ps
     - 10,000 ps
     - 1 by case analysis
     - 4,000 ps on every port
   * - the flow
     - 909 ps
     - 10,000 ps
     - free
     - as in ``func``

Setup uncertainty is 30 ps on ``clk`` and 300 ps on ``ring_clk``, and hold
uncertainty is 10 ps on both, in every mode. The engine has ``clk`` alone.

The flow reads the same files without ``SIGNOFF_MODE``. It then times the
functional clocks and leaves ``scan_en`` free, so that placement and repair see
the functional paths and the shift paths in one pass, and ``scan_en`` gets a
buffer tree with its hold repaired. The scan flops' setup and hold checks on
``SI`` hold whatever the value of ``scan_en``, so hold on the chains is repaired
as well. Because ``scan_en`` changes only between shift and capture, the flow
gives its paths ten core cycles (9.09 ns, about one shift period) rather than
one. Capture is timed in ``func`` only.

On-chip variation
-----------------

Every cell and net delay is derated by 5%, early by 0.95 and late by 1.05. The
memory ``fakeram_256x64`` has a typical view only, so its cell delays are
derated by 10% instead (0.90 and 1.10) in the engine's SDC. Its clock to output
of 218 ps therefore counts as 240 ps at every corner, which is the figure of the
CDF cycle's budget. The top holds no memory of its own, since every memory is
timed inside the engine.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers. Each
SDC sources ``/opt/signoff/sdc.tcl`` and sets its delays against
``at_mean_arrival``, which names only the clock before the tree is built and adds
the register nearest the mean arrival as a reference pin after it. The SDC is
read again after clock tree synthesis, so that repair works to the same budgets
that sign-off applies. Every input is driven by ``BUFx4_ASAP7_75t_R``, and every
output drives 10 fF. Minimum delays are 0, so a hold check at a port asks only
that data does not change before the clock edge.

What remains inside the block for a setup path at a port is the period less the
outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mode
     - outside
     - inside
   * - ``mi_*``
     - ``clk``
     - ``func``
     - 320 ps
     - 559 ps
   * - ``bs_*``
     - ``clk``
     - ``func``
     - 450 ps
     - 429 ps
   * - ``cdf_*``
     - ``clk``
     - ``func``
     - 500 ps
     - 379 ps
   * - ``rst_n``, ``scan_en``, core chains of ``scan_in`` and ``scan_out``
     - ``clk``
     - ``func``
     - 500 ps
     - 379 ps
   * - ``ring_*``, ring chain of ``scan_in`` and ``scan_out``
     - ``ring_clk``
     - both
     - 4,000 ps
     - 5,700 ps
   * - every other port
     - ``clk``
     - ``shift``
     - 4,000 ps
     - 5,970 ps

Every port is registered at the block's edge, so each inside figure covers one
driver or register, the wire to the pin and a setup time. The last bit of
``scan_in`` and ``scan_out`` belongs to the chain of ring flops, so it is timed
against ``ring_clk`` with the ring's budget in both modes. The specification asks
for at least 500 ps on scan ports in ``func``, which the 4,000 ps covers.

Engine ports
------------

Every engine port is registered inside the engine, and the top drives and
samples it from a register placed beside the engine's pins. The period is
therefore shared equally: each side of the boundary gets half of it, and the
engine's SDC sets every input and output delay to half the period of the mode.

.. list-table::
   :header-rows: 1

   * - mode
     - delay
     - inside the engine
   * - ``func``
     - 454.5 ps
     - 424.5 ps
   * - ``shift``
     - 5,000 ps
     - 4,970 ps

On the top's side the path from a top register through the wire to the engine's
pin has the same 424.5 ps in ``func``. Both halves count from the mean clock
arrival, so they hold only while the top's flops that face an engine are clocked
within 30 ps of the engine's registers, which the top's clock tree is balanced
for.

The scan chains are the exception. Bits ``4i`` to ``4i+3`` of the top's
``scan_in`` and ``scan_out`` run straight to engine ``i``'s scan ports with no
register between, so one path holds the top's wire and the engine's own part.
The top's scan budget leaves 379 ps of the period in ``func`` (909 less 500 and
the 30 ps uncertainty) and 5,970 ps in ``shift``, and the engine takes half of
it. Its scan ports therefore get 689.5 ps in ``func`` and 6,985 ps in ``shift``.
``scan_en`` is held constant in both sign-off modes, so it keeps half the
period, which matters only to the flow.

The engine's port budgets are stated in ``signoff/hse_engine.toml``, as 50% of
the period and with the scan figures above, and are not locked. The engine's
timing views are written from this SDC with the driver of ``clk`` taken off,
because a clock port's driver would otherwise count into every arc of the view.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - constraint
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - capture is timed with the functional path selected
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``shift``
     - shift is timed with the scan path selected and every clock gate open
   * - ``set_max_delay -ignore_clock_latency 909`` from ``clk`` to ``ring_clk`` and from ``ring_clk`` to ``clk``
     - both
     - the clocks are asynchronous, so no setup relation exists between them
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - both
     - hold has no meaning between asynchronous clocks
   * - ``set_max_delay 909`` from ``u_ring.status_hold`` to the first stage of its synchronizer
     - both
     - the status word must settle before the ring's sample of it, with the skew between the two clock trees counted

Every signal that crosses between the clocks goes through an ``hse_sync``
two-flop synchronizer. That includes the data of the four-phase handshakes,
which is held stable while its request or acknowledge is up. Every crossing path
is bounded to 909 ps, one core period, without the clocks' latencies.

From the ring to the core, the command with its configuration and the status
selection are written one ring period before their request rises. The core
takes them in the cycle in which it sees the synchronized request, so they have
been stable at their first stages for 10 ns less the bound.

From the core to the ring, the status word is written one core period before
its acknowledge rises. The ring takes the word one ``ring_clk`` cycle after it
sees the synchronized acknowledge, so it takes the sample that the word's first
stage made one ring period after the edge at which the acknowledge was first
seen. The word's own bound counts both clocks' latencies, so the word settles at
its first stage within a core period of its launch, before the acknowledge is
launched, and the ring period is left for the acknowledge's path, the ring
tree's skew between the two first stages and metastability. Sign-off reports
the word's slack against this bound. The acknowledges and the valid flag of the
committed configuration are single bits that carry no data.

No clock groups or full false paths are used, because they would remove the
bounds.

The flow, which reads the files without a mode, sets three more that sign-off
never reads.

.. list-table::
   :header-rows: 1

   * - constraint
     - reason
   * - ``set_multicycle_path -setup 10`` and ``-hold 9`` from ``scan_en``
     - ``scan_en`` is static in capture and changes at the shift rate, so its tree is built and repaired for ten core cycles
   * - ``set_false_path -setup`` from ``scan_en`` to ``ring_clk`` (top only)
     - ``scan_en`` is an input timed on ``clk``, and without this its paths to the ring flops would be held to the crossing bound

No other exception is set. The ``ring_*`` ports are synchronous to
``ring_clk``, so no input is asynchronous.
