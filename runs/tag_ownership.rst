Tag ownership and the status word's crossing
============================================

Two faults of the top changed its RTL and its constraints after layout. Both
lie in the top's own logic, which the four-engine block, revision 1 and the
8K30 derivative share, so the two top levels were laid out again (t30 on e22's
views, t8k30c on e8k30b's), revision 1 was made again on t30 by the same
metal-only ECO, and every top level was signed off again. The engines' RTL,
constraints and layouts are unchanged.

Tag ownership
-------------

An engine owned its tile's tag for as long as it was not free, and an engine is
free only once its save has every write response and its last beat has been
taken. A tile start that reused a tag right after its packet's last beat
therefore waited in the distributor, with the record port stalled behind it,
until the old save's responses arrived, although other engines were free. The
distributor now ends the ownership when the tile's last beat has been taken.
The engine itself stays unbound until its save is complete, and a load against
an earlier overlapping save still waits in the CDF port manager.

The testbench's case ``tagrelease`` holds the first save's write responses for
4,000 cycles and offers the reused tag's tile start in the cycle after the
packet's last beat (T). It runs inside ``+test=tagreuse`` after a core reset,
because the sign-off command takes at most twelve runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - engine of the new tile
     - its first read address
     - record port
     - top word 1
     - run
   * - before the mend
     - 0
     - T+4,463
     - held after one more record
     - 1
     - fails, at four and at two engines
   * - mended
     - 1
     - T+8, the bound
     - one record a cycle
     - 0
     - passes

The bench's ordering check had required a load to wait for every earlier tile
of its tag to finish, save included. That encoded the earlier rule, and on the
mended RTL it failed ``frames``. It now requires the earlier tile's last beat,
and it fails ``frames`` and ``tagreuse`` on a copy of the distributor that
releases the tag at the tile end.

The status word's crossing
--------------------------

The core writes the held status word one core period before it raises the
acknowledge, and the ring copied the synchronized word in the first
``ring_clk`` cycle in which it saw the synchronized acknowledge. Both first
stages therefore sampled at the same ``ring_clk`` edge, and the crossing bound
of 909 ps, which leaves the clocks' latencies out, kept no lead between them. A
status read could return a word mixed from two reads. The ring now takes the
word one ``ring_clk`` cycle later, and the word's paths to its first stage
carry a bound of their own, 909 ps with both clocks' latencies and ring_clk's
setup uncertainty of 300 ps counted (Constraints, Exceptions). Sign-off's
``sdc`` and ``constrained`` checks accept the bound, and its slack report
shows the word's path.

.. code-block:: text

   t30-s1, timing/func/SS/setup.rpt
   Startpoint: u_ring.status_hold[3]$_DFFE_PP_
   Endpoint: u_ring.u_status_hold_sync.first_stage[3]$_DFF_P_
       0.4194 ^ u_ring.status_hold[3]$_DFFE_PP_/CLK
       0.5571 ^ u_ring.u_status_hold_sync.first_stage[3]$_DFF_P_/D
                                        0.1292   slack (MET)
   slack item setup/shift/SS: 0.12923 ns, the same path

Layouts
-------

t30 is t29's floorplan and flow on the mended RTL, and t8k30c is t8k30b's.
The flow's final slacks, the first global route's overflow and the sign-off
figures against the layouts before:

.. list-table::
   :header-rows: 1

   * - figure
     - t29
     - t30
     - t8k30b
     - t8k30c
   * - flow WNS, SS (ps)
     - +61.5
     - +21.4
     - +52.9
     - +48.4
   * - flow hold WNS, FF (ps)
     - +5.1
     - +5.1
     - +5.1
     - +5.0
   * - first global route overflow (tracks)
     - 4
     - 12
     - 0
     - 0
   * - sign-off setup, SS (ps)
     - +66.7
     - +25.4
     - +56.1
     - +53.0
   * - sign-off hold (ps)
     - +4.8
     - +4.3
     - +4.2
     - +4.3
   * - status word's slack against its bound, SS (ps)
     - no bound
     - +129.2
     - no bound
     - +172.4
   * - power with the workload (mW)
     - 90.39
     - 90.12
     - 48.69
     - 48.51
   * - cell area (um2)
     - 4,316.4
     - 4,353.1
     - 3,207.8
     - 3,196.9
   * - hold buffers at the top (input ports)
     - 1,364 (901)
     - 1,596 (1,011)
     - 1,133 (not recorded)
     - 1,262 inserted (not recorded)
   * - flat setup and hold (ps), boundary skew (ps)
     - +8.9, +5.1, 15.3
     - +8.9, +5.1, 18.2
     - +28.8, +5.1, 10.8
     - +28.8, +5.0, 16.6

The worst path of t30 runs through the CDF port manager's write-burst count
(``u_cdf_axi.aw_count`` to ``fifo_count``, four full adders deep), which is
placed afresh on the new netlist, and setup falls from +66.7 to +25.4 ps
without any change to that logic. The overflow stands on the same edges as
t29's, in and just above the strips of engines 1 and 2, and stays in
``signoff/pending``; detailed routing ends with no violation.

Engine 0's facing registers stand 8.8 ps early at FF on t30, over the flow's
tolerance of 8 ps, and no balancing step helps (SS -5.7, +6.4, -1.2, -7.7 ps;
FF -8.8, +2.2, -6.7, -6.9 ps for engines 0 to 3). The flat boundary skew that
the tolerance protects reads 18.2 ps, within 22. The derivative's two engines
stand within it (SS -3.6 and -3.8 ps, FF -6.9 and -7.2 ps), but their facing
registers spread from 14.1 ps early to 1.7 ps late about the port registers,
where t8k30b kept every one within 7.8 ps; the plan's 9 ps is missed on t8k30c
as on the four-engine top, by the tree builder's skew inside each facing tree.
The derivative's flat boundary skew reads 16.6 ps.

Flow changes
------------

The timing-ECO round on t30 tried the balancing steps again for engine 0 and
took each back. Its cells and connections were unchanged, but the cells and
nets that a step takes out and puts back come back out of the database's
order, so the round's state compared unequal and make stopped. The round now
compares its states sorted by name. On t30's database a moved cell and a
disconnected pin still read as a change. With it, both ECO rounds report no
change and sign-off reads the base files.

Revision 1's script found the ring's inverted payload read only as the OR3 of
the inverted terms that t29's synthesis formed. On the mended RTL, synthesis
forms it as an inverter after an AND3 of the true terms, and the script takes
either. It reconnects 23 pins on spare group 12 and two inverters, as on t29,
and revision 1's netlist is equivalent to the patched RTL.

Sign-off
--------

Each run is whole, on eight threads, one at a time, in the checkout of
8b0b5c0 that built the layouts; each passed every check that applies.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - verdict
     - setup, hold (ps)
     - power (mW)
   * - e22-r3
     - ``hse_engine``
     - PASS with the release bars, 28 checks
     - +21.8, +5.8
     - 20.70
   * - t30-s1
     - ``kimberley_hse``
     - PASS, 29 checks, ``--record``
     - +25.4, +4.3
     - 90.12
   * - t30r1-s1
     - ``kimberley_hse_eco1``
     - PASS, 31 checks, ``--record``
     - +25.4, +4.3
     - 90.12
   * - e8k30b-r2
     - ``hse_engine_8k30``
     - PASS with the release bars, 28 checks
     - +20.5, +5.1
     - 21.78
   * - t8k30c-s1
     - ``kimberley_hse_8k30``
     - PASS, 29 checks, ``--record``
     - +53.0, +4.3
     - 48.51

One ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from a clean checkout
of 8ff2bdf rebuilt every layout with the same final DEFs and signed all five
levels off with the release bars (e22-r4, t30-r1, t30r1-r1, e8k30b-r3 and
t8k30c-r1: 28, 30, 32, 28 and 30 checks, record checks against the figures
above included) in 83 minutes.

Mutants hold at 28 of 30 and 19 of 20 at all three top levels, with the
survivors that ``tb/README.rst`` lists, and lines and branches at 100%. The
own checks passed 7 of 7 on the four-engine block and 6 of 6 on the
derivative, and every last netlist is equivalent to its RTL. CI passed 20 of
20 steps on a clean clone of 8b0b5c0 with an empty home folder and an emptied
environment in 20.5 minutes, and its final DEFs of the four laid-out levels
equal these.

Not done
--------

The engine balance miss on t30 and the derivative's facing spread were not
worked on, and neither the overflow's nets nor the new worst path's placement
was read further. The status word's bound is judged by static timing alone;
no simulation with delays shows the sampling order at the ring.
