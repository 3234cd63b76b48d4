Routing
=======

The first route of the full design finished with no router DRC violations, but the global route
kept overflow on 4,075 gcell edges, and 2.1% of the die was above capacity.

.. code-block:: text

   Total          7216962       3090265           42.82%             8 /  4 / 4075

The layer adjustment came from the kit's default of 0.25, while detailed routing filled the same
area without a violation. With an adjustment of 0.15 the overflow fell to 185 edges. Routability-
driven placement left it unchanged. The remaining hot spot lies in the lane rows between the north
row and the pose and gradient banks at the centre, so the next attempt is to move the centre pair
south.

.. code-block:: text

   Total          8109318       3067233           37.82%             4 /  0 / 185

Extraction after detailed routing showed hold misses at the macro data pins that the global-route
estimate had not. The route stage now ends with a hold repair on extracted wires and a second
detailed route.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Overflow edges
     - DRC
   * - Adjustment 0.25
     - +39.0 ps (estimate)
     - +8.9 ps (estimate)
     - 4,075
     - 0
   * - Adjustment 0.15
     - +10.2 ps (estimate)
     - +7.7 ps (estimate)
     - 185
     - 0
   * - With the hold round, extracted
     - +4.6 ps
     - +6.2 ps
     - 185
     - 0

What is still open: the finishing stage, which loads the routed database in a new session and
extracts again, reads -23.8 ps of hold at FF on the same macro pins (u_hbank[2] wd_in[86]) and
+54.5 ps of setup. The two sessions disagree, and the cause is not yet found. The macro clock leaf
choice in the clock tree stage is the first suspect. Overflow is not yet zero. The early sign-off
run could not start, because design.json does not exist yet. The equivalence check was not run,
because the RTL changed after this synthesis. All SRAM timing rests on the kit's typical-only
fakeram views and is an estimate.
