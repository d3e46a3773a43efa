Partition hold cells, input hold and the fanout trees' spans
============================================================

Runs ``srf_part-route-5`` and ``cs_switch-route-6`` rebuild both partitions from their scan
stitch to GDS and views with the flow of this record, on the RTL frozen at commit dce09b2. They
follow from three misses of the first full pass: about 2,000 hold cells too many in
``cs_switch`` (routed utilization 60.3% against 51.9% placed, run ``cs_switch-route-5``), hold
3.7 ps and 0.64 ps short on switch inputs in sign-off (runs ``srf_part-route-4`` and
``cs_switch-route-5``), and a level-1 net of ``scan_en``'s tree at the top that spanned both
channels beside ``u_srf3`` (run ``kangaroo_srf-route-4``).

Where the hold cells of cs_switch came from
-------------------------------------------

We counted the kit's hold cells in the final database of ``cs_switch-route-5`` by the register
or port that each one feeds, and read the stage reports for the cells that each stage added.

.. code-block:: text

   HB cells in cs_switch-route-5 (final.odb)          6,568, with 861 hold buffers of repair_timing
     ending at u_expand.g_lane[*].u_buffer.entry[*]/D   4,725
     ending at u_compact.data_s1[*]/D                    707
     ending before lane*_wb_data and lane*_cr_data       about 250

   stage        cells added by mend_hold   utilization
   cts          1,248 (margin 10 ps)       54.6%
   hold_shift   2,897 (inputs, 40 ps)      58.0%
   groute       1,314 + 481 (10 ps, 25 ps)  60.0%
   eco          160 + 172 (10 ps, 30 ps)    60.3%

Most of them sit on one kind of path. Each of the 256 ``lane*_ex_data`` inputs writes the same bit
of the twelve entries of its lane's expansion buffer, so 3,072 registers hang on them, and every
partition input may change 40 ps before the mean clock edge (the plan's partition budget). Those
entries are clocked up to about 13 ps after the mean, and with 5% OCV on both clock paths an input
path needs about 80 ps at FF (81.5 ps on ``lane3_ex_data[10]`` in sign-off). The hold stages put
their cells in front of the input pin nearest each endpoint, so every entry got cells of its own
rather than one set in front of the twelve.

The mode that added the most was scan shift. Its stage keeps 40 ps on the scan inputs, whose
slack hangs on the chain head's clock, but it gave that margin to every input. The lane inputs'
paths and clocks are the same in both modes, so those 2,897 cells bought nothing that the
functional stages did not already fix.

The misses in sign-off came from how the flow read the port budgets. They count from the register
nearest the mean clock arrival when the SDC is read, and every stage after the tree read the SDC
before any parasitics. With no wires that register is a different one: on the routed ``cs_switch`` it sat
6.3 ps after the extracted mean at FF, so the flow read every input's hold 6 ps better than
sign-off did.

.. code-block:: text

   cs_switch-route-5 final, fast corner   reference register               offset    worst input hold
   SDC before SPEF (the flow)             length[10]                        +6.3 ps   +5.19 ps
   SPEF before SDC (as sign-off)          u_compact.data_s2[31]             +0.1 ps   -0.55 ps
   sign-off                                                                           -0.64 ps

The nine switch inputs of ``srf_part`` that missed in sign-off had one more cause. Their setup
slack at SS is about 45 ps, since their registers are clocked about 18 ps after the mean, and
the ECO's RVT ``HB1`` (35 ps at SS with 15 ps to spare) did not fit, so they went without a cell.

Fixes
-----

- The shift stage keeps 40 ps on the ``scan_in`` ports only.
- A hold cell goes in front of the input pin nearest the path's start that the setup slack
  allows, so one cell serves every endpoint behind a shared input. Pins on a fanout tree's nets
  are passed over.
- The SLVT ``HB1`` (12 ps at FF, 26 ps at SS) stands in where the RVT one does not fit.
- Every stage after the tree reads the SDC after its parasitics, as sign-off does: the routed
  stages after extraction, the others after a placement estimate. The tree stage propagates its
  clock first, because the estimate leaves out the nets of an ideal clock (its first try reported
  112 ps of insertion in ``cs_switch`` with no wire on the tree).
- Hold is fixed last by the ECO on the extracted layout, to 10 ps on every path and 15 ps on
  inputs. The margin covers what we measured between the ECO's reading and the routed result
  (the reroute moved input hold by -3.4 to +2.7 ps in ``cs_switch-route-5``, and the flow's
  extraction reads within 0.1 ps of sign-off's), and inputs keep 5 ps more since flat timing reads
  a partition's input hold 4 to 6 ps worse than the partition alone. Global route repairs to the
  same margins.
- The ECO also takes the SLVT ``BUFx2`` (10 ps at FF, 18 ps at SS) as its smallest step, and
  repairs setup by resizing to 10 ps, not only where it misses, before its hold cells. Both came
  from the ECO reruns below.
- The floorplan check holds the utilization targets on the placed database (``detail.odb``) when
  it is given a routed one, and reports the routed figure (case ``srf_part_routed``).

Spans of the fanout trees
-------------------------

The trees' clusters are now cut by span as well as count: no cluster's loads span more than
150 um (half the perimeter of their box), and a port's tree goes on until its top level fits too.
Where the remaining buffers lie farther apart than that, a level would gain nothing, and the tree
ends or is cut by count alone. A dry run of the clustering on each level's placed database (the
stitch stage's input, nothing written) gives:

.. code-block:: text

   database                  clustering   tree nets   over 150 um   widest     scan_en tree
   srf_part place.odb        count        1,032       2             228.5 um   3 levels, 547 buffers
                             span         1,036       0             149.7 um   4 levels, 551 buffers
   cs_switch place.odb       count        303         1             168.6 um   3 levels, 277 buffers
                             span         305         0             122.8 um   4 levels, 279 buffers
   kangaroo_srf place.odb    count        574         15            646.3 um   3 levels, 277 buffers
   (kangaroo_srf-route-4)    span         664         6             584.6 um   7 levels, 367 buffers

The 122.8 um net of ``cs_switch`` is the ``scan_en`` port's own, from its pin to the port buffer.
At the top every net of levels 0 to 5 now spans at most 147.8 um, so no level-1 net reaches across
both channels beside ``u_srf3`` any more. What is left there is the tree's top: the port's net (537 um from the pin to
the port buffer), the port buffer's net (585 um) and four level-6 nets of 269 to 349 um, whose
buffers lie more than 150 um apart, so only repeaters can shorten them. The top's repeater pass
still hangs a chain on each such net, which has not been run with this clustering.

Runs
----

Both partitions were rebuilt from their scan stitch with THREADS=4, side by side. Each ECO below
is a rerun of the ECO stage alone on the same detailed route, after the change named in its row.
The flow of this record is the last one of each level. The figures are the flow's own, on extracted
parasitics, and sign-off's where it ran.

.. code-block:: text

   run / ECO                 change to the ECO                        setup SS    hold FF    from
   srf_part-route-5, 1st     the other stages' hold cells only        +5 ps       -0.9 ps    flow
   srf_part-route-5, 2nd     SLVT BUFx2 as the smallest step          -0.11 ps    +2.67 ps   sign-off
   srf_part-route-5, 3rd     setup repaired to 10 ps before the hold  +4.97 ps    +3.96 ps   sign-off
   cs_switch-route-6, 1st    SLVT BUFx2 as the smallest step          +0.26 ps    +6.27 ps   sign-off
   cs_switch-route-6, 2nd    setup repaired to 10 ps before the hold  -0.61 ps    +5.79 ps   sign-off

The first ECO of ``srf_part`` left ``sw0_wb_valid`` 0.9 ps short: with 39 ps of setup at SS, no
hold cell fitted with 15 ps to spare. The second left one input path (``lane1_rd1_ready`` to
``head_full`` of ``u_lane1``'s second read buffer) 0.11 ps short of setup in sign-off, which had at
least 6 ps before the ECO: the full reroute moves setup by several ps. Repairing setup to 10 ps
before the hold cells closed ``srf_part``, but the same rule left one ``ex_data`` input of
``cs_switch`` 0.61 ps short, where the first ECO had passed. These inputs of ``cs_switch`` have a
window of a few ps between setup at SS and hold at FF.

.. code-block:: text

   level       run                  cells    utilization (placed / routed)   HB cells + repair buffers
   cs_switch   cs_switch-route-5    30,701   51.9% / 60.3%                   6,568 + 861
   cs_switch   cs_switch-route-6    26,699   51.9% / 55.9%                   2,784 + 798
   srf_part    srf_part-route-4     59,806   52.5% / 53.6%                   2,624 + 1,961
   srf_part    srf_part-route-5     59,122   52.5% / 53.3%                   2,205 + 1,954

   cs_switch stage   mend_hold cells (route-5)   mend_hold cells (route-6)   utilization (route-6)
   cts               1,248                       1,692                       55.0%
   hold_shift        2,897                       6                           55.1%
   groute            1,314 + 481                 216 + 20                    55.4%
   eco               160 + 172                   244 + 248                   55.9%

The tree stage now adds more cells in ``cs_switch`` than before, since it reads the input budget
from the right register. The shift stage adds none, and the routed design has about 3,800 fewer
hold cells. ``make floorplan-cs_switch`` passes on the routed database, judged at placement:

.. code-block:: text

   routed utilization 55.9%
   pass utilization at placement 51.9% (target 50.0% +/- 2.0)
   FLOORPLAN CHECK PASS cs_switch

``make floorplan-srf_part`` passes likewise (52.5% at placement, 53.3% routed).

Sign-off
--------

Each level had a full run, as ``make signoff-LEVEL SIGNOFF_FLAGS="-j 4 --record"`` starts it:

.. code-block:: text

   SIGNOFF PASS cs_switch: 27 passed (1st ECO; setup +0.261 ps, hold +6.269 ps, drop 0.42%)
   SIGNOFF FAIL cs_switch (not signed off): 26 passed; failed: slack (2nd ECO)
     fail setup/func/SS: -0.000609 ns, lane2_ex_data[5] to u_expand.g_lane[2].u_buffer.entry[0][5]
   SIGNOFF FAIL srf_part (not signed off): 27 passed; failed: slack (2nd ECO)
     fail setup/func/SS: -0.000112 ns, lane1_rd1_ready to u_lane1.u_bank.g_read[1].u_buffer.head_full
   SIGNOFF FAIL srf_part (not signed off): 27 passed; failed: slack (3rd ECO, the flow of this record)
     fail pending/hold/*: nothing fails under the pending row srf_part:slack:hold/*: remove the row
     setup_slack_ns=0.004973 hold_slack_ns=0.003955, drop 0.31%, utilization 53.3%
   SIGNOFF OPEN cs_switch (not signed off): 26 passed; open: slack (2nd ECO, with its pending row)
   SIGNOFF PASS srf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The third ``srf_part`` run failed only on the hold row of the pending list, which the run made
stale and which is gone. Its rerun with the row removed gives SIGNOFF PASS. Both levels pass the bench, equivalence, gate-level
simulation, mutants, coverage, crossings, LVS, DRC (the deck on a sample of windows), routing,
electrical, drop and clocks in every run above.

Build times
-----------

Wall-clock times of the runs whose databases were signed off, with the other partition's build
beside each and other users' jobs on the machine:

.. code-block:: text

   stage                           srf_part-route-5     cs_switch-route-6
   stitch to detailed placement    5 min                2 min
   tree to detailed route          43 min               29 min
   ECO to GDS and views            39 min               24 min
   sign-off (full run, -j 4)       25 to 29 min         11 to 13 min

What is open
------------

- ``cs_switch`` misses setup by 0.61 ps on one ``ex_data`` input after the ECO's reroute (pending
  row ``cs_switch:slack:setup/*``). These inputs have a window of a few ps, and the ECO's full
  reroute moves setup and hold by several ps after the ECO has judged them. The causes are the
  entries' clock, up to 13 ps after the mean, and the reroute itself. A tree that clocks the port
  registers at the mean, or an ECO that keeps the untouched wires and the clock, would take them
  out. Neither was tried here.
- The switch inputs end near zero hold in both partitions (``srf_part`` +4.0 ps, ``cs_switch``
  +5.8 ps alone), short of the 15 ps that the ECO aims at, because their setup slack leaves no
  room for more delay. Flat timing reads them 4 to 6 ps worse, so they may miss there. Flat
  timing was not run, since the top has not been rebuilt on these partitions.
- The top's fanout trees have not been rebuilt with the clustering by span, and its long
  top-level nets still depend on its repeater pass.
