Layer RC correlation
====================

Run rc-1: fit to route-5
------------------------

The estimates before routing used the kit's layer R and C. On route-5's
database, ``make check-rc`` read the estimated capacitance 2 to 33% below
OpenRCX on every layer, and slack at global route 106.5 ps above extracted.
Every stage before routing therefore timed too kindly, and route-5 lost 192.6
ps of setup from CTS to the extracted, routed block.

``make rc-fit RUN=route-5`` (``scripts/fit_layer_rc.py``, commit 2758dac)
extracts the routed database with one resistor segment a wire shape and
divides each layer's resistance and capacitance by the centre-line length of
its wires. A segment's capacitance already holds its share of the coupling,
as the timer grounds it: the segments sum to the SPEF's 101.6 pF of net
totals, of which 37.9 pF is to ground and 63.6 pF is coupling. A first fit
added the coupling again and gave 0.29 to 0.37 fF/um. With that fit, global
route read -531.4 ps against -162.1 ps extracted, so it was discarded before
any stage used it. The wire estimates are the least-squares slopes of each
net's routed R and C against its Steiner length at placement, so they carry
the detours (481,973 um routed over 445,239 um of Steiner trees on signal
nets).

.. code-block:: text

   fit_layer_rc: signal nets routed 481973 um over 445239 um of Steiner trees
   fit_layer_rc: signal wire 0.03472 kohm/um 0.228 fF/um over 43511 nets
   fit_layer_rc: clock nets routed 24358 um over 23547 um of Steiner trees
   fit_layer_rc: clock wire 0.03202 kohm/um 0.1983 fF/um over 1081 nets

``make check-rc`` on route-5's database, before (kit figures, previous
record) and after the fit (``check_rc_route5`` with commit 2758dac). The
per-layer match after the fit holds by construction on the run that was
fitted; the slack at global route is the independent figure.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit C (fF/um)
     - Extracted C (fF/um)
     - Error before (%)
     - Error after (%)
   * - M2
     - 0.185
     - 0.189
     - -2.2
     - 0.0
   * - M3
     - 0.154
     - 0.181
     - -15.2
     - 0.0
   * - M4
     - 0.189
     - 0.212
     - -10.8
     - 0.0
   * - M5
     - 0.172
     - 0.206
     - -16.5
     - 0.0
   * - M6
     - 0.176
     - 0.216
     - -18.3
     - 0.0
   * - M7
     - 0.147
     - 0.219
     - -32.8
     - 0.0
   * - Global route slack less extracted (ps)
     -
     -
     - +106.5
     - -20.3

.. code-block:: text

   check_rc_correlation: worst setup slack at global route -183.4 ps
   check_rc_correlation: worst setup slack extracted -163.1 ps
   check_rc_correlation: slack at global route is -20.3 ps from extracted
   check_rc_correlation: PASS

A probe on the same database showed that capacitance, not resistance, made
the difference: with the kit's resistance and the first fit's capacitance
global route read -511.8 ps, and with the fitted resistance and the kit's
capacitance -94.1 ps.

The clock estimate was held to route-5's own tree. On its clock tree database
(cts-5) the fitted clock estimate gives the clk registers a mean arrival at SS
of 310.3 ps, and the extracted, routed block gives 308.1 ps. M5's fitted
figures give 304.4 ps and the kit's M5 figures, which the flow used before,
284.1 ps. The latest register arrives at 361.7 ps once routed, against 346.2
ps estimated with the fit and 312.3 ps with the kit's M5.

.. list-table::
   :header-rows: 1

   * - Clock wire estimate
     - Mean clk arrival (ps)
     - Latest clk arrival (ps)
   * - Kit M5 (before)
     - 284.1
     - 312.3
   * - Fitted M5
     - 304.4
     - 334.1
   * - Fitted regression (after)
     - 310.3
     - 346.2
   * - Routed, extracted
     - 308.1
     - 361.7

So the clock tree's 301.5 ps of insertion on cts-4 and cts-5 was read on an
estimate about 20 ps kinder than routing at the mean and 50 ps kinder at the
latest register.

Run rc-2: the fit on route-7
----------------------------

On the next routed run, route-7 (commit 004f439), the fit held on every layer
without a refit, so no refit was made. The global route slack did not: the
incremental global route after route-7's hold repair detoured the nets that
legalization disturbed, and detailed route then gained 80.5 ps over it.

.. code-block:: text

   check_rc_correlation: worst setup slack at global route -137.7 ps
   check_rc_correlation: worst setup slack extracted -57.0 ps
   check_rc_correlation: slack at global route is -80.7 ps from extracted
   check_rc_correlation: FAIL slack at global route is -80.7 ps from extracted, limit 25 ps

.. list-table::
   :header-rows: 1

   * - Layer
     - Error on route-5, kit RC (%)
     - Error on route-7, fitted RC (%)
   * - M2
     - -2.2
     - -0.9
   * - M3
     - -15.2
     - -0.6
   * - M4
     - -10.8
     - -0.8
   * - M5
     - -16.5
     - -0.1
   * - M6
     - -18.3
     - -0.1
   * - M7
     - -32.8
     - +0.3
   * - Global route slack less extracted (ps)
     - +106.5
     - -80.7
