Strip registers without load multiplexers
=========================================

The top's registers that face an engine (found through at most three cells of
logic from the engine's pins) are held to a strip of the band above that engine.
There are 536 of them per engine. On t25 the first global route ended 9 tracks
over the router's reserve on the rows just above the strips, where the strip
registers' load multiplexers (``AO32x1``) and the inverters that feed their
outputs back stood outside the strips' fence (Overflow and engine clock
balance). The scan flop has only an inverted output, so every register that
holds its value through a multiplexer needs both cells.

Cause
-----

Release 1.2's synthesized top netlist gives the data input of every strip
register. 808 of the 2,144 carry a multiplexer with an inverter on their own
output, and none of these is behind a clock gate:

.. list-table::
   :header-rows: 1

   * - registers (four engines)
     - bits
     - enable in release 1.2
     - why synthesis kept the multiplexer
   * - ``u_merge`` ``edge_out_data``, ``edge_out_nbytes``, ``edge_out_last``
     - 276
     - the engine's ``out_valid``
     - the enable comes from an engine pin, and the engine has no timing view in the top's synthesis, so the enable is untimed and is never gated
   * - ``u_cdf_axi`` ``edge_cdfs_data``
     - 512
     - the engine's ``cdfs_valid``
     - as above
   * - ``u_dist`` ``edge_cfg_seg_enable``, ``edge_cfg_frame_intra``
     - 8
     - the engine is free
     - two bits per enable, under the gating minimum of 8
   * - ``u_ring`` ``edge_st_addr``
     - 12
     - a status fetch from this engine starts
     - three bits per enable

A test design of 64 registers whose enable came from a black box showed the
same: they kept their ``AO32x1`` multiplexers while registers of the same width
with an enable from a port, with or without a synchronous reset, were gated.
The other strip registers were already in order. The record and read-data
registers (``edge_rec_data``, ``edge_rec_age``, ``edge_cdfl_data``, 1,160 bits)
are gated, and the valids, credits, snapshot and clear pulses and reset copies
take their input through one gate or straight from the engine.

In t25's routed layout the rows from y = 155.5 to 158 um hold 752 ``AO32x1``, of
which 737 are these multiplexers, and 740 ``INVx1``, of which 469 feed a strip
register's output back into its multiplexer.

Change
------

No strip register keeps a load multiplexer. A register that holds or takes a
shared bus is an enable flop behind a clock gate, and a register fed from its
own engine and qualified by a valid loads every cycle.

.. list-table::
   :header-rows: 1

   * - registers
     - from release 1.3
     - read only when
   * - ``edge_out_data``, ``edge_out_nbytes``, ``edge_out_last``
     - load every cycle from the engine
     - ``word_valid`` is set (``rtl/hse_merge.sv``, the beat slots, lines 177 to 195)
   * - ``edge_cdfs_data``
     - loads every cycle from the engine
     - ``push`` is set, which needs ``save_beat`` (``rtl/hse_cdf_axi.sv`` lines 176 and 357)
   * - ``edge_cfg_seg_enable``, ``edge_cfg_frame_intra``
     - load when the engine is bound (``binding``), behind a clock gate of their own per engine (``u_cfg_gate``, with its test enable on ``scan_en``)
     - the engine codes a tile, which it does only while bound
   * - ``edge_st_addr`` with ``edge_st_data``
     - load together while a fetch from this engine runs (``fetch_step`` not 0 and ``fetch_unit`` naming it), 35 bits per engine
     - ``FETCH_CAPTURE`` (``rtl/hse_ring.sv`` line 337)

t26 took the configuration with the engine's ``tag`` under one inferred gate,
to reach synthesis's minimum of 8 bits. The tag's registers stand beside the
distributor and the configuration's in the strip, so one gate clocked both
across the band, with a clock slew of 208 ps at one register in the estimate
of t27's tree. From t27 the two bits of each engine have a gate of their own,
instantiated in the RTL as the engines' are, and the tag keeps its multiplexer
beside the distributor, outside the strips.

The configuration now holds the last tile's value while the engine is free
instead of following the committed one, and is unknown from reset until the
engine's first tile. The engine reads it only while it codes a tile, and its
clock is gated while it is free. The status address is taken from
``fetch_word`` one cycle after the fetch starts, in place of
``select_word_core`` at its start, and ``edge_st_data`` loads only during the
fetch. ``FETCH_CAPTURE`` then reads the word that the engine formed from the new
address with no cycle to spare (address, the engine's two registers,
``edge_st_data``, capture). The word captured is the same, because the engine
reads the snapshot at the same edge as before. The engine's RTL is unchanged.

Runs
----

Synthesis of the top (``make synth-top``) with the change, and t26, the top laid
out again by ``make views-top`` on e20's views from release 1.2 (the engine was
not rebuilt). The counts of the netlists come from a throwaway script that
follows the flow's search for facing registers over the netlist, and the
counts of the rows from a script on the routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - t25 (release 1.2)
     - t26
   * - strip registers with a load multiplexer and feedback inverter
     - 808
     - 0
   * - strip registers behind a clock gate, and their gates
     - 1,160, 148
     - 1,308, 172
   * - strip registers loading every cycle
     - 984
     - 836
   * - top cells at synthesis, of them ``AO32x1``, ``INVx1``, ``ICGx1``
     - 18,790, 1,605, 4,235, 724
     - 17,558, 621, 3,720, 748
   * - ``AO32x1`` and ``INVx1`` between y = 155.5 and 158 um, routed
     - 752, 740
     - 2, 466
   * - first global route, overflow (tracks)
     - 9
     - 14
   * - first global route, demand (tracks) and wire length (um)
     - 571,160, 381,267
     - 549,205, 364,398
   * - setup and hold at SS (ps, ``final_timing_SS.rpt``)
     - +47.01, +21.43
     - +40.79, +23.80
   * - setup and hold at FF (ps, ``final_timing_FF.rpt``)
     - +193.38, +5.19
     - +206.07, +5.13
   * - detailed router violations
     - 0
     - 0
   * - standard cells (fill left out), area (um2)
     - 25,374, 4,428.8
     - 23,967, 4,339.3
   * - clock tree buffers, clock gates (routed)
     - 177, 724
     - 256, 748
   * - engine gaps 0 to 3 at SS (ps)
     - -12.8, -3.5, -6.2, -17.4
     - -9.7, -6.5, -4.3, -8.4
   * - power of the top (sign-off, ``--only power``)
     - 90.191 mW
     - 90.194 mW

The logic is gone from the rows above the strips, and the first route's
demand fell by 3.8%, but the overflow did not fall:

.. code-block:: text

   t25  [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
   t26  [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
   t26  [INFO GRT-9011] Tightest area (122.0, 157.3) (124.3, 159.6) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.

All 13 edges of t26 are horizontal (10 tracks on M2, 3 on M4, 1 on M6). They
stand at x = 98 um over engine 1, at x = 141.9 to 143.1 um where the strips of
engines 1 and 2 meet, and at x = 155 to 197 um over engine 2. Nine lie inside
the strips (y = 148.8 to 155.6 um) and four above them, up to y = 161 um. On
t25 the nine edges lay at x = 116 to 145 um and y = 154 to 166 um, above the
strips. The nets on t26's edges
are mostly the buffer trees of the two shared buses that reach every strip:
137 of the 261 are repair buffers driving ``edge_rec_data`` or
``edge_cdfl_data``, against 18 of 187 on t25. With the multiplexers gone the
record and read-data buses now run along the strips to their registers, and
the edges follow them. The first route's figure has moved between 7 and 13 on
t19 to t25 with the placement alone, so one layout does not show whether the
change helps at all. The row stays in ``signoff/pending``.

Routed setup at SS fell by 6.2 ps. The worst path is the CDF port manager's
overlap compare (``save_base`` to ``apply_overlap``), outside the strips, and
hold at FF is unchanged.

The top's power is unchanged (``build/strip/signoff-power``, each engine at the
20.86 mW of its own run). Its own cells draw 6.748 mW against 6.744 mW: the
strip registers 0.188 mW less, the clock tree 0.235 mW more. The routed clock tree
has 79 more buffers and 24 more gates, and 20 of the new gates serve the status
registers, which change only on a ring access.

Function
--------

``signoff run signoff/kimberley_hse.toml -j 4 --only lock,design,bench,mutants,coverage``
(``build/strip/signoff-bench``) passes with the locked testbench unchanged:
every run of the bench passes, with 1,999 symbols per 1,000 cycles and a
latency of 7 cycles. Coverage is 100% of lines (1,349 of 1,349) and branches
(562 of 562), and the mutants are caught as in release 1.2, 28 of 30 and 19 of
20, with the same survivors (top 8, 11 and 105, listed in ``tb/README.rst``).
The simulator's four-state runs of every bench entry and ``xcheck``
(``tools/bench_four_state.sh all``) pass, so the unknown configuration before
an engine's first tile reaches no output. The testbench also passes on the
synthesized and final netlists of t26 from three random starts and from all ones
(``--only power,gatesim``, 24 of 24), and the final netlist is proved equal to
the RTL (``make equivalence-top``). The engine's bench was not run again, since
its RTL is unchanged.

The patches of revision 1 apply to the new RTL without offset, so none was
regenerated. ``make revision1`` on t26 found the terms that its script reuses in
the new synthesis and reconnected 23 pins, with no cell added, removed or
changed.

Not run on t26
--------------

On t26 the timing ECO round, revision 1's timing comparison and sign-off, the
project's own checks (scan shift, flat timing, IR drop) and a whole sign-off
were not run. The engine was not laid out again, and t26 uses e20's views.

Release layouts
---------------

The release's top, t29, has the change with the configuration's own gates, on
e22's views and the designed engine clock branch (Engine clock branch). Its
first global route ends 4 tracks over, on edges at x = 103 to 199 um and
y = 149 to 160 um, in and just above the strips of engines 1 and 2; t27 and
t28 ended 11 over. The aim of 0 tracks is missed, and the row stays in
``signoff/pending``. The locked testbench, mutants and coverage were run again
on the final RTL (``--only lock,design,bench,mutants,coverage``): every run
passes, lines and branches are 100% covered, and the mutants are caught 28 of
30 and 19 of 20 as before.
