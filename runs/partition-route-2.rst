Partition drop, hold and the scan_en tree
=========================================

Runs ``srf_part-route-2`` and ``cs_switch-route-2`` (flow at commit c0ae387) rebuild both
partitions from their scan stitch with the ``scan_en`` port buffer of commit 8d16a3f and the fixes
below. Runs ``srf_part-route-3`` and ``cs_switch-route-3`` (flow at commit 6566d30 and after)
follow from the misses that sign-off found in them.

Drop under the clock buffers
----------------------------

The worst static drop of run ``srf_part-route-1`` (0.82%) sat under one cell, the SRAM branch
buffer ``clock_sram_1``, in the pin channel at the top of the SRAM row, with its neighbours on the
same rails next (0.79%). The partition's sources are its M6 pins every 5.4 um, so the drop is
local: the buffer stood 3 um from the channel's only M5 strap, and 3 um of 18 nm M1 and M2 rail is
about 140 ohms. In ``cs_switch`` the worst was a leaf buffer 4.4 um from a strap at the block's
east edge. The tree stage now puts every clock buffer that it places on the nearest strap pair that
passes its row.

.. code-block:: text

   run                 VDD drop   VSS drop   (share 0.5%)
   srf_part-route-1    0.82%      0.87%
   cs_switch-route-1   0.66%      0.72%
   srf_part-route-2    pass       pass
   cs_switch-route-2   pass       pass

Hold margins
------------

The ECO's full reroute moves hold by up to 13 ps, and flat timing reads hold inside a partition a
few ps worse than the partition alone, so the ECO now repairs hold to 10 ps (``srf_part-route-2``)
and then 20 ps (``-route-3``). The scan inputs keep 25 ps in the shift hold stage, then 40 ps,
after ``cs_switch-route-2`` came out 0.4 ps short on ``scan_in[6]``.

Sign-off of the route-2 runs
----------------------------

.. code-block:: text

   SIGNOFF FAIL srf_part (not signed off): 25 passed; failed: ir, slack
           fail pending/drop/*: nothing fails under the pending row srf_part:ir:drop/*: remove the row
           fail pending/hold/*: nothing fails under the pending row srf_part:slack:hold/*: remove the row
   SIGNOFF FAIL cs_switch (not signed off): 23 passed; failed: ir, slack; open: electrical
           fail setup/func/SS: -0.000135 ns, 1 of 10064 endpoints
           fail hold/shift/FF: -0.000386 ns, scan_in[6] to u_expand.g_lane[1].u_buffer.entry[1][91]/SI
           fail slew/func/SS: 12 pins over; worst fanout_21735_1_270/A 0.5239 ns (at most 0.32)

``srf_part-route-2`` failed only on its stale pending rows: setup +3.5 ps and hold +0.4 ps.
In ``cs_switch`` the port buffer of commit 8d16a3f drove the 14 first-level buffers of the
``scan_en`` tree on one net spread over the block, and they still saw 520 ps of slew. A tree
behind an input port now goes on until its top level has at most four buffers, with ``BUFx12f``
above the first level. The ECO also resizes setup misses now, since ``cs_switch-route-3`` came out
of its detailed route 7 ps short on five endpoints.

Runs route-3 and route-4
------------------------

.. code-block:: text

   run                 ECO hold margin   hold cells   final util   sign-off
   srf_part-route-3    20 ps             7,022        54.7%        hold -3.2 ps on 7 switch inputs
   cs_switch-route-3   20 ps             4,645        64.1%        hold -1.8 ps on 3 inputs, slew 370 ps on 2 pins
   srf_part-route-4    10 ps, inputs 30  169          53.6%        hold -3.7 ps on 9 switch inputs; drop passes
   cs_switch-route-4   10 ps, inputs 30  461          60.7%        not run: the partition was rebuilt
   cs_switch-route-5   10 ps, inputs 30  332          60.3%        hold -0.64 ps on 2 switch inputs; slew, setup (+4.5 ps) and drop pass

A margin of 20 ps on every path (route-3) bought 7,022 hold cells in ``srf_part`` and left the
switch inputs short all the same: their slack hangs on the registers' clock against the mean,
which the ECO's full reroute moves, and the ECO's estimate read them about 30 ps better than
sign-off did. Route-4 keeps 10 ps on every path and 30 ps on inputs. In ``cs_switch`` the port
buffer at the centre of its tree left no slew miss before the ECO (route-4), but the detailed
route left setup 18 ps short on five endpoints, which the ECO's resizing brought to -11 ps.
Cut into fours at every upper level, the port trees had also taken 0.3 points of ``cs_switch``'s
placed utilization (52.2%, over the floorplan check's 2 points); commit 7970c4c cuts only the top
levels so. ``cs_switch-route-5`` is built with it: its sign-off passes 24 checks, among them
electrical and drop, and misses hold by 0.64 ps on two switch inputs.

