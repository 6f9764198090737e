Hold margins
============

The flow repairs hold after the clock tree and after global routing on
estimated wires, with ``HOLD_SLACK_MARGIN``, and after detailed routing on
extracted wires, with ``ROUTED_HOLD_MARGIN``. Both margins came on top of the specification's 10 ps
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
   * - e13 with t15
     - 5 and 5, 4 and 3
     - 1,043
     - 86.0
     - 3,040
     - 250.0
   * - e14 with t17
     - 5 and 5, 4 and 3, only missed ends
     - 464
     - 38.9
     - 1,392
     - 118.7
   * - e15 with t18
     - 5 and 6, 4 and 3, only missed ends
     - 476
     - 39.5
     - 1,671
     - 142.1
   * - e16 with t19
     - 5 and 6, 4 and 3, only missed ends
     - 434
     - 36.7
     - 1,436
     - 119.7

By class, on e11 with t14 (release 1.0.1):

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

By class in release 1.1, engine and top (Hold buffers tells what each layout
changed). Memory pins count the chains that end in logic ahead of a memory:

.. list-table::
   :header-rows: 1

   * - class
     - e13
     - e14
     - e15
     - e16
     - t15
     - t17
     - t18
     - t19
   * - scan path
     - 455
     - 67
     - 77
     - 36
     - 1,443
     - 188
     - 332
     - 70
   * - input port
     - 431
     - 390
     - 390
     - 391
     - 1,024
     - 958
     - 1,009
     - 1,111
   * - memory pins
     - 141
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - output port
     - 0
     - 0
     - 0
     - 0
     - 28
     - 0
     - 0
     - 0
   * - flop and other logic
     - 16
     - 7
     - 7
     - 7
     - 545
     - 246
     - 330
     - 255
   * - total
     - 1,043
     - 464
     - 476
     - 434
     - 3,040
     - 1,392
     - 1,671
     - 1,436
   * - area (um2)
     - 86.0
     - 38.9
     - 39.5
     - 36.7
     - 250.0
     - 118.7
     - 142.1
     - 119.7

Power at sign-off (workload at TT, mW), split as sign-off reports it. The
top's figures are its own logic, without the four engines, which it counts
with each engine's own figure (83.003 mW with e11, 82.787 with e16). e15 and
t18 were timed by sign-off's power check alone:

.. list-table::
   :header-rows: 1

   * - part
     - e11
     - e15
     - e16
     - t14
     - t18
     - t19
   * - total
     - 20.751
     - 20.708
     - 20.697
     - 6.859
     - 7.123
     - 6.834
   * - combinational
     - 1.156
     - 1.093
     - 1.090
     - 0.438
     - 0.437
     - 0.426
   * - sequential
     - 1.362
     - 1.371
     - 1.365
     - 3.024
     - 3.029
     - 3.029
   * - clock
     - 1.560
     - 1.569
     - 1.568
     - 3.397
     - 3.657
     - 3.379
   * - memories
     - 16.673
     - 16.674
     - 16.673
     - 0
     - 0
     - 0
   * - leakage, of the total
     - 0.783
     - 0.780
     - 0.779
     - 0.009
     - 0.016
     - 0.017

The hold buffers' share is in combinational power: it falls by 0.066 mW in the
engine and 0.012 mW at the top. t18's clock tree took 0.26 mW more with the
slew margin that reached its repair, and t19's does not.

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
   * - e13
     - +5.3
     - +3.2
     - -2.1
   * - e15
     - +6.1
     - +4.5
     - -1.6
   * - e16
     - +4.7 (FF alone; +6.0 with both corners loaded)
     - +3.6
     - -1.1
   * - t18
     - +4.3
     - +4.3
     - 0.0
   * - t19
     - +4.4 (FF alone)
     - +4.5
     - +0.1

Until e15 the flow's figure is its final report's, with both corners loaded
and the stage's constraints; from e16 on it is the flow's own session at FF
(``reports/final_timing_FF.rpt``). Sign-off's hold report for e11 gives
``cdfl_data[15]`` into ``load_data[15]`` as its worst path (+2.3 ps at FF in
both modes), not the scan link that this record named before. The 5 ps gap on
that path came from the reference register of the port budgets, which the flow
picked before any parasitics were read and kept to its final report (3.1 ps),
and from sign-off's own extraction (1.1 ps); the last 1.1 ps was not traced
(Hold buffers).

The repair after routing works with both corners loaded, where the engine of
e16 read 2.4 ps looser than sign-off, so the engine's margin after routing is
6 ps for 3 ps at sign-off. At the top sign-off read 0 to 0.4 ps looser than
the flow up to t19, and the margin stayed 3 ps. On t23 sign-off read the top's
worst hold (``ring_in_data[7]`` into ``u_ring.hit_address[7]`` at FF) at +2.7 ps,
1.4 ps under the flow's +4.0 ps, so from t24 the top's margin after routing is
5 ps and its ECO round's 4.5 ps; t24 reads +5.2 ps in the flow and +3.8 ps at
sign-off, and the release's t25 +5.2 ps and +4.4 ps (t25-s1). The
margins before routing (5 ps in the engine and 4 ps at the top) keep repair
after routing small. From e14 on every repair pads only ends that miss its
margin, and the top's repair after routing keeps 5% slew margin.

Scan-path buffers stand only on links between two clock leaves. On the top's
first core chain, 157 of 1,487 flop-to-flop links carry buffers, none of them
between two flops of one leaf, at a mean skew of +13.0 ps at FF against
+3.3 ps on the other links; the links from ``scan_in`` carry 1 to 7. The chain
order is set by location before the tree exists. A second ordering after the
clock tree was tried: each run of six flops took the order of least wire plus
2 um for each ps of late capture, on the tree's arrivals. It took 183 of 1,842
buffers off the top's repair after the tree and 80 of 1,399 off the engine's,
and the first global route then overflowed by 10 and 2 tracks, against 3 and
0. It was not kept. Release 1.1 orders the chains after the tree again, with
each link priced on the whole net that drives it (Hold buffers).

The input ports keep 1,085 buffers over 382 endpoints at the top, 2.8 an
endpoint, against a minimum input delay of 0 at the mean clock arrival. The
report does not split them by port, so the CDF inputs of layout t7, which had
about nine buffers each and kept 77 to 85 ps of hold slack at FF, were not
measured again.
