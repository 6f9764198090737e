Hold margins
============

The flow repairs hold twice: after the clock tree on estimated wires, with
``HOLD_SLACK_MARGIN``, and after detailed routing on extracted wires, with
``ROUTED_HOLD_MARGIN``. Both margins came on top of the specification's 10 ps
of hold uncertainty, which the constraints already carry. Until e9 and t11
they were 15 and 12 ps in the engine and 8 and 10 ps at the top.

``make hold-report`` counts the hold buffers of each level by class and by the
stage that added them (``scripts/hold_buffers.tcl``). A chain of buffers is
classed by where it ends: a scan input, an input port, a memory pin, a flop or
other logic.

.. list-table::
   :header-rows: 1

   * - layout
     - margins (ps)
     - engine buffers
     - engine area (um2)
     - top buffers
     - top area (um2)
   * - e9 with t11
     - 15 and 12, 8 and 10
     - 2,656
     - 222.6
     - 4,073
     - 339.6
   * - e10 with t12
     - 5 and 3, 4 and 3
     - 2,064
     - 174.4
     - 2,828
     - 238.5
   * - e11 with t14
     - 5 and 3, 4 and 3
     - 1,843
     - 157.0
     - 3,089
     - 266.6

By class, on e11 with t14:

.. list-table::
   :header-rows: 1

   * - class
     - engine buffers
     - engine area (um2)
     - top buffers
     - top area (um2)
   * - scan path
     - 335
     - 25.2
     - 1,414
     - 114.8
   * - input port
     - 367
     - 33.7
     - 1,085
     - 101.2
   * - memory pins
     - 1,130
     - 97.1
     - 0
     - 0
   * - flop and other logic
     - 11
     - 1.0
     - 590
     - 50.6

In the engine, 771 buffers whose chains end in logic lead to memory pins on
their worst path, so they are counted with the memories here. The memories
need 50 ps of hold at every corner. At the top, 1,247 of the 3,089 buffers are
added by the repair after global routing, which the flow runs with the margin
before routing.

The margins were set from the difference between the flow's last hold figure
and sign-off's on the same layout:

.. list-table::
   :header-rows: 1

   * - layout
     - flow, final (ps)
     - sign-off, worst at FF (ps)
     - difference (ps)
   * - e9
     - +14.4
     - +13.8
     - -0.6
   * - e11
     - +7.3
     - +2.3
     - -5.0
   * - t14
     - +4.1
     - +4.5
     - +0.4

The margins after routing are 3 ps at both levels. The engine's difference
grew to 5 ps on e11, whose worst hold path at sign-off is a scan link
(``u_seq.next_row[3]`` to ``seg_enable``) that the flow's repair after routing
saw at 7.3 ps. Sign-off still passes there, and the flat timing of both levels
gives the figure inside the top (Sign-off records).

Scan-path buffers stand only on links between two clock leaves. On the top's
first core chain, 157 of 1,487 flop-to-flop links carry buffers, none of them
between two flops of one leaf, at a mean skew of +13.0 ps at FF against
+3.3 ps on the other links; the links from ``scan_in`` carry 1 to 7. The chain
order is set by location before the tree exists. A second ordering after the
clock tree was tried: each run of six flops took the order of least wire plus
2 um for each ps of late capture, on the tree's arrivals. It took 183 of 1,842
buffers off the top's repair after the tree and 80 of 1,399 off the engine's,
and the first global route then overflowed by 10 and 2 tracks, against 3 and
0. It was not kept.

The input ports keep 1,085 buffers over 382 endpoints at the top, 2.8 an
endpoint, against a minimum input delay of 0 at the mean clock arrival. The
report does not split them by port, so the CDF inputs of layout t7, which had
about nine buffers each and kept 77 to 85 ps of hold slack at FF, were not
measured again.
