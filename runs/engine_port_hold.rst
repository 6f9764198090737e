Input-port hold buffers of the 8K30 derivative's engine
=======================================================

The first pass of the derivative's engine (e8k30b) left 561 hold buffers on
its input ports, 51.7 um2, where the base engine (e22) has 356 (31.7 um2),
under the same constraints and repair margins (First pass of the 8K30
derivative's engine, Not run or not met). This record traces the difference.

Both layouts were rebuilt from commit 4c2a3bd by CI (``.ci/run``) on a clean
clone with an empty home folder on this machine; the same final DEFs came out
of the ``make signoff`` run started beside it from another clean clone of that
commit. Counts by class are from ``make hold-report-engine`` and ``make
hold-report-engine8k30``, and the port-by-port figures from ``make
port-hold-engine`` and ``make port-hold-engine8k30`` (``scripts/port_hold.tcl``,
at FF with the routed parasitics and the flow's SDC).

How a port's hold is budgeted
-----------------------------

Every functional input takes a minimum input delay of 0 against the register
nearest the engine's mean clock arrival (Constraints, Port budgets), with the
hold uncertainty of 10 ps. An input's hold path is therefore the port's wire
and logic to its capture register against that register's clock arrival less
the reference's, its hold time and the uncertainty. Repair adds buffers where
the wire gives too little delay.

The capture clocks are not the cause
------------------------------------

The capture registers' clock arrivals sit as close to the reference in the
derivative as in the base, a little earlier if anything:

.. code-block:: text

   hse_engine (e22):      reference snapshot[0][13]$_SDFFE_PP0P_/CLK, clock arrival 111.248 ps (early)
                          capture clock less the reference (ps): mean 0.6, min -16.0, median -0.1, max 5.4
   hse_engine_8k30 (e8k30b): reference load_data[37]$_DFF_P_/CLK, clock arrival 108.217 ps (early)
                          capture clock less the reference (ps): mean -1.5, min -6.3, median -2.3, max 6.0

So the supposition of the first pass, a port register clocked late against
the mean over a 104 um strip, does not hold: no capture register of either
engine is clocked more than 6 ps after its reference.

The wire lengths are
--------------------

Counted on each port's worst hold path, by the Manhattan distance from the
pin to its capture register:

.. list-table::
   :header-rows: 1

   * - distance (um)
     - e22 ports
     - e22 buffers
     - e8k30b ports
     - e8k30b buffers
   * - 0 to 5
     - 63
     - 126
     - 147
     - 303
   * - 5 to 10
     - 12
     - 24
     - 30
     - 55
   * - 10 to 20
     - 42
     - 78
     - 9
     - 18
   * - 20 to 40
     - 40
     - 68
     - 53
     - 112
   * - 40 to 80
     - 79
     - 64
     - 60
     - 84
   * - 80 and over
     - 66
     - 2
     - 3
     - 2
   * - all 302 ports
     - 302
     - 362
     - 302
     - 574

A port whose register stands within 10 um of its pin takes two buffers in
both engines; one 80 um or more away takes none. By bus:

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - e22 mean distance (um)
     - e22 buffers
     - e8k30b mean distance (um)
     - e8k30b buffers
   * - ``cdfl_data`` (CDF load data)
     - 128
     - 88.9
     - 54
     - 44.1
     - 228
   * - ``rec_data`` (records)
     - 158
     - 14.9
     - 296
     - 3.4
     - 326
   * - the other 16 inputs
     - 16
     - 11.3 to 103.5
     - 12
     - 4.1 to 59.8
     - 20

Nearly all the difference is the CDF load-data bus. Its 128 registers stand by
the CDF banks in both engines, not in the north strip: in the base engine,
140.4 um tall, at y = 52.9 um on average (18.4 to 96.7 um), 89 um on average
from their pins on the north edge, so the wire gives most of the delay. The
derivative's engine is 97.2 um tall, and the same registers stand at y = 55.1
um on average (19.4 to 95.0 um), 44 um from their pins, and take four times
the buffers. The count therefore follows from the outline, not from a fault of
the clock tree or of the constraints. The buffers take 51.7 um2, 1.9% of the
engine's cell area, and the engine's hold at sign-off is +5.1 ps (e8k30b-s2).

At SS the same reports (``HOLD_CORNER=SS``) give the ports' worst hold slack
as +12.9 ps in the derivative and +20.3 ps in the base engine, with every
capture clock within 8.0 ps after its reference, so FF is the corner that sets
the buffers.

What was not done
-----------------

The budget stays as it is. A minimum input delay above 0 on ``cdfl_data``
would take buffers off the engine only by giving that hold delay to the top's
wiring, and the top's port registers and their paths into the engines were not
measured for it.
