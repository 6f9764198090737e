Two timing sessions on one engine path
======================================

Flat timing of e20 with t25 reads engine 0's path from CDF bank 2's read data
(``rd_out[43]``) into ``u_cdf.cod_fl3[9]`` at +13.2 ps (``func``, SS), where
the engine's own session reads the same path at +29.0 ps. The 15.8 ps lie in
the A to CON arcs of two full adders, ``_19145_`` and ``_19147_``, which the
flat session times with the timer's term for inputs that switch together and
the engine's session times without it. This record traces which difference
between the sessions decides that, on the databases of the clean-checkout
build of release 1.2 (e20 with t25).

Cause
-----

The term is on in every session of both levels. It is not a setting of the
flow, the flat session or the constraints. With the term on and off in turn,
842 of the engine's 1,864 setup ends within 200 ps move in the engine's own
session, by up to 23.1 ps (``u_rc.window[57]``), and 842, 841, 837 and 837 ends
move in the four engine copies of the flat session, by the same amounts.

What differs is the set of gates that the timer counts as having inputs that
switch together. Compared end by end with the engine's own session, the flat
session adds 7 ends in engine 0 (the ``cod_fl3`` bits behind ``_19145_`` and
``_19147_``, up to 16.0 ps at ``cod_fl3[5]``), one end in engine 1
(``cod_fh3[6]``, 5.6 ps) and none in engines 2 and 3. The four copies have the
same netlist, parasitics and arrivals inside the engine, so the choice is not
physical. In the same flat session engines 1 to 3 read the path into
``cod_fl3[9]`` at +29.0 ps, as the engine's own session does.

Bisecting the two sessions isolated one netlist difference. The engine's own
netlist and parasitics, read under a wrapper as one instance with the engine's
own constraints in ``func``, take the term on the two adders when that instance
is named ``engine_slot[0].u_engine`` and leave it off when it is named
``u_engine``. The flat session, with engine 0 renamed to
``engine_slot_0.u_engine`` in the top's netlist and parasitics, leaves it off.
Nothing else changes between each pair of sessions. The choice also depends on
the case analysis: with ``scan_en`` left free, as in the flow's own sessions,
the copy named ``engine_slot[0].u_engine`` takes the term on ``_19150_`` and
``_19151_`` of the same path instead (+14.1 ps). Other instance names
(``engine_slot[1].u_engine``, ``engine_slot[0].x``, ``u_engine[0]``) leave the
two adders without it. The following were ruled out, each by a session that
differed from another in that item alone: the way the netlist is read (from the
database with the cell library views, or from Verilog with Liberty alone), the
parasitics (the choice is the same without them), the top's clock branch,
clock gate and other logic (a top with engine 0 alone on the ports ``clk`` and
``scan_en`` keeps the term), the other engines, the clock latency, and the
constants in the engine (the same 4,962 pins are constant in both sessions).

The timer thus decides per gate, from the instance's name and the case
analysis, which inputs of a reconvergent pair switch together. On release 1.2
that choice fell on engine 0's adders in the flat session only. Neither the
engine's session nor sign-off, which both read the engine as the top, can see
it, and the next layout or any renaming can move it.

Both sessions on the path
-------------------------

``make own-two-sessions`` (``mk/checks.mk``, ``scripts/own/two_sessions.tcl``)
times the path at SS in ``func`` in the four sessions below. The term is on by
default in all of them.

.. list-table::
   :header-rows: 1

   * - session
     - engine instance
     - ``_19145_`` A to CON (ps)
     - ``_19147_`` A to CON (ps)
     - slack (ps)
   * - engine alone
     - ``u_engine``
     - 45.7
     - 34.3
     - +29.0
   * - engine alone
     - ``engine_slot[0].u_engine``
     - 52.7
     - 43.0
     - +13.2
   * - flat
     - ``engine_slot[0].u_engine``
     - 52.7
     - 43.0
     - +13.2
   * - flat
     - ``engine_slot_0.u_engine``
     - 45.7
     - 34.3
     - +29.0

The lines of the flat report and of the engine's report for the two adders:

.. code-block:: text

   flat, engine_slot[0].u_engine
     1.9   76.5   52.7 1015.6 ^ engine_slot[0].u_engine/_19145_/CON (FAx1_ASAP7_75t_L)
     1.6   53.2   43.0 1058.7 v engine_slot[0].u_engine/_19147_/CON (FAx1_ASAP7_75t_L)
   engine alone, u_engine
     1.9   74.4   45.7  867.1 ^ u_engine/_19145_/CON (FAx1_ASAP7_75t_L)
     1.6   53.2   34.3  901.5 v u_engine/_19147_/CON (FAx1_ASAP7_75t_L)

The delay calculation puts the term at 6.69 ps on ``_19145_`` (A falling) and
8.05 ps on ``_19147_`` (A rising) before the 5% derate. It is counted on the A
and CI arcs of both adders and never on B. The runs are in
``build/v18/own/two_sessions``, and the bisection sessions in ``build/v18``.

Setup aim of the engine
-----------------------

The engine's routed setup aims 18 ps past zero (``ROUTED_SETUP_MARGIN``) so
that the flat check keeps the extra term. Since the term's placement follows
the copy's name, no setting of the engine's own timing can reproduce it, and
the aim must cover it. On e20 the largest extra over the engine's session is
16.0 ps (engine 0, ``cod_fl3[5]``), so 18 ps stays, as that extra and 2 ps. The
flat check remains the judge of each new layout, because a changed netlist can
move the choice to other gates or copies.

Not checked
-----------

Only SS in ``func`` was compared end by end. The term's choice at FF and in
``shift`` and at the top's own gates was not compared. How the timer draws its
choice from the name was not read from the tool, only bisected. The setup swaps
judge their margin in the flow's own mode (``scan_en`` free), in which the
choice falls on other gates of the same path.
