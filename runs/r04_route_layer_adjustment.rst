.. ===========================================================================
.. r04_route_layer_adjustment.rst  Global route with lighter layer derating
.. ===========================================================================

==============================================
Run r04: Global Route with Lighter Derating
==============================================

Run r03 showed M6 and M7 at 44% and 26% use while M2 to M5 overflowed, with
the platform's resource reduction of 25% on every layer. This run took the
database of the second clock tree of r03 (commit 9c27c07, ``4_cts.odb``) and
routed it globally in a scratch session with a lighter reduction, 15% on M2
to M5 and 10% on M6 and M7, the same layer ranges (signals M2 to M7, clock
nets above the leaves M6 and M7) and 30 congestion iterations. The commands
were:

::

  set_global_routing_layer_adjustment M2-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.10
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -congestion_iterations 30 -allow_congestion -verbose

The router's final report:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              509539        320324           62.87%             4 /  1 / 77
  M3              675984        422633           62.52%             0 /  4 / 185
  M4              527556        337934           64.06%             2 /  0 / 95
  M5              545307        266136           48.80%             1 /  4 / 155
  M6              474669        148135           31.21%             4 /  0 / 656
  M7              492603         95831           19.45%             1 /  4 / 295
  Total          3225658       1590993           49.32%            12 / 13 / 1463

The overflow fell from 21,353 to 1,463, but the comparison mixes two
changes: the database of r03's overflow figure had twice the hold buffers
and the clock nets' spacing rule, and this one has neither. The flow's own
global route of the same database with the platform's 25% reduction was
stopped after more than 45 overflow iterations without converging. The remaining
overflow is now largest on M6 (656), where the clock nets above the leaves
are confined, so the clock trunk's routing, not the signal band, is the next
limit.

A lighter reduction leaves less room for the detailed router, so it is not
yet taken into the flow. The next run takes it together with the partial
placement blockage along the pin band of r03, judged again at global route,
and starts detailed routing only at zero overflow. No detailed routing, DRC
or timing after routing was run here.
