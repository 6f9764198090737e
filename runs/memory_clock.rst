Memory clocks
=============

The memories' clock pins come off the clock before the tree is built and go
back on afterwards, so that the tree builder gives them no tree of their own.
In run e4 each pin went onto the leaf net nearest to it. That leaf's driver,
a BUFx4 with five register pins, then drove the memory's clock pin too:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
        6   31.10  128.88   90.47  266.65 ^ clkbuf_leaf_39_clk/Y (BUFx4_ASAP7_75t_R)
                   97.82    7.96  274.61 ^ u_cdf.g_bank[2].u_bank.u_macro/clk (fakeram_256x64)

The bank's read data, which starts the CDF cycle, left 35 ps after the latest
register clock, and the leaf's own registers were clocked later with it. In
run e5 each memory gets a BUFx8 of its own, beside the nearest leaf driver and
fed from that driver's input net, so that it sits at the leaves' level of the
tree and drives only the memory.

.. list-table::
   :header-rows: 1

   * - run
     - latest memory clock (ps)
     - clock spread, registers and memories (ps)
     - final WNS (ps)
     - final hold WNS (ps)
   * - e4
     - 274.6
     - 71.4
     - +4.4
     - +10.7
   * - e5
     - 252.2
     - 51.3
     - +5.0
     - +2.2

Latencies are at the slow corner without derates, from the extracted layout.
The memories still come about 10 ps after the latest register, since a BUFx8
is slower into their clock pins than the leaves into theirs. Setup and the
hold margin at the memories' inputs both allow it.

Clock arrival schedule
----------------------

With each memory's buffer at the leaves' level, the memories' inputs fell 5 to
23 ps short of their 50 ps hold at FF, and repair spent 1,130 buffers an engine
on them. From e12 on each buffer moves up the tree, and delay stages go back
below it, until the memory's inputs meet the hold margin, as long as their
setup holds (``flow/scripts/memory_clocks.tcl``). On e16 the memories are
clocked 15 to 42 ps before the registers at SS and 10 to 23 ps before them at
FF, their inputs need no hold buffer, and the CDF banks' read paths keep +30.5
to +43.1 ps at SS against +27.1 to +34.3 on e11. Hold buffers gives the
schedule of each memory and the slacks on both sides of it.
