Hold buffers
============

On e11 with t14 the flat design carried 10,461 hold buffers (engine 1,843 four
times, top 3,089), 894.6 um2 and about 13% of its instances. Release 1.1 takes
them off at their causes, with the RTL and the testbench unchanged. Counts and
areas are from ``make hold-report`` (classes as in Hold margins), slacks from
the flow's final reports and from sign-off's slack check.

.. list-table:: Hold buffers by layout
   :header-rows: 1

   * - layout
     - change
     - engine
     - top
     - flat (engine x 4 + top)
   * - e11 with t14
     - release 1.0.1
     - 1,843 (157.0 um2)
     - 3,089 (266.6 um2)
     - 10,461 (894.6 um2)
   * - e12, e13 with t15
     - memory clocks scheduled; the engine's models keep the derate
     - 1,043 (86.0 um2)
     - 3,040 (250.0 um2)
     - 7,212 (594.0 um2)
   * - t16
     - repair margin before routing 1 ps at the top, slew margin 5% throughout
     - 1,043
     - 3,940 (323.8 um2)
     - rejected
   * - e14 with t17
     - hold repair only at ends that miss the margin
     - 464 (38.9 um2)
     - 1,392 (118.7 um2)
     - 3,248 (274.3 um2)
   * - e15 with t18
     - routed repair in rounds, engine margin 6 ps after routing
     - 476 (39.5 um2)
     - 1,671 (142.1 um2)
     - 3,575 (300.1 um2)
   * - e16 with t19
     - scan chains ordered after the tree, slew margin in the routed repair only
     - 434 (36.7 um2)
     - 1,436 (119.7 um2)
     - 3,172 (266.4 um2)

Memory clocks
-------------

A memory needs 50 ps of hold at every corner. At the leaves' level of the tree
its inputs fell 5 to 23 ps short at FF before repair, and repair spent 1,130
buffers an engine on them, 771 of them ahead of the gates that drive the
memories' data and address pins. Each memory's clock buffer now moves up the
tree, one level at a time while its inputs' worst hold slack is under the
repair's margin, and delay stages (``BUFx2``) then go back below it while hold
stays met. A move that would fail setup at the memory's inputs is taken back
(``flow/scripts/memory_clocks.tcl``). Its report on e16, with estimated wires
before repair:

.. code-block:: text

   memory                             levels stages clock_ps  hold_ps setup_ps  read_ps clock_ps  hold_ps setup_ps  read_ps
   u_cdf.g_bank\[0\].u_bank.u_macro        1      0    121.4    -12.1     90.7      3.2    101.0     11.6     50.9     48.0
   u_cdf.g_bank\[1\].u_bank.u_macro        2      1    123.9    -23.2     87.5     25.4     94.3      8.2     29.8     84.8
   u_cdf.g_bank\[2\].u_bank.u_macro        1      0    117.1     -5.2     89.0     25.1     98.5     12.9     51.1     66.4
   u_cdf.g_bank\[3\].u_bank.u_macro        1      0    119.5    -16.1     83.4      8.3    102.0      5.1     49.5     47.1
   u_ctx.u_line.u_macro                    1      0    127.9    -10.4    119.4    420.9    108.0      9.1     81.6    464.4
   u_obuf.u_memory.u_macro                 2      2    116.9    -21.1    367.0    564.8     96.6      7.2    316.1    609.5

The clock arrival, early and late, at the memories' clock pins against the
mean early arrival at the engine's registers, and the worst slack around the
memories, on the extracted layouts (one corner a session):

.. list-table::
   :header-rows: 1

   * - figure
     - e11
     - e16
   * - memory clock at SS (ps)
     - 215.5 to 225.5 early, 246.2 to 257.4 late
     - 167.4 to 194.4 early, 189.9 to 221.4 late
   * - registers' mean at SS (ps)
     - 200.8
     - 209.6
   * - memory clock at FF (ps)
     - 113.2 to 117.1 early, 129.1 to 133.3 late
     - 88.0 to 100.7 early, 99.8 to 114.4 late
   * - registers' mean at FF (ps)
     - 106.3
     - 110.9
   * - memory input setup at SS, CDF banks (ps)
     - +59.7 to +78.7
     - +41.6 to +63.0
   * - memory input setup at SS, line buffer and output buffer (ps)
     - +31.7, +306.4
     - +39.4, +280.1
   * - read paths out of the CDF banks at SS (ps)
     - +27.1 to +34.3
     - +30.5 to +43.1
   * - memory input hold at FF (ps)
     - +24.2 to +28.9, with 1,130 buffers
     - +6.5 to +23.7, with none

The memories are now clocked 15 to 42 ps before the registers at SS and 10 to
23 ps before them at FF, where they were clocked 15 to 25 ps after them at SS
and 7 to 11 ps after at FF. The read
paths out of the CDF banks, which hold the engine's worst setup, gain what
their clock advances, less what repair gave back, and the memories' own input
setup loses it. At SS the banks' address paths keep 41.6 ps. Sign-off reads the
engine's worst setup at +15.2 ps on e16 (+16.2 on e11), on a scan input.

Hold repair that pads met ends
------------------------------

The layout tool's hold repair also pads ends that already meet the margin. On
t16 the repair after global routing had every end at the margin at its third
step, with 229 buffers, and went on to 1,962:

.. code-block:: text

   [INFO RSZ-0046] Found 44 endpoints with hold violations.
           3 |      56 |     229 |            0 |    +0.0% |   1.604 |   0.000 | u_dist.engine_edge\[2\]...
          22 |     619 |    1942 |            0 |    +0.4% |   6.495 |   0.000 | u_ring.ring_out_data\[7\]$_DFF_P_/D
       final |     619 |    1962 |            0 |    +0.4% |   6.495 |   0.000 | u_ring.ring_out_data\[7\]$_DFF_P_/D

Every hold repair now takes only the ends that miss the margin (the tool's
option stands in ``tools/repair_options.tcl``). The engine's repairs before
routing fell from 1,043 to 460 buffers and the top's from 3,040 to 1,389. Ends
then leave the repairs close to the margin, so the routed repair runs up to
three rounds, each on a fresh extraction: on e14 a single round aimed at 5 ps
and the engine ended at +3.3 ps once the changed nets were routed.

Run t16 lowered the top's margin before routing from 4 to 1 ps, with a slew
margin of 5% for the whole flow. The tree builder then put 157 ``BUFx4`` into
the top's clock tree (10 on t14) and the hold repair added more, not fewer,
buffers. Both settings were taken back. The slew margin now stands only in the
routed repair (Hold margins).

Scan chains
-----------

Scan links need buffers only between two clock leaves, where the capturing
leaf is later by more than the link can take: clock to QN (37.9 ps at FF, early)
less SI hold (7.8 ps), the 10 ps hold uncertainty and the repair's margin, 15.1
ps in the engine and 16.1 ps at the top. After the tree is built, segments of
one to three flops and whole leaves move to the cheapest place beside one of
their nearest flops of the same chain (``flow/scripts/scan_order.tcl``). A link
costs what it adds to the half perimeter of the whole net that drives it, 2 um
for leaving its leaf, and 10 um for each ps over the limit. Ends, ports and the
chain report stay.

.. list-table:: Chains after the tree, e16 and t19
   :header-rows: 1

   * - figure
     - engine, before
     - engine, after
     - top, before
     - top, after
   * - flop-to-flop links on one clock leaf
     - 1,477 of 3,824
     - 2,750
     - 3,066 of 7,580
     - 5,577
   * - links over the limit, estimated
     - 112
     - 17
     - 357
     - 68
   * - link wire (um)
     - 7,602
     - 6,478
     - 15,642
     - 14,217
   * - scan-net half perimeter (um)
     - 17,463
     - 17,081
     - 37,305
     - 36,943
   * - scan-path hold buffers (e15, t18 before)
     - 77
     - 36
     - 332
     - 70

The earlier ordering after the tree (Hold margins) counted only the link's own
length. The router sees the whole output net, whose functional loads the link
joins, so link wire fell 23% while scan-net half perimeter rose 5.9% and the
engine's first global route overflowed by 2 tracks in the channel between the
CDF banks (x 42 to 44 um, y 60 to 69 um). Over five engine runs the overflow
came whenever the scan nets' half perimeter grew and not when it fell. Priced on
the whole net, the ordering shortens the scan nets, and with t14's repairs the
engine ended at 0. On e16 the engine's first route ends 2 tracks over the
reserve in the same channel (x 39 and 45 um, y 59 to 60 um), on signal nets
that run from the north edge down to the banks (``cdfs_data`` among them), and
3 tracks with the chains left as stitched. The cause lies in the repairs'
changed placement, not in the scan nets, and was not found.

The top's first global route ends at 10 tracks on t19 (3 on t14), in the
streak just above engine 1's register strip. The scan nets are not its cause:
with the same engine models and the top's chains as stitched, the top
overflowed by 10 and 20 tracks, and with its chains ordered by 12 and 16. The
top moves with the engine's models, which changed by about 9 ps a table entry
once the engine was repaired again. The row stays in ``signoff/pending``.

Input ports
-----------

An input's minimum delay of 0 counts from the mean clock arrival, and a port
path is credited no common clock path, so its hold takes the tree's whole early
to late spread, about 20 ps at the top's latency at FF:

.. code-block:: text

                  0.00  169.74 v input external delay
     1    0.66    0.55  170.29 v mi_data[97] (in)
     2    1.95   13.86  184.15 v input294/Y (BUFx2_ASAP7_75t_R)
                  0.40  191.44 ^ u_dist.head_data[97]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                 10.00  201.44   clock uncertainty
                  6.72  208.16   library hold time

The budgets stay as they are. Two schedules of the port registers' clocks were
tried, each taking the registers on plain leaves, in runs of 16 along x, onto
clock buffers of their own that move up the tree while their hold falls short:

- In the engine (on e12's placement), repair after the tree added 1,183 buffers
  and then, with the constraints read again whenever the budgets' reference
  register moved with its group, 690, against 653 without the schedule. The
  registers' own fanout is as short as their inputs (``load_data`` into the
  CDF banks, ``u_seq.held`` into the sequencer), so an earlier clock moves the
  shortfall past them, and ``load_data`` moved the banks' hold with it.
- At the top (on t15's placement), with each step up the tree taken back down
  by delay stages to within 35 ps of the mean at SS (sign-off allows 45.45 ps),
  4 of 20 groups moved. The others had hold beyond them under the margin before
  or after a step. Repair after the tree added 1,779 buffers against 1,790.

Neither was kept. The registers sit where placement put them, next to their
ports along the north edge, within 6.1 ps (engine) and 12.9 ps (top) of the
mean arrival at every corner (sign-off's port skew on e16 and t19). Input ports keep 391 buffers an engine and 1,111 at the top on e16 with t19,
the largest class.

Margins and sign-off
--------------------

.. list-table::
   :header-rows: 1

   * - layout
     - flow, final hold (ps)
     - sign-off, hold (ps)
     - difference (ps)
   * - e11
     - +7.3 (both corners loaded)
     - +2.3
     - -5.0
   * - e13
     - +5.3 (both corners loaded)
     - +3.2
     - -2.1
   * - e15
     - +6.1 (both corners loaded)
     - +4.5
     - -1.6
   * - e16
     - +4.7 (FF alone; +6.0 with both corners loaded)
     - +3.6
     - -1.1
   * - t14
     - +4.1
     - +4.5
     - +0.4
   * - t18
     - +4.3
     - +4.3
     - 0.0
   * - t19
     - +4.4 (FF alone)
     - +4.5
     - +0.1

E11's gap of 5 ps came from three parts, measured on its worst sign-off path
(``cdfl_data[15]`` into ``load_data[15]``). The clock tree stage read the
constraints before any parasitics, so the budgets' reference register was
picked on unwired timing (``load_data[3]``), and the stage SDCs kept it to the
final report: that path read +7.7 ps there and +4.6 ps with the register that
sign-off picks at FF (3.1 ps). With sign-off's own parasitics the same session
reads +3.4 ps (1.1 ps), and sign-off +2.3 ps; the last 1.1 ps was not traced.
The flow now reads parasitics before constraints after the tree and after
routing, and takes its final figures one corner a session (reports
``final_timing_SS.rpt`` and ``final_timing_FF.rpt``). On e16 the rest of the
gap is sign-off's extraction: the engine read with sign-off's parasitics in the
flow's session gives +3.5 ps against sign-off's +3.6 ps.

The routed repair works with both corners loaded, where the engine read 2.4 ps
looser than sign-off on e16 (1.3 ps from the reference register, 1.2 ps from
the extraction), so its margin in the engine is 6 ps for 3 ps at sign-off. At
the top sign-off reads hold 0 to 1 ps looser than the flow, and the margin stays
3 ps. The ECO's margins equal the routed ones, so a layout fresh from routing
has nothing to repair. The margins before routing (5 and 4 ps) are unchanged.

Not run or not met
------------------

- Input ports: two schedules of their registers' clocks were tried and not
  kept; they remain the largest class.
- The top's first global route ends 10 tracks over the reserve (3 on t14), and
  the engine's 2 tracks (0 on e11); detailed routing ends with no violation at
  both levels. Both stand in ``signoff/pending``.
- The last 1.1 ps of e11's gap was not traced.
