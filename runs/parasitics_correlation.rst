Estimated against extracted wire capacitance
============================================

Why the routed tile reads worse than global route: the clean run of commit 632bec4 read core_clk
setup at -0.84 ns at global route and -1.32 ns once extracted, and the side run of
:doc:`cts_chains` -0.38 ns and -1.14 ns.

Method
------

On the routed database of the clean run (``5_route.odb``), one OpenROAD session loaded the flow's
corners and ran ``estimate_parasitics -placement -spef_file`` and ``estimate_parasitics
-global_routing -spef_file``, with the flow's layer settings (the platform's ``setRC.tcl``). Each
net's total capacitance (``*D_NET``) in those files was compared with the routed stage's extraction
(``reports/5_route_func.spef``, OpenRCX with the kit's rules), over the nets with more than 0.5 fF
in the estimate. The comparison script was a one-off in a scratch folder and is not in the
repository; the figures below are its output.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Nets
     - Sum extracted / sum estimated
     - Median ratio per net
     - Nets estimated over 20 fF: count, median ratio, ratio of sums
   * - placement
     - 51,814
     - 695.2 / 665.5 pF = 1.04
     - 0.99
     - 8,091, 1.04, 1.06
   * - global route
     - 53,595
     - 696.0 / 690.8 pF = 1.01
     - 0.65
     - 10,192, 0.92, 1.14

One net of the worst routed core_clk path of the side run, ``_24532_`` (one ``sg13g2_nand4_1``
driving one load 775 um away by the half-perimeter of its pins): 134 fF estimated from placement,
69 fF estimated from global route, 188 fF extracted (side run's routing), where the gate's delay
went from 1.16 ns at global route to 2.77 ns routed.

Reading
-------

In sum both estimates match the extraction within 4%, but the global-route estimate is low on
most nets (median 0.65) and on the long ones by 14% in sum, and single long nets can be off by a
factor of two or more. Slack judged at global route is therefore optimistic on this design by
about 0.8 ns, and repair driven by it leaves long single-load nets unbuffered. Sign-off's slow
corner adds 12% more capacitance on top (its ``corners`` note: the kit's extraction rules are
nominal only, and max RC is their capacitance times 1.12), which is why it read -2.2 ns where the
flow's own extraction read -1.18 ns on the same path.

Not done yet: a per-layer fit of ``set_layer_rc`` to the extraction, a maximum wire length or a
slew margin for ``repair_design``, and a repair round on extracted parasitics before the ECO.
