The top's cells beside their nets
=================================

Runs ``kangaroo_srf-route-14`` to ``kangaroo_srf-route-16`` rebuild the top from route-11's
scan netlist and floorplan with a new placement, and are judged at global route. Route-13's
detailed route, started in the session before for the extracted clock figures of its tree, was
stopped 55 minutes into its second round, since route-14 builds the same tree (commit 4eff076)
on the new placement; it gives no extracted figure.

Each run had a build folder of its own under ``/var/cache``, with the partitions of runs
``srf_part-route-9`` and ``cs_switch-route-9``.

What the placement did
----------------------

Run ``kangaroo_srf-route-12``'s worst path, the switch's ``lane6_wb_data[11]`` into
``u_srf3``'s ``sw1_wb_data[11]`` (-264.7 ps at SS in sign-off), leaves the switch's east edge at
y 180 um and ends on ``u_srf3``'s west edge at y 70 um, about 400 um of wire on the shortest way.
Its buffers stood at:

.. code-block:: text

   place18384  (360.4, 170.6)  the channel west of the switch
   wire28235   (359.2, 164.4)
   wire28234   (351.2, 124.2)
   wire28233   (351.2,  84.2)
   place18383  (230.0,   9.2)  the south channel under u_srf1
   wire26124   (258.7,   8.6)
   wire26123   (359.6,  32.1)
   wire33610   (364.1,   7.8)  then 210 um of wire with no buffer, 310 ps
   wire33609   (573.6,  67.0)  the channel west of u_srf3

In route-11's global placement, ``place18384`` stood at (365.6, 170.6), inside the switch, and
``place18383`` at (229.7, 40.1), inside ``u_srf1``. Both are buffers of global placement's
timing-driven rounds, which the placer keeps and goes on spreading. The legalizer then moved each
to the nearest free site, and the repairs that followed buffered the way between them. Route-11
had 1,501 cells over a block after global placement (1,148 of them such buffers) and 5,342 after
repair.

From commit 385f6ae global placement keeps none of those buffers, and before each legalization
of the top every cell over a block moves to the free point that costs its nets least, as the plan
describes (section Cells over the partitions). The first form of the cost, a sum of plain
lengths, gathered each chain of buffers across a block at one end, since every point of the way
costs the same; the committed form sums squared lengths. Commit 94fa5f4 then places the
sequencer's four active-flag stages along the south channel: the placer had put two in the
column and two on the west edge, 670 um apart (setup -130 ps in route-12).

.. list-table:: Detailed placement, on the placement estimate at SS
   :header-rows: 1

   * - figure
     - route-11
     - route-14 (385f6ae)
     - route-15 (94fa5f4)
   * - cells over a block before legalization
     - 5,342
     - 7,499
     - (not counted)
   * - wire length after legalization (HPWL)
     - 854,843 um
     - 683,225 um
     - (not counted)
   * - cells, cell area
     - 38,848, 5,600.6 um²
     - 37,549, 5,258.4 um²
     - 37,466, 5,278.3 um²
   * - setup WNS, TNS, failing endpoints
     - -92 ps, -2.9 ns, 90
     - -137 ps, -20.7 ns, 673
     - -120 ps, -20.3 ns, 664

The placement estimate takes each net's Steiner tree across the blocks, where no wire can run
horizontally, so it favours cells left over a block, and it reads the new placement worse. The
global route does not.

.. list-table:: The first global route, before any repair (the tree of commit 4eff076 in
   route-13 to route-16)
   :header-rows: 1

   * - figure
     - route-11
     - route-13
     - route-14
     - route-15
   * - overflow
     - 596
     - 1,008
     - 0
     - 0
   * - wire length
     - 1,067,432 um
     - 1,086,328 um
     - 852,530 um
     - 851,753 um
   * - time of the first route
     - (not kept)
     - 1 h 06 min
     - 9 min 41 s
     - 10 min 09 s
   * - setup WNS, TNS, failing endpoints at SS
     - -228 ps, -53.2 ns, 1,194
     - -306 ps, -77.1 ns, 1,344
     - -164 ps, -34.7 ns, 749
     - -160 ps, -27.4 ns, 414

For the first time the top's first global route has no overflow, and every layer's use fell: M6
from 17.2% to 10.1% and M2 from 29.6% to 22.5% of its capacity against route-13. The north
channel, whose congestion put the top's M7 onto the partitions' outermost tracks and left the
detailed router's shorts at their east edges (review finding C-2), is no longer over its tracks
in the estimate.

The repairs at global route
---------------------------

After the first route, the stage repairs slew and load, setup, then hold, each routed
incrementally. In route-14 (4 threads):

- the electrical repair found 966 slew and 538 load misses and inserted 2,422 buffers in 1,027
  nets, in about 50 minutes;
- the setup repair, to a margin of 5 ps, took the worst path from -164.0 to -112.7 ps and the
  total from -86.5 to -16.1 ns, on 415 endpoints, in about an hour. From pass 120 on its worst
  path is ``mem_st_ready`` to the westernmost store slice's output registers,
  ``u_mem_port.g_out_slice[0].out_q``;
- the hold repair, to 20 ps, found the real misses (-14.7 ps, scan inputs and load lanes) and
  fixed them in 20 passes, then went on for 2,720 more without moving its worst endpoint
  (+8.3 ps). The incremental route after it then stopped with a crash (signal 11 in the global
  router's ``endIncremental``), 2 h 30 min into the stage, and no database was written.

.. list-table:: The setup repair at global route, as its log gives it (margin 5 ps)
   :header-rows: 1

   * - run
     - at its start: WNS, TNS, endpoints
     - at its end
   * - route-11
     - -227.6 ps, -38.6 ns, 972
     - -104.2 ps, -11.9 ns, 494
   * - route-13
     - -246.9 ps, -67.0 ns, 1,310
     - -127.0 ps, -27.2 ns, 789
   * - route-14
     - -164.0 ps, -86.5 ns, 1,493
     - -112.7 ps, -16.1 ns, 415
   * - route-15
     - -159.9 ps, -61.8 ns, 1,489
     - -147.1 ps, -21.9 ns, 537

Against route-13, which has the same tree, the new placement ends the setup repair 14 ps better
at its worst and with half the failing endpoints. Against route-11 it is no better at its worst.
Route-11's tree priced the trunk at a fifth of its extracted resistance, which flattered that
run's clock at global route (89.2 ps of skew there, 205.9 ps extracted), so the two are not read
on the same clock. The electrical repair costs the new placement more than the old one
(the total from -34.7 ns after the first route, without the margin, to -86.5 ns with it): the
repair stage buffers long nets on the placement estimate, straight across the blocks, before
their cells move beside them, so the first route finds 538 load misses (49 in route-13).

From commit b3bfcf0 the top's global route repairs only the hold that fails, and the ECO stage
mends hold to its 25 ps on the routed database.

Route-15 is route-14 with the active-flag stages placed (commit 94fa5f4), the placement stages
at 3 threads and the tree and global route at 4, with the global-route stage as it was. Its setup
repair ended worse than route-14's, again on ``g_out_slice[0]``, although its first route read
better (414 failing endpoints against 749). Its hold repair inserted 2,496 hold cells, and its
incremental route did not crash: the stage ended after 2 h 34 min.

.. list-table:: Route-15 at the end of its global route
   :header-rows: 1

   * - figure
     - route-11
     - route-13
     - route-15
   * - overflow
     - 681
     - 1,018
     - 0
   * - setup WNS, TNS, failing endpoints (SS)
     - -111 ps, -16.1 ns, 460
     - -127 ps, -26.8 ns, 716
     - -148 ps, -22.3 ns, 542
   * - hold (FF)
     - +14 ps
     - +11 ps
     - +7 ps
   * - registers: mean, earliest, latest; skew (SS)
     - 575.0, 548.2, 637.3 ps; 89.2 ps
     - 650.6, 541.8, 747.9 ps; 206.2 ps
     - 637.8, 518.7, 732.7 ps; 214.0 ps
   * - partition pins (SS)
     - 340.0 to 384.1 ps
     - 389.6 to 447.2 ps
     - 377.0 to 445.5 ps
   * - cells, cell area
     - 46,832, 6,791.8 um²
     - 47,318, 6,858.0 um²
     - 47,280, 6,663.0 um²

The estimate reads the skew of the 4eff076 tree at about 210 ps in both placements; route-11's
89.2 ps came out at 205.9 ps extracted, so the estimate does not judge it.

Route-16 is route-15's database after the shift stage through the global-route stage of commit
b3bfcf0, at 8 threads.

Its first global route is route-15's to the micrometre (851,753 um, no overflow, -160 ps,
-27.4 ns, 414 endpoints), and its electrical and setup repairs end where route-15's do (-147.1 ps,
-21.9 ns, 537 endpoints in the repair's log), so neither depends on the thread count. Its hold
repair found 24 endpoints that fail and inserted 24 hold cells (route-15: 2,496 to its 20 ps
margin), and the stage took 1 h 28 min against route-15's 2 h 34 min.

.. list-table:: Route-16 against route-15 at the end of the global route
   :header-rows: 1

   * - figure
     - route-15 (hold repaired to 20 ps)
     - route-16 (only failing hold repaired)
   * - overflow, wire length
     - 0, 929,796 um
     - 0, 900,740 um
   * - setup WNS, TNS, failing endpoints (SS)
     - -148 ps, -22.3 ns, 542
     - -147 ps, -22.0 ns, 502
   * - hold (FF, SS)
     - +7 ps, +35 ps
     - +1 ps, +19 ps
   * - cells, cell area
     - 47,280, 6,663.0 um²
     - 44,808, 6,410.7 um²
   * - time of the stage
     - 2 h 34 min (4 threads)
     - 1 h 28 min (8 threads)

What was not done
-----------------

- No run of this record was routed in detail, so none has extracted clock figures: the tree of
  commit 4eff076 is still judged at global route only. Route-15's detailed route (the stage as
  committed, 8 threads, then the final stage straight from it) was started for those figures and
  had not ended when this record was written.
- The store slices' paths behind ``mem_st_ready`` (review finding C-3) are the worst at global
  route in every run of this record: the port sits at x 384 um and the westernmost slice's
  registers at x 8 to 67 um, 317 to 376 um from it, a little beyond the plan's 365 um. On
  route-12's final database with the flow's extraction, ``mem_st_ready`` to
  ``g_out_slice[0].out_q[13]`` misses by 124.1 ps at SS: the input's budget counts from its
  reference register's clock (``g_load_lane[3].data_q[15]``, 686.2 ps), the slice's register is
  clocked at 617.0 ps, and the 13 stages from the pin to its D take 446.4 ps. Of the miss, 69 ps
  is the port registers' clock spread, which sign-off reads as port skew (126.5 ps against
  44.4 ps in route-12). Setting each port group's delay chain by its extracted arrival, on the
  routed database, was not tried.
- The estimate's reading at placement was not made to see the blocks.
