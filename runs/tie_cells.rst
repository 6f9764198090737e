Tie cells
=========

Sign-off's electrical check on run t4 found two output nets of the top over
the slew limit at the slow corner, in both modes:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst wire12167/Y 0.4515 ns (at most 0.32),
                      wire12168/Y 0.4019 ns (at most 0.32)

Each net carried one constant to about 30 ports of the CDF port (the low
address bits, the burst length, size and type, which the manager drives
fixed), through one buffer and along some 30 um of the north edge. Synthesis
had given all constant outputs of one value a single tie cell. From run t5 on,
every constant output has a tie cell of its own, which placement puts beside
its pin.

.. list-table::
   :header-rows: 1

   * - run
     - outputs over the slew limit
     - worst slew (ps)
     - final WNS (ps)
   * - t4
     - 2
     - 451.5
     - +51.7
   * - t5
     - 0
     -
     - +21.0

The same runs passed sign-off's placement, grid, macros, routing, slack and
clocks checks on the top (t4: setup +54 ps, hold +10 ps), and e5 passed them
on the engine (setup +3 ps, hold +6 ps). The other checks, the drop at the
bump sites and the workload's power among them, were not run.
