Timing models at the chip
=========================

Release 1.0 handed over one SDC for each mode whose port budgets count from
``-reference_pin`` on a register's clock pin inside the block. A chip-level run
on the top's Liberty model and abstract has no such pin, so integration had no
constraint to apply at the block's ports, and nothing compared the model with
the block's own timing.

``make handoff`` now writes a port-only SDC for each mode
(``kimberley_hse_func_ports.sdc`` and ``kimberley_hse_shift_ports.sdc``, by
``scripts/handoff/port_sdc.py``), and its read-back times the top's models in a
chip of one instance against the routed top (``handoff-model-timing`` in
``mk/signoff.mk``). Every run below is on layout e11 with t14, which
``make flow`` rebuilt byte for byte from commit f655a09.

Findings
--------

With the clocks left ideal, the chip read the inputs about 275 ps tighter and
the outputs about 430 ps looser than the layout. The models count their setup
and clock-to-output arcs from the block's clock pin, tree included, and the
port-only SDCs propagate the clocks, as the block-level SDCs do.

The first port-only SDCs added the mean clock arrival of the registers (351.5
ps at SS) to each budget. The block's own timing does not use the mean. It
launches input data at the reference register's late arrival (379.4 ps) and
captures output data at its early one (323.6 ps), 28 ps either side of the
mean with the 5% derate. The SDCs now add those arrivals.

The models of release 1.0 were written with the derates removed, so that the
chip could apply its own. The chip's derate reaches only delay arcs, and a
model's setup and hold arcs stay as written, so the inputs read up to 31.5 ps
looser than the layout (``bs_tready``, setup at SS). With the derates loaded,
the model writer puts them into the setup and hold arcs and leaves the
clock-to-output arcs as before (595.7 ps on ``cdf_araddr[20]`` with and
without), so the top's models now keep the block's derate and the chip adds its
own to the delay arcs. The engine's models, which the top's flow reads, are
unchanged byte for byte, and so is the layout.

.. list-table::
   :header-rows: 1

   * - models and port-only SDC
     - runs
     - largest looser (ps)
     - largest tighter (ps)
     - result
   * - release 1.0's, mean arrival
     - ``func`` at SS
     - +59.4 (``bs_tready`` setup)
     - 8.0 (``ring_out_valid`` setup)
     - FAIL, 38 of 40 groups beyond the limits
   * - release 1.0's, reference register's late and early arrival
     - ``func`` at SS and FF
     - +31.5 (``bs_tready`` setup)
     - 26.6 (``cdf_wlast`` setup)
     - FAIL, 34 of 80
   * - with the block's derate, reference register's arrival
     - both modes at SS and FF
     - +3.8 (``cdf_bvalid`` hold at FF)
     - 26.6 (``cdf_wlast`` setup at SS)
     - PASS, 160 group checks
   * - the same, mode-info budget 50 ps longer in a copy
     - ``func`` at SS
     -
     - 49.5 (``mi_data`` setup)
     - FAIL, as it must

The limits are 5 ps looser and 30 ps tighter. The outputs read 8 to 27 ps
tighter on the models because the layout credits the common clock path of the
launching register and the reference register, which a model cannot carry.
Inputs agree within 6 ps, and the largest looser reading (+3.8 ps) is a hold
check at FF whose worst endpoint moves between the table's points.

A few lines of ``build/handoff/read_back.txt``::

   PASS sdc_kimberley_hse_func_ports_SS: 2743 objects named, all found on the chip with kimberley_hse_ss.lib
   PASS model_timing: 160 group checks in 4 runs, largest looser +3.8 ps (func_FF cdf_bvalid input hold), largest tighter 26.6 ps (shift_SS cdf_wlast output setup); limits 5 looser and 30 tighter
   PASS model_timing_control: the comparison fails as it must, 3 faults, first: control_SS mi_data input setup: model 49.5 ps tighter than the layout

Not checked
-----------

- The engine's models still carry no derate in their setup and hold arcs, so
  the top's flow and sign-off read the engines' inputs without it. Flat timing
  across both levels (own check) times those paths through the engines'
  netlists, and is the figure that covers them.
- The TT models are read back but not timed against the layout.
- The chip's clock tree is not modelled. The port-only SDCs hold for a clock
  that reaches the block's ``clk`` and ``ring_clk`` pins as the chip's own
  latency, on top of which the figures above count.
