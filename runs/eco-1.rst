eco-1: incremental repair of the routed database
================================================

Run eco-1 tried to repair the 554 setup failures of run route-3 on the routed
database, and to route only the nets that the repair changed. It ran five times
on the same database, each time stopping in a different place.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Order of the steps
     - Stopped at
   * - 1
     - extraction, ``global_route -start_incremental``, ``repair_timing``
     - RSZ-0074, "Failed to build tree from global routes", on a fanout buffer
   * - 2
     - ``estimate_parasitics -placement``, SPEF read, ``global_route -start_incremental``
     - EST-0104, "inconsistent parasitics state"
   * - 3
     - ``global_route -start_incremental`` before the parasitics
     - GRT-0703, "No segment was found in the routing that connects to the pin position"
   * - 4
     - repair on placement estimates, wires of new and moved cells removed, plain ``global_route``
     - DRT-1010, "Unsupported non-orthogonal wire", on tie nets at macro BIST pins
   * - 5
     - as 4, with every net at a macro pin and every net whose pins changed unrouted (4,853 nets)
     - detailed route at 190,401 violations after a fifth of the die, stopped by hand

The repair itself worked once the parasitics came from placement estimates
for the changed nets. ``repair_design`` fixed 102 slew, 68 capacitance and 178
fanout violations with 395 buffers, and ``repair_timing`` raised the slow setup
slack from −3.664 to +0.023 ns with 145 resized cells and 5 buffers, then put in
10 hold buffers.

The wires that stop the global router end on macro pins with a zero extension,
for example ``( 3123360 2052000 ) ( * 2068570 0 )`` in net ``net3465``, which ties
``A_BIST_BM[22]`` high. The DEF is orthogonal, so the router's reading of the
stored wire is at fault. With those nets unrouted, the detailed router did not
converge against the wires that were kept.

The ECO stage was changed to route every signal net again after the repair,
with the route stages' settings. It costs a full detailed route (about 30 min)
but no longer depends on the stored global routes. The repair margins were
raised at the same time, because the fresh routes detour differently: 20% of
slew and capacitance and 0.3 ns of setup. Run eco-2 is that stage.
