The trunk at 0.16 um, the forwarded clock's tap, and nets across the partitions
================================================================================

Run ``kangaroo_srf-route-11`` rebuilds the top from synthesis on the partitions of runs
``srf_part-route-8`` and ``cs_switch-route-8`` (their views written again with the limits of
commit 733c617), with the stitch changes of that commit, the clock tree of commit 424da83 and the
global route of commit 2d9dd1d. It is the first top on both partitions' current flow.

Where route-10's clock went
---------------------------

The extracted clock paths of route-10 at SS, from ``report_checks -format full_clock_expanded``
on the flat hierarchy, give the trunk stage by stage. The trunk's nodes are BUFx24 (SLVT), 128.5
um apart on M6 at 0.064 um:

.. list-table::
   :header-rows: 1

   * - stage
     - cell delay
     - wire delay
     - slew at the next input
   * - PLL buffer, test mux (AO22x2), lock gate (ICGx4)
     - 12.2, 46.3, 36.8 ps
     - 12.0 ps to the first node
     - 78.1 ps at the gate's input
   * - each of five trunk segments
     - 32.3 to 37.8 ps
     - 21.7 to 28.0 ps
     - 69.6 to 87.0 ps
   * - tap of ``u_srf0`` and the partition's port buffer
     - 16.0, 18.2 ps
     - 38.1 ps down to its root buffer
     - 115.5 ps
   * - ``u_srf0``'s own tree below the pin
     - 
     - 
     - registers at 648.0 ps mean

``u_srf0``'s pin is reached at 457.9 ps, about 60 ps a segment, half of it wire. A segment's
wire at 0.064 um reads like 8 ohm/um, and its end slew of 70 to 87 ps slows the next node by a
few ps more.

The latest registers were the top's own, in two ways:

* ``u_active_centre`` (group ``group4_3``, four registers at the west edge, 757.5 ps): its branch
  buffer drove 31 loads and 61 fF (50.4 ps of wire, 170 ps of slew at the first delay buffer),
  and its tap drove 185 um down to its drop buffer (77.8 ps of wire, 257 ps of slew).
* ``u_active_mid`` (group ``group0_2`` beside the column, 720.1 ps): its branch buffer carried
  the delay chain of ``core_clk_out``'s tap, which stood at the port on the south edge, so the
  branch net ran 232 um down the column on M7 and its 19 other register taps read 87.4 ps of
  wire and 269 ps of slew.

The balance priced every clock net at the double width figures, on a Steiner estimate, and saw
neither.

The kit's DRC forbids route-10's width
--------------------------------------

The kit's DRC deck holds the width of M6 and M7 to odd multiples of the 0.032 um minimum
(``M6.W.3``, ``M7.W.3``: "may not be an even integer multiple of its minimum width"), and the
LEF's width table allows 0.032, 0.16, 0.288 um and wider. Route-10's 0.064 um trunk would have
failed both rules. Route-10 had no sign-off run, so its DRC was not run. The rule is now
0.16 um wide at 0.072 um spacing (the LEF's spacing for a wire over 0.032 um), a fifth of the
single width's resistance, about 3.3 ohm/um on M6 and 2.7 ohm/um on M7 from route-8's extracted
16.4 and 13.4 ohm/um, and the balance takes 3.0e-3 ohm/um and 0.23 fF/um for every clock net.
The capacitance is an estimate for the wider plate.

``core_clk_out``'s tap now stands on the trunk with its delay chain, and a drop buffer beside the
port's buffer takes the wire down to the south edge, so no branch net carries it.

Nets straight across the partitions
-----------------------------------

The first global route of route-11's tree, with the top's usual two extra rounds, ended with
6,408 overflows, against 6,680 in route-10. Of these, 5,885 were on gcell edges of no capacity
inside the partitions: 18 two-pin nets between buffers in neighbouring vertical channels, each
run straight across one or two partitions (291 gcells of overflow for an SRF partition, 56 for
the switch), all at y 140 to 230 um. The nets are repair and placement buffers (``wire*``, ``place*``) of the chains on
scan inputs and on the switch's lane inputs from the column, legalized into the channels on
each side of a partition.

Such a net ends as shorts on the partition's pins. Route-10 had two at its first route, and one
of them (``_14735_``) held 49 of its 65 detailed-route markers (M6 shorts and V6 cut spacing
over ``u_srf2``'s SRAM row). The same net class is behind route-8's shorts and its LVS short.

The wide rule is not the cause. The same global route on the same database gave:

.. list-table::
   :header-rows: 1

   * - first global route
     - overflows
     - across a partition
   * - tree's rules as made (63 nets at 0.16 um)
     - 6,408
     - 18 nets
   * - rules only on the trunk, branches and taps with a drop (61 nets)
     - 6,252
     - 18 nets
   * - no rule on any net
     - 6,537
     - 17 nets
   * - tree's rules, ten extra rounds
     - 596
     - none; the remaining overflow is in the north channel

The top's first route now takes ten extra rounds (about 25 minutes more on a loaded machine);
its incremental routes keep two.

Global route
------------

.. code-block:: text

   first global route    596 overflows (M7 368, M6 213)   setup -228 ps    route-10: 6,680, -268 ps
   end of global route   681 overflows (M7 374, M6 278)   setup -111 ps, hold +14 ps FF
                         row_crossing_nets 0              clock-pin slew 45.3 ps (route-10: 60.5)
   route-10 end          5,989 overflows                  setup -59 ps, hold +11 ps FF

At the end of the global route the top's registers read 575.0 ps mean and 637.3 ps latest at SS
on its parasitics (skew 89.2 ps among them), and the partitions' pins 340.0 to 384.1 ps. The
setup miss is on the store path again: the output slices of ``g_out_slice[0]`` behind
``mem_st_ready`` at -111 ps, and the switch's lane data into ``u_srf0`` (``sw1_wb_data``) at
-104 ps. The partitions' view limits of commit 733c617 cost 1,150 um² of buffers at the top
(6,791.8 um² of cells against 5,640 in route-10, utilization 82.6%), and the electrical repair at
global route still added 1,370 buffers on 1,061 nets. The release pipeline's recovery is met by
257 ps at the end of the global route, where route-8 missed it by 9.5 ps routed.

Detailed route and extraction
-----------------------------

The detailed router ended its fourteen rounds with 24 markers (route-10: 65 after ten, route-8:
121 after fourteen), in 1 h 43 min and at most 22.3 GB, with nothing else running:

.. code-block:: text

   rounds      35,013  6,116  4,404  525  197  182  96  73  73  42  39  27  26  26  24
   markers     19 M6 shorts, 2 M5 shorts, 3 spacing (M5, M6, M7)
               at the partitions' edges on their supply pins: u_srf1 x 349.8, u_srf2 x 572.3,
               u_srf3 x 750.3 (y 152 to 229 um), and the 0.16 um taps of u_srf2 and u_srf3 on
               the partitions' VSS pins at their north edges (y 227.6 um)

No marker lies on a net across a partition. The flow's extraction, before the ECO (which passes
the top through):

.. code-block:: text

   setup_wns_slow_ns        -0.260   (1,288 endpoints; route-10 -0.185)
   hold_wns_fast_ns         -0.071   (100 endpoints; input hold -57.5 ps)
   setup_wns_fast_ns        -0.019
   slew and capacitance     76 and 6 pins over their limits
   insertion_clk_core_slow_ps mean 622.9 min 554.8 max 760.7 (5231 registers)
   skew_clk_core_slow_ps    205.9
   macro_clock_clk_core_slow_ps min 358.8 max 427.9 (5 pins)

The wide rule bought nothing
----------------------------

Extracted, the trunk is as slow as route-10's. The path to ``u_srf0``'s pin, stage by stage:

.. list-table::
   :header-rows: 1

   * - SS, extracted
     - route-10 (0.064 um)
     - route-11 (0.16 um)
   * - test mux, lock gate
     - 46.3, 36.8 ps
     - 41.9, 33.8 ps
   * - wire delay of the five segments
     - 28.0, 22.8, 21.7, 26.0, 22.0 ps
     - 20.8, 27.7, 24.5, 29.0, 23.5 ps
   * - slew at the nodes
     - 69.6 to 87.0 ps
     - 66.8 to 93.2 ps
   * - ``u_srf0``'s port buffer reached
     - 457.9 ps
     - 456.7 ps

The nets' extracted resistance is about the same at both widths (``clock_trunk_1_net`` 2,272
against 3,001 ohm summed over all its resistors, ``clock_trunk_3_net`` 3,610 against 3,682). The
router reaches each node through narrow M2 to M5 jogs and single vias, since a wide M6 wire may
not bend, and the kit's extraction rules appear to price the wide M6 pieces at about the default
width's resistance. That was not traced further. The balance, which priced the trunk at 0.16 um,
therefore put the partitions' pins at 340 to 384 ps at global route, where extraction reads 359
to 428 ps, and the west end comes out late: ``u_srf0``'s registers at 645.9 ps mean,
``u_srf3``'s at 577.0 ps.

The project's checks
--------------------

``make clock-tree`` on the routed hierarchy:

.. list-table::
   :header-rows: 1

   * - registers at SS
     - route-10
     - route-11
   * - every register, mean and latest
     - 632.7, 757.5 ps
     - 613.3, 760.7 ps (``scan_lockup_2_core``)
   * - skew
     - 163.0 ps
     - 205.9 ps
   * - ``u_srf0``, ``u_srf3`` mean
     - 648.0, 610.6 ps
     - 645.9, 577.0 ps
   * - the top's own registers, mean, earliest and latest
     - 654.0, 602.5, 757.5 ps
     - 622.9, 554.8, 760.7 ps
   * - phase of ``core_clk_out`` to the port registers, SS and FF
     - +61.4 ps at SS
     - -5.8 and -25.9 ps (limit 44.4)

``core_clk_out`` now passes at both corners. Insertion and skew miss as above.

``make flat-timing``:

.. code-block:: text

   func slow    setup -243.8 ps at 1,679 endpoints (route-10: -344.8 ps)
                kangaroo_srf -238.2, u_srf0 -165.8, u_srf1 -153.4, u_srf2 -122.3,
                u_srf3 -243.8, u_switch -200.6 ps
                worst u_srf3/u_lane1.wb_data_q[12], the switch's write-back data
                hold -66.3 ps at 3 endpoints at the top
   func fast    setup -29.5 ps at 34, hold -89.0 ps at 94, all at the top;
                +8.3 ps of hold inside every partition
   shift        hold -66.3 ps at SS (4 endpoints) and -89.0 ps at FF (115)
   PLL cfg      setup +7,494.9 ps at SS, hold +37.9 ps at FF beyond the view's 120 and 60 ps

The partitions' inputs keep 8.3 ps of hold in the flat design, so the thin input hold of
``srf_part``'s ``sw0_wb_data`` (+1 to +2 ps in its own sign-off) holds at the top. The top's own
hold misses stay, since its ECO still passes the database through.

What was not done
-----------------

The top's ECO passed the database through, as in every top run. The plan's fallback for the
clock (the partitions' pins at the centre of their logic) needs the partitions rebuilt and was not
tried. The new picture in the README (``runs/kangaroo_srf_layout.png``) is this run's routed top,
drawn by ``make top-image``.

Sign-off
--------

``signoff run signoff/kangaroo_srf.toml -j 8`` on the routed top, 63 minutes:

.. code-block:: text

   SIGNOFF FAIL kangaroo_srf (not signed off): 22 passed; failed: record;
     open: routing, drc, lvs, slack, clocks, electrical, levels
   routing      8 shorts; 19 M6 and 2 M5 short markers, M5, M6 and M7 spacing
   lvs          2 shorts: VDD to net24409, net27337, net27798;
                VSS to clock_tap_u_srf2_net, clock_tap_u_srf3_net, net27810
   drc          6 of M6.AUX.3 at u_srf2's east edge (572.42 um)
   slack        setup -259.7 ps SS (u_srf0/mem0_st_valid to st_push_q[0]), -19.6 ps FF;
                hold -70.8 ps FF on 99 endpoints (u_srf3/lane1_cr_valid to g_tap[3]);
                recovery and removal pass
   clocks       port-register skew 71.0 ps SS, 86.1 ps TT, 95.7 ps FF (limit 44.4)
   electrical   slew 76 pins at SS (worst 0.63 ns), load 5 pins (worst 13.1 fF)
   ir           VDD 1.36%, VSS 1.34%, VDDPLL 0.00%
   record       13 of 19: the recorded figures are route-4's (cell area 5,225.4 against
                6,791.8 um², power, wire length, endpoints)

The run was made in the run's own worktree with the pending list of commit 2d9dd1d, whose rows
still named route-8; the list now gives route-11's figures. The record check fails because the
top's recorded figures are still those of run ``kangaroo_srf-route-4``. This run was not made
with ``--record``, since the top does not pass, and a row in the pending list says so.

The shorts and the DRC bends are where the partitions' M6 supply pins reach their east edges and
their north edges: the detailed router put top wires on them. The global route no longer crosses
a partition, so these are the last of that class, and the two taps of ``u_srf2`` and ``u_srf3``
are new with the 0.16 um rule.
