Engine clock balance
====================

The top's tree builder balances each engine's clock pin against the latency
that the engine's timing view gives, which is that of the engine's latest
register (about 225 ps at the slow corner). The engine's port registers stand
at its north edge, near its clock pin, and are clocked about 30 ps earlier. In
flat timing of run t5 at the slow corner, the top's registers that face the
engines were therefore clocked 11 to 41 ps after the engines' port registers,
over the 30 ps that the plan allows.

The engine's own flow now writes the mean latency of its port registers with
its timing views. It depends on the slew at the clock pin, so it is written for
four slews:

.. list-table::
   :header-rows: 1

   * - slew at the clock pin (ps)
     - 0
     - 20
     - 40
     - 80
   * - latency at SS, run e8 (ps)
     - 184.6
     - 192.1
     - 199.5
     - 212.3

After detailed routing, the top compares each engine's clock pin arrival plus
that latency, at the pin's own slew, with the mean clock arrival of the
registers that face the engine, on the extracted layout. Where the two differ
by more than 8 ps it takes one step for each engine and extracts again, for up
to four rounds. A step gives the engine's clock gate another size or threshold
voltage, moves the gate one level up the tree, or adds or removes a buffer
between the gate and the engine. The step that the estimates say brings the
engine closest is taken. Buffers alone were too coarse: a BUFx2 stage before
the engine's clock pin, which drives the long net to the engine's root buffer,
moved it by 40 to 50 ps and left engine 1 swinging between +21 and -31 ps.

Flat timing of both levels gives, at the slow corner, how much earlier each
engine's port registers are clocked on average than the top's registers that
face it, and the largest difference between any such top register and that
mean:

.. list-table::
   :header-rows: 1

   * - run
     - engine 0 (ps)
     - engine 1 (ps)
     - engine 2 (ps)
     - engine 3 (ps)
     - worst register (ps)
   * - t5
     - 19.4
     - 30.3
     - 28.0
     - 21.4
     - 40.9
   * - t10
     - 7.7
     - 2.2
     - 1.1
     - -7.3
     - 13.1

Before balancing, the extracted top of t10 read 5.9, 21.2, 2.2 and -8.8 ps, and
engine 1's clock gate went from an ``ICGx8DC`` to an ``ICGx4``, which held it back by 21 ps. The flow's own gaps agree
with flat timing within 2 ps, which checks the latency table. The project's
flat check reads the worst of the 3,036 register pairs across the engines'
pins at 19.4 ps in both modes at SS and FF, within the 30 ps. With delay
buffers as the only step it had read 34.7 ps on engine 1. The gap is judged at
the slow corner only, and at FF the worst register of t10 is 15.2 ps from its
engine's mean.
