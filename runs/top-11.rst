The trunk priced as extracted on the global route, and the taps balanced there
==============================================================================

Run ``kangaroo_srf-route-16``'s global-route database (commit b3bfcf0) was routed in detail and
extracted, which gives the first extracted figures of the tree of commit 4eff076. Reading its
clock arrivals tap by tap against the global route's found that the global route's estimate
prices the trunk six times too fast. Commit c1ddef6 prices it as extracted (run
``kangaroo_srf-route-17``), and commit e23b450 adds a stage that balances the taps again on a
first global route (run ``kangaroo_srf-route-18``). Route-17 and route-18 start from route-16's
shift-stage database, so their placement and tree are route-16's, and they are judged at global
route.

Each run had a build folder of its own under ``/var/cache``, with the partitions of runs
``srf_part-route-9`` and ``cs_switch-route-9``.

Route-16 routed and extracted
-----------------------------

The detailed route (8 threads) took 1 h 27 min and stopped after its 15 rounds with 127 markers:
86 shorts, 21 spacing and 20 end-of-line and cut-spacing faults. 56 of them are M4 to M6 wires
of the top on the shapes of ``u_srf0`` to ``u_srf3`` just inside their edges (x 172, 350 and 572
um, y 155 to 228 um), 28 are M6 wires on the partitions' VDD and VSS straps there, and 41 are at
the partitions' north edge (y 230 to 232 um): 22 M7 wires on VDD, 9 M6 wires on the partitions'
shapes and 10 faults between two top nets. The final stage read the routed database with no ECO.

.. list-table:: Route-16, the flow's figures at SS (setup, insertion) and FF (hold)
   :header-rows: 1

   * - figure
     - global route (its estimate)
     - final (extracted)
   * - setup
     - -147 ps, -22.0 ns, 502 endpoints
     - -210 ps, -47.9 ns, 979 endpoints
   * - hold at FF
     - +1 ps
     - -40 ps, -1.6 ns, 78 endpoints
   * - register insertion, mean (range)
     - 637.8 ps (518.7 to 732.7)
     - 668.7 ps (633.7 to 787.4)
   * - partitions' clock pins
     - 377.0 to 445.5 ps
     - 435.1 to 463.7 ps
   * - worst clock pin slew
     - 44.2 ps
     - 69.5 ps

The worst path is ``u_mem_port.st_mask_q[1]`` into the fourth store slice's
``copy_st_valid_q`` (-209.8 ps): it is launched at 720.2 ps and captured at 621.2 ps, so 99 ps of
it is clock skew between two taps of the memory port. Behind it, ``mem_st_ready`` into the east
store slice's output registers misses by 186.9 ps: after the port's 445 ps budget its way to
``g_out_slice[7].out_q[9]`` takes 478 ps through 16 cells (sign-off's report at SS).

``make clock-tree`` and ``make flat-timing`` on the routed hierarchy (with the partitions of
route-9), and sign-off's parasitics, routing, LVS, slack, clocks and electrical rows
(``signoff run --only``, 1.6d):

.. code-block:: text

   registers        48908    658.3 ps mean   633.7 min   787.4 max (scan_lockup_4_core)
     kangaroo_srf    5231    668.7           633.7       787.4
     u_srf0..u_srf3  9661    653.1 to 662.8 mean, 638.0 to 679.5
     u_switch        5033    650.1           642.1       659.9
   skew 153.7 ps (limit 100), insertion 787.4 ps (limit 595)
   port registers   3632    656.0 mean, 633.7 to 701.4
   core_clk_out     -18.2 ps from the port registers' mean (limit +-44.4)

   flat func slow   setup -209.8 ps on 711 endpoints, hold +1.0 ps
   flat func fast   setup -31.1 ps on 32, hold -33.0 ps on 79
   flat shift       hold -103.2 ps on 67 (slow), -37.3 ps on 103 (fast)

   parasitics   pass (the row for route-12's four open clock nets is removed)
   clocks       port-register skew passes at SS; 46.8 ps at TT (11 of 584) and 61.5 ps at FF
                (98 of 584) against 44.4 ps; clock slew 66.0 ps at TT on the register port's
                lockup latches (6 pins)
   slack        setup -209.8 ps SS, -76.4 ps TT, -19.2 ps FF (mem_st_ready to g_out_slice[7]);
                hold -41.6 ps FF (mem_ld_data[15] into g_load_lane[0]), -103.2 ps SS in shift
                (the register target's read data into the register port); removal -7.7 ps FF
   electrical   177 pins over the slew limit at SS (repeater_22832_114/A 647 ps), 28 over the
                load limit (u_switch/lane6_cr_data[8] 15.1 fF against 10)
   routing      the 127 markers above, as 5 M4, 22 M5 and 59 M6 shorts and 29 spacing faults
   lvs          27 shorts of V6 and 2 of nets together (VDD, VSS and signal nets at the
                partitions' east edges, x 6, 172, 350 and 572 um)

Against route-11, the skew fell from 205.9 to 153.7 ps and the port registers' spread at SS
now passes (126.5 ps in route-12), but the mean insertion rose from 613.3 to 658.3 ps, and the
port registers still spread too far at TT and FF. The balance is made at SS, where a near tap's
delay chain, which is cells, stands for a far tap's trunk, which is wire; the two do not scale
alike to FF. That reading was not measured tap by tap. The five latest registers are scan lockup
latches (DLLx1): ``scan_lockup_4_core`` reads 787.4 ps where the flip-flops on its own leaf net
read 724.4 ps. The tree's falling edge comes later than its rising edge the further it goes:
measured from the PLL pin's own edges at SS, 6.8 ps later at ``clock_trunk_0``, 31.8 ps at
``clock_trunk_4``, 66.8 ps at ``clock_tap_group4_16`` behind its 12 delay buffers and 71.8 ps at
that latch's pin, which fits the latch being timed on its falling edge: the clock report times each register
at the edge of its clock-to-output or enable arc (``active_edge`` in
``scripts/clock_tree.tcl``), and a DLLx1's enable arc starts at the falling edge. The 48 lockup latches on the core clock
read 688.9 to 787.4 ps; without them the flat design's registers span 633.7 to 728.4 ps (94.7
ps).

The global route's estimate of the trunk
----------------------------------------

The tree stage balances the taps on the placement estimate, with every clock net at the trunk's
extracted 15 ohm/um and 0.155 fF/um (commit 4eff076), and put every tap between 679.9 and 694.1
ps. On route-16's global route the same taps read 518.7 to 732.7 ps: the further west, the
earlier.

The global route's estimate was written out as SPEF and read net by net. Between
``clock_trunk_2`` and ``clock_trunk_3`` (128.5 um apart, ``clock_branch_2`` at the middle) each
64.3 um piece of the 0.16 um trunk reads 152.8 ohm and 11.35 fF: 2.38 ohm/um and 0.177 fF/um.
That is the platform's M6 resistance (11.86 ohm/um) divided by the rule's width over the layer's
(0.16 / 0.032 = 5), with the capacitance left as it is. The kit's extraction gives the 0.16 um
wire the resistance of the 0.032 um one (record: The top's first ECO, and the trunk priced as
extracted), so the global route's estimate took the trunk about six times faster than it
extracts, and the stage's setup and hold repair worked against that tree.

Route-11's taps, the estimate of its global route against its own extraction, read from 17.6 ps
earlier to 136.4 ps later extracted, the later the further west, the same pattern.

From commit c1ddef6 the global route estimates twice: once with M6 and M7 priced so that a trunk
wire reads the extracted figures, and once as usual; the trunk's nets of the first replace theirs
in the second, and the whole is read back. The first form read back only the trunk's nets, and
reading a SPEF drops every net that it does not hold: every other net lost its parasitics and the
estimate read setup -42.7 ps. That form was not committed. Later stages also take the tree
stage's clock wire for their placement estimates, so that the constraints' port budgets count
from the arrivals that the tree was balanced to.

Re-estimated so, route-16's global-route database reads:

.. list-table:: Route-16's global-route database, two estimates
   :header-rows: 1

   * - figure
     - as routed (b3bfcf0)
     - trunk as extracted (c1ddef6)
   * - setup at SS
     - -149.6 ps
     - -137.3 ps
   * - hold at FF
     - +0.9 ps
     - -44.1 ps
   * - register insertion, mean (range)
     - 637.8 ps (518.7 to 732.7)
     - 704.2 ps (677.8 to 822.4)
   * - taps' register means
     - 518.9 to 702.6 ps
     - 679.0 to 760.4 ps

Against route-16's extraction, tap by tap (100 taps), the re-estimated means read 38.0 ps later
on average with a spread of 12.6 ps (9.3 to 65.2 ps later); the estimate as routed read from
31.6 ps later to 131.3 ps earlier, 45.4 ps earlier on average with a spread of 38.7 ps. The
re-estimate follows the extraction's shape of the tree three times more closely. Its offset is
left: it moves every tap alike.

Route-17 ran route-16's global route again with the trunk priced as extracted (c1ddef6, 4
threads). Its first route read -121 ps on 464 endpoints with hold +1 ps at FF (route-16 on its
own estimate: -160 ps on 414, hold -21 ps), and its setup repair ended at -119.5 ps on 291
endpoints (``g_out_slice[1]``). After its hold repair the stage stopped with a Tcl parse error
(STA-0341), since its script had been changed in its work tree while it ran; it wrote no
database. Route-18 carries the same pricing.

The latest taps on the re-estimate were the west end's register groups on ``clock_branch_4``
(``group4_16`` at 760.4 ps, ``group4_18`` at 750.3 ps): the routed branch net brought the first
buffer of each delay chain 74 ps after the branch, which the tree stage's Steiner estimate had
not.

The taps balanced on the route
------------------------------

Commit e23b450 adds a stage between the shift stage and the global route at the top
(``flow/kangaroo_srf/balance.tcl``). It makes the first global route, estimates with the trunk as
extracted, and sets every tap's delay chain, by whole BUFx4f buffers taken out or put in beside
the tap, to the earliest arrival that every tap can reach by shortening its chain. Each round
routes the changed nets incrementally and measures again. The netlist and placement go on to the
global route stage, which routes afresh.

It is a stage of its own because the resizer refuses to start once cells have been added or
removed outside it after an estimate (EST-0104 "inconsistent parasitics state"). The first form,
inside the global route stage, stopped so at the electrical repair that followed it.

.. list-table:: The balance stage on route-16's tree (route-18), at SS on its first route
   :header-rows: 1

   * - round
     - target
     - buffers
     - taps' register means
   * - before
     -
     -
     - 679.0 to 760.4 ps
   * - 0
     - 683.0 ps
     - 174 out
     - 671.8 to 689.2 ps
   * - 1
     - 677.7 ps
     - 18 out
     - 669.9 to 684.7 ps
   * - 2
     - 677.7 ps
     - 4 in
     - 670.4 to 685.1 ps

Over the top's 5,231 registers and latches the mean went from 705.3 to 678.7 ps and the spread
from 145.3 to 86.0 ps at SS (156.7 to 146.5 ps at FF). The partitions' pins went from 465.3 to
498.2 ps to 446.7 to 483.7 ps. Setup on that first route went from -121 ps to -155 ps, worst on
the memory load lanes' input registers (``g_load_lane[0].data_q``); the cause was not read path
by path.

A tree for ``mem_st_ready``, tried and not committed
-----------------------------------------------------

Run ``kangaroo_srf-place-19`` gave ``mem_st_ready``'s port net a tree cut by span at the stitch
stage (3 levels, 22 buffers, with repeaters every 120 um), from route-16's placement with the
flow of commit e23b450. At detailed placement, on the placement estimate with ideal clocks,
``mem_st_ready`` into ``g_out_slice[7].out_q[1]`` went from -51.7 ps (route-16) to -69.1 ps, and
the repair stage's failing endpoints from 66 to 307 (-1.5 ns to -9.9 ns). The port's net is not
where the time goes: the way runs from the port to an inverter at x 417 um, whose six loads
stand from x 70 to 696 um, then through each slice's hold select to its 32 output registers,
and the tree only added two buffers in front of that inverter. The run was stopped at its clock
tree, and the change was not committed.

Slew on the fanout trees
------------------------

Of route-16's 177 pins over the slew limit at SS in sign-off, 144 were on the stitch stage's
fanout trees. Eight registers each drove the 16 buffers of their tree's top level directly
(``fanout_3277_0`` to ``fanout_3291_0``, about 0.40 ns at each buffer's input against 0.32 ns),
and a TIEHIx1 drove a tree of 17 repeater chains across the die (``repeater_22832_*``, up to
0.65 ns): a constant's net had more than 48 loads, so it was taken for a high-fanout net. The
trees' nets are left alone by repair, so neither was mended later.

From commit b44f70b a tree whose top level has more than four buffers gets a strong buffer of
its own in front of them, at the top only, and a tie cell's net gets no tree, so that repair gives
each of its loads a tie cell (91 TIEHIx1). The partitions have no tie net of more than 10 loads,
and their trees are unchanged. Run ``kangaroo_srf-place-20`` took route-16's placement through
the stitch, repair and detailed placement stages with that flow: on the placement estimate at SS
the slew and load violations went from 801 to 657, none of them on those trees any more (the
rest are the partitions' input pins, whose views allow 28 ps, which the global route's repair
mends), and setup stayed at -120 ps (663 failing endpoints against 664). It has not been routed.

Port budgets on route-16
------------------------

``make port-budgets`` on route-16's routed hierarchy (func, SS) gives 16 findings. Every SRF
copy's memory and lane ports miss their 450 ps: outputs at 633.6 to 714.4 ps (``mem1_st_valid``),
inputs at 558.5 to 582.3 ps (``lane*_wr_valid``, ``mem0_st_ready``, ``mem0_ld_data``). The
switch's lane ports read 661.6 ps in and 639.9 ps out against 575 ps, and the outer copies'
switch ports 583.5 to 731.8 ps (``u_srf0``'s ``sw1_cw_data[30]`` the worst); ``u_srf1`` and
``u_srf2``'s switch ports pass at 280.6 to 313.4 ps. ``u_srf2`` and ``u_srf3``'s lane and memory
outputs miss their hold budget (-60.0 and -60.2 ps against -40 ps).

Route-18's global route
-----------------------

Route-18's global route stage (4 threads, 1 h 6 min) read the balance stage's netlist and
routed afresh with the trunk priced as extracted. Its electrical repair inserted 2,367 buffers,
its setup repair ended at -126.3 ps on 288 endpoints with 469 cells resized, and its hold repair
put in 10 cells and left -20.8 ps on the memory load lanes' inputs (``mem_ld_data`` into
``g_load_lane[1]``), which the ECO mends on the routed database. The stage ends at:

.. code-block:: text

   overflow      0 (usage 15.45%), no guide across a partition's SRAM row
   setup SS      -125 ps, -23.4 ns, 275 endpoints (g_out_slice[0].out_q behind mem_st_ready)
   hold FF       -21 ps on 41 endpoints
   registers     678.6 ps mean, 654.7 to 740.3 ps, 85.6 ps at SS (145.9 ps at FF)
   partitions    pins at 446.2 to 484.2 ps
   cells         44,595, 6,389.7 um2

Route-16 ended its global route at -147 ps on 502 endpoints on the estimate with the mispriced
trunk, which its extraction read as -210 ps on 979. Route-18 was routed in detail for the
extracted figures of the balanced tree, with its setup still 125 ps short.

Route-18 routed and extracted
-----------------------------

The detailed route (8 threads) took 1 h 22 min and stopped after its 15 rounds with 47 markers:
29 M5 and M6 shorts and 18 spacing and end-of-line faults, again top wires on the partitions'
shapes and straps just inside their edges (x 172 and 350 um) and at their north edges. The final
stage read the routed database with no ECO. ``make clock-tree``, ``make flat-timing`` and
sign-off's parasitics, slack, clocks, electrical and routing rows followed (``signoff run
--only``), and its LVS row on the GDS written after them.

.. list-table:: Route-16 and route-18 routed, no ECO
   :header-rows: 1

   * - figure
     - route-16 (b3bfcf0)
     - route-18 (e23b450)
   * - setup at SS (sign-off)
     - -209.8 ps, 979 endpoints
     - -201.1 ps, 529 endpoints (459 in the memory port)
   * - setup at TT and FF (sign-off)
     - -76.4 ps, -19.2 ps
     - -36.2 ps, met
   * - hold at FF (sign-off)
     - -41.6 ps, 77 endpoints
     - -24.0 ps, 77 endpoints (``mem_ld_data`` into the load lanes)
   * - hold in shift at SS (sign-off)
     - -103.2 ps
     - -114.9 ps (the register target's read data into the register port)
   * - flat func, SS setup / FF hold
     - -209.8 ps on 711 / -33.0 ps on 79
     - -201.1 ps on 445 / -20.5 ps on 69, FF setup met
   * - registers, mean (range)
     - 658.3 ps (633.7 to 787.4)
     - 633.1 ps (599.9 to 707.6)
   * - skew over 48,908 registers
     - 153.7 ps
     - 107.7 ps
   * - skew without the 48 lockup latches
     - 94.7 ps
     - 64.5 ps (599.9 to 664.4)
   * - partitions' clock pins
     - 435.1 to 463.7 ps
     - 404.4 to 440.3 ps
   * - port registers (sign-off, within 44.4 ps of the mean)
     - misses at TT (46.8 ps) and FF (61.5 ps)
     - passes at SS and TT, misses at FF (62.1 ps, 13 of 584)
   * - ``core_clk_out`` from the port registers' mean
     - -18.2 ps SS, -42.2 ps FF
     - -20.7 ps SS, -42.1 ps FF
   * - slew and load (sign-off, SS)
     - 177 and 28 pins
     - 166 and 31 pins
   * - router markers
     - 127
     - 47
   * - LVS (sign-off)
     - 29 shorts
     - 2 shorts (VDD to two top nets; VSS to ``clock_tap_u_srf3_net`` and two top nets)

The balance on the route takes the flip-flops' skew from 94.7 to 64.5 ps, inside the
specification's 100 ps, and the insertion from 787.4 to 707.6 ps latest and 658.3 to 633.1 ps
mean. The skew over every register misses only through the scan lockup latches (656.1 to 707.6
ps, against the flip-flops' 664.4 ps latest), which read later by the tree's falling edge. The
insertion still misses the 595 ps. Setup at TT and FF is now met or nearly, and at SS the
memory port remains (``st_mask_q[2]`` into ``g_out_slice[0].copy_st_valid_q``, -201.1 ps).
Sign-off's parasitics row failed in this run only because the run's work tree (commit e23b450)
still listed route-12's row there, which commit be3f62d removes.

Route-20: the full flow from route-16's placement
-------------------------------------------------

Run ``kangaroo_srf-route-20`` went on from place-20 (commit b44f70b) through a new tree, the
shift stage, the balance stage and the global route (4 threads). The balance took 173 and 19
buffers out and put one in (taps 671.1 to 685.5 ps). Its shift stage, whose hold repair sees only
shift-mode setup, put a 127 ps HB4 hold cell on ``mem_st_ready``'s input, where route-16's shift
stage had put none; a second try of that stage with the old clock-wire pricing of the later
stages put one there too, so the pricing of commit c1ddef6 is not the cause. The global route
then ended at -144 ps and -68.8 ns on 1,468 endpoints (route-18: -125 ps, -23.4 ns, 275), with
the register spread at 85.0 ps on its estimate. Its electrical repair found 936 slew and 536 load
misses (route-18: 945 and 539), since the trees' nets that commit b44f70b mends are left alone by
that repair and show only in sign-off. Route-20 was not routed in detail.

What the clock costs the port paths
-----------------------------------

The input budgets count from a reference register's clock pin (the register nearest the mean
arrival), and the 5% OCV derates that pin's clock late and the capturing register's clock early,
with no credit for the trunk that both share (clock reconvergence pessimism 0.0 in the reports).
In sign-off's report of route-16, ``mem_st_ready`` into ``g_out_slice[7].out_q[9]`` counts its
445 ps from the reference at 714.8 ps and is captured at 614.7 ps: 100 ps between two clock
arrivals that the tree gives within a few ps of each other. On route-18's global-route database
the same two estimates read 685 ps for the westernmost slice's registers and their tap, and the
stage's report times them at 636.9 ps against a reference at 721.3 ps. Every port path therefore
pays about a tenth of the insertion, 70 to 100 ps at 650 to 720 ps, before its own logic; with
the 27 ps uncertainty and about 25 ps of setup, a 445 ps input budget leaves 290 to 320 ps for the
way from the pin to the register, where ``mem_st_ready``'s takes 478 ps routed. A lower insertion
would give some of it back (about 10 ps at the specification's 595 ps).
