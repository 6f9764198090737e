Runs
====

Each row is one run of the flow at full size, from synthesis to the stage
that it reached. Slacks are the flow's own, at the slow corner for setup and
the fast corner for hold, with scan flops, clock gates, 5% OCV, the memories'
10% derate and the specification's uncertainty. Placement slack is taken with
ideal clocks, and later slack with the built tree. Overflow is the global
router's total, and DRC counts the detailed router's last markers. Area is
the standard-cell area after routing, memories and fill left out. The
memories have a typical view only, so every figure that rests on them is an
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - e1
     - ``hse_engine``
     - GDS
     - +21.8
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
     - Engine power grid
   * - e2
     - ``hse_engine``
     - GDS
     - +10.3
     - 0
     - not recorded
     - 2
     - 0
     - not recorded
     - Engine power grid
   * - e3
     - ``hse_engine``
     - views
     - +3.9
     - 0
     - +0.2
     - 2
     - 0
     - 2,937
     - Engine outline
   * - t1
     - ``kimberley_hse``
     - views
     - -181.0
     - -26,302
     - +13.7
     - 1,260
     - 0
     - 5,517
     - First top run
   * - t2
     - ``kimberley_hse``
     - detailed route
     - -265.1 (global route)
     - -181,690 (global route)
     - not recorded
     - 1,907
     - 0
     - not recorded
     - Band halo
   * - e4
     - ``hse_engine``
     - views
     - +4.4
     - 0
     - +10.7
     - 3
     - 0
     - 2,956
     -
   * - t3
     - ``kimberley_hse``
     - views
     - +30.3
     - 0
     - +13.8
     - 1,315
     - 0
     - 5,422
     - First top run
   * - e5
     - ``hse_engine``
     - views
     - +5.0
     - 0
     - +2.2
     - 0
     - 0
     - 2,931
     - Memory clocks
   * - t4
     - ``kimberley_hse``
     - views
     - +51.7
     - 0
     - +9.8
     - 1,410
     - 0
     - 5,342
     - Tie cells
   * - e6
     - ``hse_engine``
     - views
     - +5.3
     - 0
     - +1.6
     - 1
     - 0
     - 2,927
     -
   * - t5
     - ``kimberley_hse``
     - views
     - +21.0
     - 0
     - +13.5
     - 1,089
     - 0
     - 5,354
     - Tie cells
   * - e7
     - ``hse_engine``
     - views
     - +11.8
     - 0
     - +6.7
     - 2
     - 0
     - 2,900
     - Engine sign-off
   * - t6
     - ``kimberley_hse``
     - views
     - +19.5
     - 0
     - +5.6
     - 820
     - 0
     - 4,991
     - Top sign-off
   * - t7
     - ``kimberley_hse``
     - views
     - -3.4
     - -31
     - +7.1
     - 1,881
     - 0
     - 4,965
     - Top sign-off
   * - e8
     - ``hse_engine``
     - views
     - +18.6
     - 0
     - +10.0
     - 8
     - 0
     - 2,912
     - Engine grid density
   * - t8
     - ``kimberley_hse``
     - views
     - +18.6
     - 0
     - +8.0
     - 1,772
     - 0
     - not recorded
     - Band congestion
   * - t9
     - ``kimberley_hse``
     - views
     - +16.0
     - 0
     - +13.6
     - 1,384
     - 0
     - not recorded
     - Band congestion
   * - t10
     - ``kimberley_hse``
     - views
     - +50.3
     - 0
     - +8.2
     - 52
     - 0
     - 4,503
     - Band congestion
   * - e9
     - ``hse_engine``
     - views
     - -1.3
     - not recorded
     - +14.4
     - 2
     - 0
     - not recorded
     - Strap ends
   * - t11
     - ``kimberley_hse``
     - views
     - +49.6
     - 0
     - +8.9
     - 74
     - 0
     - not recorded
     - Outline at 62% and overflow before detailed routing
   * - e10
     - ``hse_engine``
     - views
     - +19.9
     - 0
     - +8.3
     - 2
     - 0
     - not recorded
     - Hold margins
   * - t12
     - ``kimberley_hse``
     - GDS
     - not recorded
     - not recorded
     - not recorded
     - 50
     - 0
     - not recorded
     - Hold margins
   * - e11
     - ``hse_engine``
     - views
     - +15.5
     - 0
     - +7.3
     - 0
     - 0
     - 2,869
     - Outline at 62% and overflow before detailed routing
   * - t13
     - ``kimberley_hse``
     - GDS
     - +33.6
     - 0
     - +7.7
     - 17
     - 0
     - not recorded
     - Outline at 62% and overflow before detailed routing
   * - t14
     - ``kimberley_hse``
     - views
     - +52.7
     - 0
     - +4.1
     - 3
     - 0
     - 4,574
     - Outline at 62% and overflow before detailed routing
   * - e13
     - ``hse_engine``
     - views
     - +14.0
     - 0
     - +5.3
     - not recorded
     - 0
     - 2,761
     - Hold buffers
   * - t15
     - ``kimberley_hse``
     - views
     - +53.4
     - 0
     - +5.6
     - 15
     - 0
     - 4,477
     - Hold buffers
   * - t16
     - ``kimberley_hse``
     - views
     - +44.8
     - 0
     - +6.2
     - not recorded
     - 0
     - not recorded
     - Hold buffers
   * - e14
     - ``hse_engine``
     - views
     - +15.4
     - 0
     - +3.3
     - not recorded
     - 0
     - not recorded
     - Hold buffers
   * - t17
     - ``kimberley_hse``
     - views
     - +49.4
     - 0
     - +2.9
     - not recorded
     - 0
     - not recorded
     - Hold buffers
   * - e15
     - ``hse_engine``
     - views
     - +15.4
     - 0
     - +6.1
     - not recorded
     - 0
     - 2,710
     - Hold buffers
   * - t18
     - ``kimberley_hse``
     - views
     - +53.4
     - 0
     - +4.3
     - 19
     - 0
     - 4,411
     - Hold buffers
   * - e16
     - ``hse_engine``
     - views
     - +15.7
     - 0
     - +4.7
     - 2
     - 0
     - 2,708
     - Hold buffers
   * - t19
     - ``kimberley_hse``
     - views
     - +53.0
     - 0
     - +4.4
     - 10
     - 0
     - 4,379
     - Hold buffers
   * - t20
     - ``kimberley_hse``
     - views
     - +53.0
     - 0
     - +3.3
     - 10
     - 0
     - 4,379
     - Overflow and engine clock balance
   * - e17
     - ``hse_engine``
     - views
     - +13.7
     - 0
     - +6.4
     - 1
     - 0
     - not recorded
     - Spare cells
   * - t21
     - ``kimberley_hse``
     - views
     - +51.4
     - 0
     - +3.2
     - 7
     - 0
     - not recorded
     - Spare cells
   * - e18
     - ``hse_engine``
     - views
     - +15.8
     - 0
     - +6.4
     - 1
     - 0
     - not recorded
     - Spare cells
   * - t22
     - ``kimberley_hse``
     - views
     - +56.7
     - 0
     - +4.0
     - 12
     - 0
     - not recorded
     - Spare cells
   * - e19
     - ``hse_engine``
     - views
     - +14.9
     - 0
     - +6.3
     - 8
     - 0
     - 2,727
     - Spare cells
   * - t23
     - ``kimberley_hse``
     - views
     - +34.1
     - 0
     - +4.0
     - 13
     - 0
     - not recorded
     - Spare cells
   * - t24
     - ``kimberley_hse``
     - views
     - +34.1
     - 0
     - +5.2
     - 13
     - 0
     - 4,469
     - Revision 1 as a metal-only ECO
   * - e20a
     - ``hse_engine``
     - views
     - +18.5
     - 0
     - +6.3
     - 8
     - 0
     - not recorded
     - Spare cells
   * - t25a
     - ``kimberley_hse``
     - views; timing-ECO round stopped
     - +32.9
     - 0
     - +0.6
     - 11
     - 0
     - not recorded
     - Spare cells
   * - e20
     - ``hse_engine``
     - views
     - +18.6
     - 0
     - +6.3
     - 8
     - 0
     - 2,727
     - Spare cells
   * - t25
     - ``kimberley_hse``
     - views
     - +47.0
     - 0
     - +5.2
     - 9
     - 0
     - 4,393
     - Spare cells
   * - e21
     - ``hse_engine``
     - views
     - +18.1
     - 0
     - +6.1
     - 0
     - 0
     - 2,738
     - Engine straps
   * - e22
     - ``hse_engine``
     - views
     - +14.0
     - 0
     - +6.2
     - 0
     - 0
     - 2,724
     - Spare cells
   * - t26
     - ``kimberley_hse``
     - views
     - +40.8
     - 0
     - +5.1
     - 14
     - 0
     - 4,339
     - Strip registers without load multiplexers
   * - t27
     - ``kimberley_hse``
     - views
     - +26.0
     - 0
     - +5.3
     - 11
     - 0
     - 4,698
     - Engine clock branch
   * - t28
     - ``kimberley_hse``
     - views
     - +26.5
     - 0
     - +5.1
     - 11
     - 0
     - 4,646
     - Engine clock branch
   * - t29
     - ``kimberley_hse``
     - views
     - +61.5
     - 0
     - +5.1
     - 4
     - 0
     - 4,316
     - Engine clock branch
   * - e8k30a
     - ``hse_engine_8k30``
     - views
     - +7.7
     - 0
     - +6.3
     - 0
     - 0
     - 2,764
     - Engine for 8K30, first layouts
   * - e8k30b
     - ``hse_engine_8k30``
     - views
     - +20.3
     - 0
     - +6.2
     - 0
     - 0
     - 2,751
     - Engine for 8K30, first layouts
   * - t8k30a
     - ``kimberley_hse_8k30``
     - views
     - +52.4
     - 0
     - +5.1
     - 0
     - 0
     - 3,188
     - First pass of the 8K30 derivative's top
   * - t8k30b
     - ``kimberley_hse_8k30``
     - views
     - +52.9
     - 0
     - +5.1
     - 0
     - 0
     - 3,208
     - First pass of the 8K30 derivative's top
   * - t30
     - ``kimberley_hse``
     - views
     - +21.4
     - 0
     - +5.1
     - 12
     - 0
     - 4,353
     - Tag ownership and the status word's crossing
   * - t8k30c
     - ``kimberley_hse_8k30``
     - views
     - +48.4
     - 0
     - +5.0
     - 0
     - 0
     - 3,197
     - Tag ownership and the status word's crossing

Slack of the same runs at the earlier stages, against the target of -45 ps
before routing:

.. list-table::
   :header-rows: 1

   * - run
     - WNS after placement (ps)
     - WNS after the clock tree and repair (ps)
     - WNS after global routing (ps)
   * - e3
     - +35.0
     - +2.8
     - +1.9
   * - t1
     - -179.8 (-26.8 without ``scan_en``)
     - -177.1
     - -235.2
   * - t2
     - -87.3
     - -159.9
     - -265.1
   * - e4
     - +31.2
     - +2.0
     - +0.7
   * - t3
     - +18.1
     - +13.3
     - +21.1
   * - e5
     - +31.2
     - +2.4
     - +3.2
   * - t4
     - +25.5
     - +5.4
     - +37.2
   * - e6
     - +30.1
     - +0.1
     - +5.7
   * - t5
     - +29.6
     - +12.6
     - +30.2
   * - e7
     - +37.3
     - +20.6
     - +11.7
   * - t6
     - +36.6
     - +28.4
     - +33.7
   * - t7
     - +59.9
     - +8.9
     - +31.0
   * - e8
     - +39.8
     - +8.6
     - +15.3
   * - t10
     - +72.1
     - +42.3
     - +33.4
   * - e8k30a
     - +35.4
     - +17.6
     - +10.5
   * - e8k30b
     - +39.2
     - +29.1
     - +15.4
   * - t8k30a
     - +78.3
     - +23.1
     - +36.6
   * - t8k30b
     - +78.3
     - +4.0
     - +49.8
   * - t30
     - +72.9
     - +33.3
     - +14.0
   * - t8k30c
     - +68.4
     - +43.2
     - +37.7

``make flow`` ran on four threads. It took 4 min 45 s for e4 and t3 from the
RTL, 3 min 20 s for e5 from its clock tree and t4 from its synthesis, and
3 min 42 s for e6 and t5 from the RTL.

A second ``make flow`` of e6 and t5, from a fresh copy of the project with a
plain ``build/`` folder, gave the same netlists byte for byte and the same
figures, in 4 min 15 s.

``make flow`` took 3 min 21 s for e8 and t10 from the RTL, on four threads,
and ``make eco`` 31 s for both levels. The overflow column gives the global
router's first route. Band congestion gives the overflow after the repairs
that follow it, and t8 and t9 ran on the RTL before record bits 255:158 left
the engine's ports.

``make flow`` took 2 min 56 s for e7 and t6 from the RTL, on eight threads,
and 1 min 39 s for t7 from the top's synthesis.

e17 to e19 and t20 to t24 are release 1.2's layouts, with spare cells from e17
and t21 on. t20 tried a branch of its own for engine 3's clock and was not
kept. e18 and t22 changed the repair after the tree, e19 and t23 the memory
clocks, and t24 the top's routed hold margin, 3 to 5 ps. Their slacks are the
flow's own session at each corner, and their overflow the first global route's.
Revision 1 is the metal-only ECO on t24 (Revision 1 as a metal-only ECO).
e20a aimed the engine's routed setup repair at 18 ps and rerouted the nets it
changed; t25a, the top laid out again on its views, missed hold after routing
and its timing-ECO round stopped on legalization, so neither was kept. e20
reaches the same aim by threshold-voltage swaps in place after the routed
repair, and t25 is the top laid out again on its views; e20 with t25 and
revision 1 on t25 are the release's layouts (Spare cells).

e21, e22 and t26 to t28 are release 1.3's layouts. e21 has the engine's M5
straps set against the global router's columns and each spare flop behind a
gate of its own, and e22 adds leaf clusters up to 80 um across. t26 is the top
with the strip registers' change on e20's views, laid out for that record
alone. t27 to t29 have the designed engine clock branch on e22's views. t27's
tree builder sized every top clock gate to ``ICGx8DC``, t28 allowed it gates up
to ``ICGx3`` and t29 without the ``DC`` gates, with each facing gate beside its
registers. e22 with t29 and revision 1 on t29 are the release's layouts.

t30 and t8k30c are t29 and t8k30b laid out again, on eight threads, from the
RTL in which an engine's ownership of its tag ends at its tile's last beat and
the ring takes the status word a ring period after its acknowledge, with the
status word's own bound in the constraints. Revision 1 was made again on t30 by
the same ECO (Tag ownership and the status word's crossing).

e13 to e16 and t15 to t19 are release 1.1's layouts, on six or eight threads
(e12, the memory clocks with the engine's margin after routing at 3 ps, gave
the same hold buffers as e13). Their slacks up to e15 and t18 are the final
report's, with both corners loaded, and those of e16 and t19 the flow's own
session at each corner. Hold buffers gives what each of them changed; t16 was
not kept.

Sign-off runs
-------------

Each sign-off run judges one layout with every check of the sign-off command,
in both modes at every corner, and is named after that layout. Its slacks come
from the command's own extraction, setup at SS and hold at FF, and its power
from the workload at TT.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - verdict
     - failed, or open
     - setup (ps)
     - hold (ps)
     - power (mW)
     - wall time
     - record
   * - e7-s1
     - ``hse_engine``
     - FAIL
     - ``rtl``, ``gatesim``, ``coverage``, ``power``, ``ir``, ``record``; ``mutants`` open
     - +13.1
     - +8.3
     - not run
     - 12 min 25 s
     - Engine sign-off
   * - e7-s2
     - ``hse_engine``
     - FAIL
     - ``gatesim``, ``mutants``, ``record``
     - +13.1
     - +8.3
     - 21.55
     - 11 min 32 s
     - Engine sign-off
   * - e7-s3
     - ``hse_engine``
     - OPEN
     - ``gatesim`` open
     - +13.1
     - +8.3
     - 20.87
     - 10 min 2 s
     - Engine sign-off
   * - e7-s4
     - ``hse_engine``
     - PASS
     -
     - +13.1
     - +8.3
     - 20.87
     - 7 min 27 s
     - Engine sign-off
   * - t6-s1
     - ``kimberley_hse``
     - FAIL
     - ``rtl``, ``gatesim``, ``mutants``, ``record``; ``levels`` open
     - +20.0
     - +5.3
     - 90.49
     - 37 min 51 s
     - Top sign-off
   * - t7-s2
     - ``kimberley_hse``
     - FAIL
     - ``slack``
     - -7.3
     - +6.9
     - 90.39
     - 19 min 17 s
     - Top sign-off
   * - t7-s3
     - ``kimberley_hse``
     - OPEN
     - ``slack`` open
     - -7.3
     - +6.9
     - 90.39
     - 20 min 36 s
     - Top sign-off
   * - e8-s1
     - ``hse_engine``
     - PASS
     -
     - +17.5
     - +9.5
     - 20.91
     - 8 min 25 s
     - Engine sign-off
   * - t10-s1
     - ``kimberley_hse``
     - FAIL
     - ``drc``
     - +60.0
     - +6.9
     - 90.58
     - 17 min 34 s
     - Top sign-off
   * - t10-s2
     - ``kimberley_hse``
     - OPEN
     - ``drc`` open
     - +60.0
     - +6.9
     - 90.58
     - 23 min 51 s
     - Top sign-off
   * - e9-s1
     - ``hse_engine``
     - FAIL
     - ``slack``, ``exceptions``, ``record``
     - -3.2
     - not recorded
     - 20.89
     - not recorded
     - Engine sign-off
   * - e11-s1
     - ``hse_engine``
     - PASS
     -
     - +16.2
     - +2.3
     - 20.75
     - 18 min 31 s
     - Engine sign-off
   * - t14-s1
     - ``kimberley_hse``
     - PASS
     -
     - +53.4
     - +4.5
     - 89.86
     - 47 min 3 s
     - Top sign-off
   * - e11-s2
     - ``hse_engine``
     - PASS
     -
     - +16.2
     - +2.3
     - 20.75
     - 21 min (``make signoff``)
     - Engine sign-off
   * - t14-s2
     - ``kimberley_hse``
     - PASS
     -
     - +53.4
     - +4.5
     - 89.86
     - 44 min (``make signoff``)
     - Top sign-off
   * - e11-r1
     - ``hse_engine``
     - PASS (release)
     -
     - +16.2
     - +2.3
     - 20.75
     - 41 min
     - Engine sign-off
   * - t14-r1
     - ``kimberley_hse``
     - PASS (release)
     -
     - +53.4
     - +4.5
     - 89.86
     - 59 min
     - Top sign-off
   * - e11-s3
     - ``hse_engine``
     - PASS
     -
     - +16.2
     - +2.3
     - 20.75
     - 19 min (``make signoff``)
     - Engine sign-off
   * - t14-s3
     - ``kimberley_hse``
     - PASS
     -
     - +53.4
     - +4.5
     - 89.86
     - 41 min (``make signoff``)
     - Top sign-off
   * - e11-r2
     - ``hse_engine``
     - PASS (release)
     -
     - +16.2
     - +2.3
     - 20.75
     - 20 min
     - Engine sign-off
   * - t14-r2
     - ``kimberley_hse``
     - PASS (release)
     -
     - +53.4
     - +4.5
     - 89.86
     - 39 min
     - Top sign-off
   * - e16-s1
     - ``hse_engine``
     - PASS
     -
     - +15.2
     - +3.6
     - 20.70
     - 19 min
     - Engine sign-off
   * - t19-s1
     - ``kimberley_hse``
     - PASS
     -
     - +59.6
     - +4.5
     - 89.62
     - 41 min
     - Top sign-off
   * - e16-s2
     - ``hse_engine``
     - PASS
     -
     - +15.2
     - +3.6
     - 20.70
     - 20 min
     - Engine sign-off
   * - t19-s2
     - ``kimberley_hse``
     - PASS
     -
     - +59.6
     - +4.5
     - 89.62
     - 41 min
     - Top sign-off
   * - e16-r1
     - ``hse_engine``
     - PASS (release)
     -
     - +15.2
     - +3.6
     - 20.70
     - 18 min
     - Engine sign-off
   * - t19-r1
     - ``kimberley_hse``
     - PASS (release)
     -
     - +59.6
     - +4.5
     - 89.62
     - 42 min
     - Top sign-off
   * - t23-s1
     - ``kimberley_hse``
     - PARTIAL (``--only``)
     - 
     - +38.9
     - +2.7
     - not recorded
     - 10 min
     - Revision 1 as a metal-only ECO
   * - e19-s1
     - ``hse_engine``
     - PASS
     - 
     - +16.5
     - +5.7
     - 20.86
     - 20 min
     - Spare cells
   * - t24-s1
     - ``kimberley_hse``
     - PARTIAL (``--only``)
     - 
     - +38.9
     - +3.8
     - 90.45
     - 8 min
     - Spare cells
   * - r1-s1
     - ``kimberley_hse_eco1``
     - PARTIAL (``--only``)
     - 
     - +38.9
     - +3.8
     - 90.45
     - 9 min
     - Revision 1 as a metal-only ECO
   * - e19-r2
     - ``hse_engine``
     - PASS (release)
     - 
     - +16.5
     - +5.7
     - 20.86
     - 18 min
     - Spare cells
   * - t24-r2
     - ``kimberley_hse``
     - PASS (release)
     - 
     - +38.9
     - +3.8
     - 90.45
     - 38 min
     - Spare cells
   * - r1-r2
     - ``kimberley_hse_eco1``
     - PASS (release)
     - 
     - +38.9
     - +3.8
     - 90.45
     - 42 min
     - Revision 1 as a metal-only ECO
   * - e19-r3
     - ``hse_engine``
     - PASS (release)
     - 
     - +16.5
     - +5.7
     - 20.86
     - 16 min
     - Spare cells
   * - t24-r3
     - ``kimberley_hse``
     - PASS (release)
     - 
     - +38.9
     - +3.8
     - 90.45
     - 32 min
     - Spare cells
   * - r1-r3
     - ``kimberley_hse_eco1``
     - PASS (release)
     - 
     - +38.9
     - +3.8
     - 90.45
     - 28 min
     - Revision 1 as a metal-only ECO
   * - e20-s1
     - ``hse_engine``
     - PASS
     - 
     - +20.0
     - +5.7
     - 20.86
     - 12 min
     - Spare cells
   * - t25-s1
     - ``kimberley_hse``
     - PARTIAL (``--only``)
     - 
     - +51.6
     - +4.4
     - 90.19
     - 7 min
     - Spare cells
   * - t25r1-s1
     - ``kimberley_hse_eco1``
     - PARTIAL (``--only``)
     - 
     - +51.1
     - +4.4
     - 90.19
     - 8 min
     - Revision 1 as a metal-only ECO
   * - e20-r1
     - ``hse_engine``
     - PASS (release)
     - 
     - +20.0
     - +5.7
     - 20.86
     - 13 min
     - Spare cells
   * - t25-r1
     - ``kimberley_hse``
     - PASS (release)
     - 
     - +51.6
     - +4.4
     - 90.19
     - 28 min
     - Spare cells
   * - t25r1-r1
     - ``kimberley_hse_eco1``
     - PASS (release)
     - 
     - +51.1
     - +4.4
     - 90.19
     - 29 min
     - Revision 1 as a metal-only ECO
   * - e22-s1
     - ``hse_engine``
     - PASS
     - 
     - +21.8
     - +5.8
     - 20.78
     - 12 min
     - Spare cells
   * - t27-s1
     - ``kimberley_hse``
     - PARTIAL (``--only``)
     - 
     - +33.0
     - +3.3
     - 93.37
     - 8 min
     - Engine clock branch
   * - t27r1-s1
     - ``kimberley_hse_eco1``
     - PARTIAL (``--only``)
     - 
     - +33.0
     - +3.3
     - 93.37
     - 8 min
     - Engine clock branch
   * - t28-s1
     - ``kimberley_hse``
     - FAIL (``--only``)
     - ``clocks`` (98 ps clock slew at TT at engine 3's configuration registers, against 60), ``levels`` (the engine's GDS written again after e22-s1)
     - +28.4
     - +3.5
     - not recorded
     - 9 min
     - Engine clock branch
   * - e22-s2
     - ``hse_engine``
     - PASS
     - 
     - +21.8
     - +5.8
     - 20.78
     - 12 min
     - Spare cells
   * - t29-s1
     - ``kimberley_hse``
     - PARTIAL (``--only``)
     - 
     - +66.7
     - +4.8
     - 90.39
     - 9 min
     - Engine clock branch
   * - t29r1-s1
     - ``kimberley_hse_eco1``
     - PARTIAL (``--only``)
     - 
     - +66.7
     - +4.8
     - 90.39
     - 9 min
     - Revision 1 as a metal-only ECO
   * - e22-r1
     - ``hse_engine``
     - PASS (release)
     - 
     - +21.8
     - +5.8
     - 20.78
     - 12 min
     - Spare cells
   * - t29-r1
     - ``kimberley_hse``
     - PASS (release)
     - 
     - +66.7
     - +4.8
     - 90.39
     - 28 min
     - Engine clock branch
   * - t29r1-r1
     - ``kimberley_hse_eco1``
     - PASS (release)
     - 
     - +66.7
     - +4.8
     - 90.39
     - 27 min
     - Revision 1 as a metal-only ECO
   * - e8k30b-s1
     - ``hse_engine_8k30``
     - FAIL
     - ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``power``, ``ir`` (the bench not yet at two engines)
     - +20.5
     - +5.1
     - not measured
     - 12 min
     - Engine for 8K30, first layouts
   * - t8k30b-s1
     - ``kimberley_hse_8k30``
     - FAIL
     - ``bench``, ``coverage``, ``gatesim``, ``structure``, ``power``, ``ir``, ``levels``, ``goals``, ``record``
     - +56.1
     - +4.2
     - not measured
     - 17 min
     - First pass of the 8K30 derivative's top
   * - e8k30b-s2
     - ``hse_engine_8k30``
     - PASS
     - 
     - +20.5
     - +5.1
     - 21.78
     - 12 min
     - Engine for 8K30, first layouts
   * - t8k30b-s2
     - ``kimberley_hse_8k30``
     - PASS
     - 
     - +56.1
     - +4.2
     - 48.69
     - 17 min
     - First pass of the 8K30 derivative's top
   * - e22-r2
     - ``hse_engine``
     - PASS (release)
     - 
     - +21.8
     - +5.8
     - 20.70
     - 8 min
     - Spare cells
   * - t29-r2
     - ``kimberley_hse``
     - PASS (release)
     - 
     - +66.7
     - +4.8
     - 90.08
     - 20 min
     - Engine clock branch
   * - t29r1-r2
     - ``kimberley_hse_eco1``
     - PASS (release)
     - 
     - +66.7
     - +4.8
     - 90.08
     - 20 min
     - Revision 1 as a metal-only ECO
   * - e8k30b-r1
     - ``hse_engine_8k30``
     - PASS (release)
     - 
     - +20.5
     - +5.1
     - 21.78
     - 7 min
     - Engine for 8K30, first layouts
   * - t8k30b-r1
     - ``kimberley_hse_8k30``
     - PASS (release)
     - 
     - +56.1
     - +4.2
     - 48.69
     - 15 min
     - First pass of the 8K30 derivative's top
   * - e22-r3
     - ``hse_engine``
     - PASS (release)
     - 
     - +21.8
     - +5.8
     - 20.70
     - 10 min
     - Spare cells
   * - t30-s1
     - ``kimberley_hse``
     - PASS
     - 
     - +25.4
     - +4.3
     - 90.12
     - 21 min
     - Tag ownership and the status word's crossing
   * - t30r1-s1
     - ``kimberley_hse_eco1``
     - PASS
     - 
     - +25.4
     - +4.3
     - 90.12
     - 22 min
     - Tag ownership and the status word's crossing
   * - e8k30b-r2
     - ``hse_engine_8k30``
     - PASS (release)
     - 
     - +20.5
     - +5.1
     - 21.78
     - 7 min
     - Engine for 8K30, first layouts
   * - t8k30c-s1
     - ``kimberley_hse_8k30``
     - PASS
     - 
     - +53.0
     - +4.3
     - 48.51
     - 12 min
     - Tag ownership and the status word's crossing
   * - e22-r4
     - ``hse_engine``
     - PASS (release)
     - 
     - +21.8
     - +5.8
     - 20.70
     - 9 min
     - Spare cells
   * - t30-r1
     - ``kimberley_hse``
     - PASS (release)
     - 
     - +25.4
     - +4.3
     - 90.12
     - 20 min
     - Tag ownership and the status word's crossing
   * - t30r1-r1
     - ``kimberley_hse_eco1``
     - PASS (release)
     - 
     - +25.4
     - +4.3
     - 90.12
     - 19 min
     - Tag ownership and the status word's crossing
   * - e8k30b-r3
     - ``hse_engine_8k30``
     - PASS (release)
     - 
     - +20.5
     - +5.1
     - 21.78
     - 7 min
     - Engine for 8K30, first layouts
   * - t8k30c-r1
     - ``kimberley_hse_8k30``
     - PASS (release)
     - 
     - +53.0
     - +4.3
     - 48.50
     - 12 min
     - Tag ownership and the status word's crossing

Every run used eight threads, except t6-s1, which used four, and e11-r1 and
t14-r1, which used four and six. The runs from e11-s1 on shared the machine
with other runs. e11-s2 and t14-s2 are the sign-off steps of one ``make
signoff`` from a clean checkout of commit 051dbb6, which took 84 minutes with
its flow, ECO round and own checks; the wall times give the longest check of
each run. The project's own checks passed on e11 and
t14: the scan shift through all 22 chains, flat timing (setup +24.6 ps, hold
+6.3 ps, boundary skew 17.3 ps against 30 ps), the clock trees, and the drop
with the sustained workload's activity and the specified memory power (0.123%
in the engine, 0.623% at the top).

e11-s3 and t14-s3 are the sign-off steps of one ``make signoff`` from a clean
checkout of commit 1fcc702, which took 77 minutes with four flow threads and
eight sign-off jobs, and rebuilt e11 and t14 with routed databases identical
byte for byte to the earlier runs' (the GDS files differ in their time stamps). They differ from the
earlier runs only in the testbench: the ``queuelimit`` case catches engine
mutant 14 (engine mutants 27 of 30 and 20 of 20). The checkout lay outside the
project's working folder, where the lock check does not apply, so the runs
passed 27 and 29 checks; ``signoff lock`` passed in the working folder. The
own checks passed, 7 of 7, with the figures above. e11-r2 and t14-r2 are
``signoff run --release`` in the same checkout, with eight jobs.

e16-s1 and t19-s1 are whole runs with ``--record`` in a clean checkout of
commit 61626bf beside the locked limits, so the lock check applied, and they
wrote release 1.1's figures of record. An earlier ``make signoff`` from that
checkout failed the engine's ``record`` check on the old figures and was
stopped. e16-s2 and t19-s2 are the sign-off steps of one ``make signoff`` from
a clean checkout of commit 7042064, also beside the locked limits, with eight
flow threads and eight sign-off jobs, which took 80 minutes with its flow, ECO
round and own checks. It rebuilt e16 and t19 with routed databases identical
byte for byte to those of the earlier checkout. The ECO round repaired nothing.
At the top it took the fillers out and put them back while it tried engine 3's
clock balance, which no step improves, so its database differs from the base
in fillers only (every other cell has the same master, place and orientation).
The own checks passed, 7 of 7: the scan shift through all 22 chains, flat timing (setup +14.6 ps, hold +4.4 ps, boundary skew 23.5 ps against 30 ps), the clock trees, and the drop with the sustained workload's activity (0.124% in the engine, 0.620% at the top). e16-r1 and t19-r1 are ``signoff run --release`` in the same
checkout, with eight jobs.

Release 1.2's runs are named after e19, t24 and revision 1 (r1, the ECO on
t24). t23-s1, with ``--record`` and the checks that give the recorded
figures, read the top's worst hold at +2.7 ps, under the +3 ps that the
release holds, and the top was laid out again as t24 with a routed hold margin
of 5 ps. e19-s1 is a whole run with ``--record`` in the working checkout, beside
the locked limits. t24-s1 and r1-s1 ran after it with ``--record`` and the
checks that give the recorded figures (lock, design, bench, size, placement,
slack, power, routing, constraints and exceptions, levels, and for r1 frozen and
goals), so that the top's power takes the engine's whole-run figure. A whole
trial run of revision 1 on t23 passed every check it reached before it was
stopped for the new layout (frozen, equiv, rtl, lvs, ir and gatesim among them).
e19-r2, t24-r2 and r1-r2 are ``signoff run --release`` in a clean checkout
beside the locked limits on the machine before this one, from commits that were
lost with that machine; their content was committed again as fc2fb8f to
bcfe637, and e19-s1, t24-s1 and r1-s1 ran there too. That checkout's ``make
flow eco revision1 revision1-timing`` rebuilt e19, t24 and revision 1 with routed databases
identical byte for byte to those of the working checkout, with eight jobs, one
run at a time. The own checks ran in the working checkout on the same layouts,
with the top's sign-off power of t24-s1: the scan shift through all 22 chains,
the clock trees and the drop (0.120% in the engine, 0.628% at the top) passed,
and flat timing read hold +5.1 ps and boundary skew 23.8 ps and setup -0.6 ps
inside engine 0, which stands in ``signoff/pending``.

e19-r3, t24-r3 and r1-r3 are the sign-off steps of one ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean checkout of commit bcfe637
beside the locked limits, on this machine, with eight sign-off jobs, which took
91 minutes with its flow, ECO round, revision 1 and own checks. The rebuild read
every figure of record unchanged (the ``record`` checks passed), and the
timing-ECO round left both levels' odb, DEF and GDS equal to the base's. The
own checks passed 7 of 7 with the figures above, the flat setup miss listed as
open. The wall times give the longest check of each run.

e20-s1 is a whole run with ``--record`` in the working checkout with the
content of 13817ad, beside the locked limits; t25-s1 and t25r1-s1 ran after it, side by
side, with ``--record`` and the checks that give the recorded figures (for
t25r1-s1 also frozen and goals). The wall times of these three are the runs'
own. e20-r1, t25-r1 and t25r1-r1 are the sign-off steps of one ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean checkout of commit 9d96620
beside the locked limits, with eight sign-off jobs, which took 85 minutes
with its flow, ECO round, revision 1 and own checks; their wall times give the
longest check of each run. All three passed (28, 30 and 32 checks), each record check within its 2% of the figures of record, and the own checks passed 7 of 7: the scan shift through all 22 chains, flat timing (setup +13.2 ps, hold +5.2 ps, boundary skew 28.1 ps), the clock trees, the drop (0.120% and 0.628%) and the 28 failure cases.

Release 1.3's sign-off runs judge e22 with t27 to t29. e22-s1 and e22-s2 are
whole runs with ``--record`` of the same engine, the second after the engine
was written again by a flow run whose changes did not touch it, since the top's
``levels`` check wants the engine's GDS judged by a run of its own (t28-s1
failed it). t27-s1 to t29r1-s1 ran side by side with ``--record`` and the checks
that give the recorded figures, with ``clocks`` and ``electrical`` added; t28-s1
also failed ``clocks`` on a clock slew of 98 ps at TT at the two configuration
registers of engine 3, whose gate stood far from them, which t29 mends. e22-r1,
t29-r1 and t29r1-r1 are the sign-off steps of one ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--release`` from a clean checkout of commit c31c169, which took 83
minutes with its flow, ECO round, revision 1 and own checks; their wall times
give the longest check of each run. All three passed (28, 30 and 32 checks),
each record check within its 2% of the figures of record, and the own checks
passed 7 of 7.

The 8K30 derivative's layouts e8k30a and e8k30b were made on six threads and
t8k30a and t8k30b on four. e8k30b made again on eight threads gave the same
placed, routed and final DEF and the same final timing. e8k30b-s1 and t8k30b-s1
ran the testbench before it took the engine count, so every run at two engines
met its watchdog; e8k30b-s2 and t8k30b-s2 are the same layouts with the
testbench at two engines, on eight threads, both with ``--record``.

e22-r2, t29-r2, t29r1-r2, e8k30b-r1 and t8k30b-r1 are the sign-off steps of
one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean checkout
of commit 4c2a3bd beside the locked limits, on a new machine, with eight
sign-off jobs, which took 90 minutes with its flow, ECO round, revision 1, the
derivative's two levels and both blocks' own checks; their wall times give the
longest check of each run. All five passed with the release bars (27, 29, 32,
28 and 30 checks), each record check within its 2% of the figures of record.
The flow rebuilt the final DEF of each of the five layouts identical to the one
that CI built beside it from another clean clone. The checkout had no locked
folder beside it when the first two runs started, so their ``lock`` check was
not applicable; ``signoff lock`` in that checkout then gave LOCK PASS (0 of 110
locked files missing or changed), and the last three runs passed ``lock``. The
own checks passed 7 of 7 on the four-engine block (flat setup +8.9 ps, hold
+5.1 ps, boundary skew 15.3 ps; drop 0.127% and 0.625%) and 6 of 6 on the
derivative (flat setup +28.8 ps, hold +5.1 ps, boundary skew 10.8 ps; drop
0.209% and 0.358%).

The workload's power of the four-engine levels reads 20.70 mW (engine) and
90.08 mW (top) where release 1.3 recorded 20.78 and 90.39. The layouts and
slacks are the same. The testbench now ends the workload run with the status
capture check of the ring (design review V19), which takes 250 ns after the
last packet: on e22 the workload ran 59,248 ns for 1,226.3 nJ, where the same
layout with release 1.3's testbench (power check alone, ``--only power``, on a
clean checkout of c31c169) ran 58,998 ns for 1,225.9 nJ and read 20.78 mW. The
energy is the same and the mean power 0.4% lower.

e22-r3, t30-s1, t30r1-s1, e8k30b-r2 and t8k30c-s1 judge the engines again with
the tops laid out from the RTL with the tag and status-word mends. They ran
whole, one at a time, in the working checkout with the content of 8b0b5c0
beside the locked limits, the two engines with the release bars and the three
tops with ``--record``, since the tops' figures moved (Tag ownership and the
status word's crossing). t8k30c-s1 shared the machine with a CI run. All five
passed.

e22-r4, t30-r1, t30r1-r1, e8k30b-r3 and t8k30c-r1 are the sign-off steps of
one ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean checkout
of commit 8ff2bdf beside the locked limits, with eight sign-off jobs, which took
83 minutes with its flow, ECO round, revision 1, the derivative's two levels and
both blocks' own checks; their wall times give the longest check of each run.
All five passed with the release bars (28, 30, 32, 28 and 30 checks), lock and
record checks included, with the figures of the whole runs above. The final
DEFs of the five layouts, revision 1's included, equal those of the working
checkout, and the own checks passed 7 of 7 and 6 of 6.

Hand-off runs
-------------

``make handoff`` on layout e11 with t14, rebuilt byte for byte by ``make flow``
at commit f655a09, read back 36 of 36 views and checks at commit d86c33e. Its
check of the top's timing models against the routed top passed 160 group
checks, within 3.8 ps looser and 26.6 ps tighter, and failed on a copy of the
constraints with a budget 50 ps longer, as it must. The record is Timing
models at the chip.

``make handoff`` in the clean checkout of commit 7042064, on e16 with t19, read
back 43 of 43 views and checks. The models of both levels agree with their
routed layouts, the engine's within 4.2 ps looser and 10.5 ps tighter at 100
group checks and the top's within 3.8 and 5.8 ps at 160, and each control copy
with a budget 50 ps longer fails as it must (Timing models at the chip).

``make handoff`` in the clean checkout of commit bcfe637, after its ``make
signoff``, read back 44 of 44 views and checks on e19 with revision 1 of t24:
the engine's models within 3.7 ps looser and 6.4 ps tighter than the routed
engine at 100 group checks, the top's (revision 1) within 3.7 and 6.0 ps at
160, each control copy failing as it must, and the engine cell alike in the base
GDS, revision 1's and the engine's own.
