Revision 1
==========

Revision 1 is the first metal-only ECO of ``kimberley_hse``. It changes the top
alone, on the routed base database, and merges exactly the engine GDS that
revision 0's sign-off read. The sources in ``rtl/`` and ``tb/`` stay as they were frozen, so
that the base database can be rebuilt. The changes are patches in this folder,
which are applied with ``patch -p1`` from the project's root to copies of
``rtl/`` and ``tb/``.

.. list-table::
   :header-rows: 1

   * - change
     - revision 0
     - revision 1
   * - ``cdf_arid``, ``cdf_awid``
     - the engine's number, 0 to 3
     - 8 plus the engine's number, 8 to 11
   * - ring address 0x07
     - unmapped, reads 0 and ignores writes
     - ``REVISION``, read only, reads 0x0001 and ignores writes

The IDs move because the chip's CDF fabric port is shared with another manager,
which owns IDs 0 to 7. ``cdf_rid`` and ``cdf_bid`` are still not read, since
loads and saves are each served one at a time and the fabric returns each
response to the manager that owns its ID.

.. list-table::
   :header-rows: 1

   * - file
     - patches
     - contents
   * - ``revision1_rtl.patch``
     - ``rtl/kimberley_hse.sv``, ``rtl/hse_ring.sv``
     - bit 3 of both IDs set, and the ``REVISION`` register in the ring's read decode
   * - ``revision1_bench.patch``
     - ``tb/kimberley_hse_tb.sv``
     - the checks of the IDs and of ``REVISION`` below

Testbench
---------

The bench keeps its twelve runs, and every check not named here is unchanged.
The memory model is not patched, because it only returns each burst's ID with
its responses.

Without the patch the revision-0 bench fails every run of revision 1. It takes
a load's ID as its engine's number and reports the first burst of every load
(``load 0 uses ID 8, which is no engine``), and its ring run expects 0 at 0x07.
Deleting those two checks would not be enough. The block reads no response ID,
so bit 3 of ``cdf_arid`` and ``cdf_awid`` reaches no other output, and a bench
without both checks would pass an RTL that left the bit clear or put
``REVISION`` at another address or value.

CDF port
   The engine of a load is taken from ``cdf_arid[2:0]``, which must be below
   ``ENGINES``. Every burst of every load must then carry ``cdf_arid`` equal to 8
   plus that engine, and every burst of every save ``cdf_awid`` equal to 8 plus
   the engine of the tile's load. The other ID checks stay as they were: every
   burst of a load or save carries the ID of its first burst, and a tile's save
   comes from the engine that loaded it. The status checks by engine use the
   engine numbers taken from the IDs.

Ring
   ``REVISION`` must read 0x0001 (all 16 bits compared) at each of these points:

   - after the power-on resets of both domains, at the start of ``ring``
   - before and after a write of its complement (0xFFFE) in ``ring``
   - after the core reset at the end of ``ring``, which no commit follows
   - after the core reset in mid-traffic of ``reset_core``
   - after the ring reset of ``reset_ring``

   ``ring`` still writes 0xA5A5 to each of the unmapped addresses 0x0F, 0x1F,
   0x3F, 0x7F and 0xFF and expects 0 from each. ``CONFIG`` must keep its value
   after these writes, as before.

.. list-table::
   :header-rows: 1

   * - check
     - runs
   * - ID of every read burst, 8 plus the engine
     - all twelve
   * - ID of every write burst, 8 plus the engine
     - all twelve, since every case saves its tiles
   * - ``REVISION`` after power-on, around a write, after a core reset
     - ``+test=ring``
   * - ``REVISION`` after a core reset in mid-traffic
     - ``+test=reset_core``
   * - ``REVISION`` after a ring reset
     - ``+test=reset_ring``
   * - 0 at the other unmapped addresses
     - ``+test=ring``

Results
-------

The runs below use copies of the project's sources with both patches applied
(revision 1), with one patch only, and with single changes to the patched RTL.
The sign-off command ran with ``--only design,bench`` and ``-j 4``, with
``mutants`` or ``coverage`` added where these are given. The lock check is left
out, since a patched bench differs from the locked one.

.. list-table:: Revision 1, sign-off bench
   :header-rows: 1

   * - copy
     - bench runs
     - first error
   * - both patches
     - 12 of 12 pass
     -
   * - bench patch on the revision-0 RTL
     - 0 of 12 pass
     - ``load 0 burst 0 on engine 0: ID 0, expected 8`` in eleven runs, ``REVISION at reset: register 07 reads 0000`` in ``ring``
   * - revision-0 bench on the patched RTL
     - 0 of 12 pass
     - ``load 0 uses ID 8, which is no engine`` in eleven runs, ``unmapped address 07: register 07 reads 0001`` in ``ring``

The figures of revision 1 equal revision 0's: 1,999 symbols per 1,000 cycles,
a first-symbol latency of 7 cycles, 796 for the uneven interleave and 462
line-buffer stall cycles.

The simulator's runs (``tools/bench_four_state.sh all``, the twelve runs and
the four-state ``xcheck``) pass all thirteen on revision 1 and fail all thirteen on
each of the two one-patch copies, with the same first errors.

Coverage of revision 1 reaches 1,349 of 1,349 lines and 567 of 567 branches, one
more of each than revision 0 for the ``REVISION`` item of the read decode.

The sign-off command's mutants of revision 1 pass, with 28 of 30 caught (2
proved equivalent) and 19 of 20 in control logic. The survivors are top mutants
8, 11 and 105 of revision 0, for the reasons given in Top-level testbench,
Mutants and coverage. The draw depends on each expression's text and holds no
mutant of the new constants, so these were changed by hand in further copies:

.. list-table:: Changes to the patched RTL
   :header-rows: 1

   * - change
     - runs that fail
     - first error
   * - bit 3 of ``cdf_arid`` clear
     - all twelve
     - ``load 0 burst 0 on engine 0: ID 0, expected 8``
   * - bit 3 of ``cdf_awid`` clear
     - all twelve
     - ``save 0 (tag 3) burst 0 on engine 3: ID 3, expected 11`` (workload)
   * - ``REVISION`` 0x0000
     - ``ring``, ``reset_core``, ``reset_ring``
     - ``REVISION at reset: register 07 reads 0000``
   * - ``REVISION`` 0x0002
     - ``ring``, ``reset_core``, ``reset_ring``
     - ``REVISION at reset: register 07 reads 0002``
   * - ``REVISION`` at 0x06
     - ``ring``, ``reset_core``, ``reset_ring``
     - ``REVISION at reset: register 07 reads 0000``
   * - ``REVISION`` at 0x08
     - ``ring``, ``reset_core``, ``reset_ring``
     - ``REVISION at reset: register 07 reads 0000``
   * - ``REVISION`` also at 0x0F
     - ``ring``
     - ``unmapped address 0f: register 0f reads 0001``

At 0x06 the decode's earlier ``STATUS_HI`` item takes the address, so 0x07
reads 0.

Running
-------

``make revision1-source`` applies both patches to copies in
``build/kimberley_hse_eco1/source`` and writes a design file that names them,
and ``make revision1-synth`` synthesizes the patched RTL. The ECO's sign-off
configuration, ``signoff/kimberley_hse_eco1.toml``, reads that design file, so
its bench, coverage and mutants run the patched bench on the patched RTL, and
its gate-level run takes the ECO's netlist. Three of the changes above are
planted by that configuration as faults (bit 3 of ``cdf_arid``, ``REVISION``
0x0002 and ``REVISION`` at 0x08), each of which must fail the bench.

The runs of the table above were made on copies outside the project, with the
sign-off command's ``--only design,bench`` and ``-j 4``.
