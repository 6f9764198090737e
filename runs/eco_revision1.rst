Revision 1 as a metal-only ECO
==============================

Revision 1 of the top sets bit 3 of ``cdf_arid`` and ``cdf_awid`` and adds a
read-only register at ring address 0x07 that reads 0x0001. The RTL change is
``eco/revision1_rtl.patch``, which make applies to a copy of ``rtl/``. The
layout change is ``flow/scripts/eco_revision1.tcl``, run by ``make revision1``
on the top's routed base database (t23). It reconnects tie and spare cells
only, takes the wires off the nets whose pins changed, and routes those nets
again. The flow's own final report and GDS merge then write the variant
``results/asap7/kimberley_hse/revision1/``, with the engine GDS that the base
top merges.

Logic
-----

In the ring, bit 0 of ``ring_out_data`` is loaded with bit 0 of the read value
on a payload word of a read. On the base, address 0x07 falls to the default
read value of 0, and a header and a payload never arrive in the same cycle, so
the new D input of the register is the old one ORed with

.. code-block:: text

   ring_in_valid and data_phase and hit_read and hit_address == 8'h07

The patched copy of the RTL was synthesized as the base is
(``build/kimberley_hse_eco1/synth``). Against the base's netlist, the
register's D cone gains the 0x07 term and the two ID ports move from tie-low to
a constant 1. The rest differs only in the structure that a new synthesis
chooses. The ECO maps the term onto five spare gates of group 12, 12.2 um from
the register, and reuses four terms that the base already forms. Every
``hit_address`` register has only QN, so its QN net is the inverted bit.

.. list-table::
   :header-rows: 1

   * - spare gate
     - inputs
     - output
   * - ``spare_12_nand2_1``
     - ``hit_address[7:4] == 0`` (an AND4 of the base), ``hit_address[3:2] == 1`` (an AND2 of the base)
     - ``revision1_ring_read_upper_n``
   * - ``spare_12_nor2_1``
     - ``revision1_ring_read_upper_n``, not a payload of a read (an OR3 of the base)
     - ``revision1_ring_read_upper_hit``
   * - ``spare_12_nor2_2``
     - QN of ``hit_address[0]`` and ``hit_address[1]``
     - ``revision1_ring_read_low_bits``
   * - ``spare_12_aoi22``
     - ``upper_hit`` and ``low_bits``, the old D net on both B inputs
     - ``revision1_ring_read_value_n``
   * - ``spare_12_inv_1``
     - ``revision1_ring_read_value_n``
     - ``revision1_ring_read_value``, to the register's D

Each ID bit is driven by a spare inverter from the tie-low cell that drove it
(``spare_17_inv_1``, 12.1 um from ``cdf_arid[3]``, and ``spare_18_inv_2``,
17.4 um from ``cdf_awid[3]``). The first version moved each port to a spare
tie-high. That left the two tie-low cells with no load and the tie-highs with a
new one, and sign-off's frozen figures, which read cells from the netlist,
counted 2 cells added and 2 removed although its base-layers item found no
change. With the inverters every tie cell keeps a load and the figures read 0.

The script finds the register, the address registers and the four existing
terms by query (register names, and cells by their kind and input nets), and
stops when one is missing. It takes the nearest group that holds the five gates
free. It clears dont_touch on each spare only for the edit.

Layout
------

.. code-block:: text

   Spare group 12, 12.2 um from u_ring.ring_out_data\[0\]$_DFF_P_, of 22 groups
   Port cdf_arid[3]: inverter spare_17_inv_1 from tie-low _29739_, 12.1 um from its pin
   Port cdf_awid[3]: inverter spare_18_inv_2 from tie-low _29755_, 17.4 um from its pin
   Reconnected pins (23)
   Nets routed again (18)
   router_drc_count 0
   cells_base 74966 cells_final 74966
   cells_added 0 cells_removed 0 cells_changed 0

The 18 nets routed again are the seven new nets, the old D net, the five base
nets that gained a load, the two ID port nets and the three groups' tie-low
nets. The detailed router ended with no violation, and the wiring check found
no open. The router did not stop with DRT-1231, so the script's handling of
that case, which takes the wires off the nets it names and routes again, has
not run. The own comparison of every cell, fill included, with the base finds
no cell added, removed, moved, turned or resized; it was seen to fail on a base
cell list with one cell moved.

Timing
------

``make revision1-timing`` times the base and the ECO one corner a session: the
final timing of each corner, and in both modes the nets that were routed
again, the revision's register and the clock gap between each engine's port
registers and the top's facing registers. It fails on any hold miss of the ECO,
and was seen to fail on a session with the register's hold set to -1.50 ps.

.. list-table:: Slack in ps, t23 and revision 1
   :header-rows: 1

   * - figure
     - corner
     - base
     - ECO
   * - final setup
     - SS
     - +34.09
     - +33.46
   * - final hold
     - SS
     - +21.86
     - +21.86
   * - final setup
     - FF
     - +210.36
     - +210.36
   * - final hold
     - FF
     - +4.04
     - +4.04
   * - ``ring_out_data[0]`` D, hold (func and shift)
     - SS
     - +46.75
     - +96.10
   * - ``ring_out_data[0]`` D, hold (func and shift)
     - FF
     - +17.53
     - +42.96
   * - least hold through a changed net
     - FF
     - +20.74
     - +28.69

The engines' clock gaps are unchanged (2.55, 9.56, 3.30 and 1.80 ps at SS). The
ID port nets are constant and untimed. Setup at SS moved 0.6 ps on a port path
that the ECO does not touch: the extraction reads slightly different coupling
on nets beside the new wires, leaf nets of the clock among them, so the
register from which the port budgets count can change. On the first base with
spares the same effect moved that setup by 9 ps, so an ECO's sign-off should
expect a few picoseconds there.

Equivalence
-----------

``make equivalence-revision1`` proves the ECO's ``6_final.v`` equal to the
patched RTL (EQUIVALENT, 18 s with the patched synthesis). The base netlist
against the same reference fails, with the ID tie cells named.

Sign-off
--------

``signoff/kimberley_hse_eco1.toml`` signs revision 1. Run r1-s1 wrote its
figures with ``--record`` and r1-r3 is a whole run with ``--release``, the
third sign-off step of one ``make signoff`` from a clean checkout beside the
locked limits (r1-r2 before it, on the machine before this one, read the
same):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS kimberley_hse_eco1: 32 passed; not applicable: antenna, rebuilt

The frozen items (ports, pins, pin order, outline, clock tree, base layers)
read 0 changes, and its figures read 0 cells added, removed, resized and moved
and 18 nets rerouted. Setup is +38.9 ps at SS and hold +3.8 ps at FF, as at the
base, and the patched bench passes its twelve runs on the patched RTL and both
netlists. The drawn mutants give 28 of 30 and 19 of 20, the same survivors as
the base's, and none falls on the new lines; the three planted faults (bit 3 of
``cdf_arid`` clear, ``REVISION`` 0x0002, ``REVISION`` at 0x08) each fail the
bench. Coverage is 1,349 of 1,349 lines and 567 of 567 branches, one more of
each than the base for the new read item.

Revision 1 on t25
-----------------

The release's top, t25, is the top laid out again on the engine views of e20
(Spare cells). The same script made revision 1 on it with the same choices:

.. code-block:: text

   Spare group 12, 11.9 um from u_ring.ring_out_data\[0\]$_DFF_P_, of 22 groups
   Reconnected pins (23)
   Nets routed again (18)
   cells_base 74415 cells_eco 74415

``make revision1-timing`` on t25 (``comparison.rpt``), slack in ps:

.. list-table::
   :header-rows: 1

   * - object
     - base setup
     - ECO setup
     - base hold
     - ECO hold
   * - worst, SS
     - +47.01
     - +46.83
     - +21.43
     - +21.43
   * - worst, FF
     - +193.38
     - +193.58
     - +5.19
     - +5.19
   * - ``u_ring.ring_out_data[0]`` D, SS
     - +5,367.90
     - +5,268.73
     - +42.09
     - +86.43
   * - ``u_ring.ring_out_data[0]`` D, FF
     - +5,539.07
     - +5,491.36
     - +14.33
     - +36.80

The engines' clock gaps are unchanged (-12.79, -3.45, -6.14 and -17.32 ps at
SS), and no hold miss is found at FF. Run t25r1-s1 wrote revision 1's figures
with ``--record`` and the checks that give them: frozen 6 of 6, goals 11 of 11
(18 nets rerouted, no cell added, removed, resized or moved), setup +51.1 ps at
SS and hold +4.4 ps at FF. t25r1-r1 is the whole run with ``--release`` in the
release's ``make signoff``: SIGNOFF PASS, 32 checks, frozen 6 of 6, goals 11 of 11, faults 3 of 3 and record 22 of 22.

Revision 1 on t29
-----------------

Release 1.3 makes revision 1 again by the same stage on t29, the base with the
designed engine clock and the strip registers' change, with
``signoff/kimberley_hse_eco1.toml`` unchanged. The patches in ``eco/`` apply to
the new RTL without offset, since the strip registers' change lies outside
their context, so none was regenerated. The script's queries found the read
path's terms that it reuses (``_01509_``, ``_01510_``, ``_11191_``,
``_11192_``, ``_11308_`` and ``_11324_`` in the new synthesis) and the tie-low
cells of ``cdf_arid[3]`` and ``cdf_awid[3]``, and it reconnected 23 pins on
group 12 and two inverters of groups 17 and 18, with no cell added, removed,
moved or resized (72,025 cells in both). Its timing against the base
(``make revision1-timing``):

.. list-table::
   :header-rows: 1

   * - corner
     - base setup (ps)
     - revision 1 setup
     - base hold
     - revision 1 hold
   * - SS
     - +61.52
     - +61.52
     - +21.30
     - +22.70
   * - FF
     - +211.11
     - +210.49
     - +5.12
     - +4.83

The engines' clock gaps are unchanged, and no hold miss is found at FF. Run
t29r1-s1 wrote revision 1's figures with ``--record`` and the checks that give
them: frozen 6 of 6, goals 11 of 11, setup +66.7 ps at SS and hold +4.8 ps at
FF. The release's whole run with ``--release`` is t29r1-r1.

Times
-----

On eight threads ``make revision1`` took 1 min 7 s (ECO, final report, GDS
merge and the frozen check) and ``make revision1-timing`` about 30 s.

Not run
-------

The DRT-1231 branch of the script has not run, since no router stop has
called for it.
