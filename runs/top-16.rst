Index reads oldest first, and every level laid out again
========================================================

An index port's queue served the newest waiting read of a sub-bank first, and the arbiter
ordered the two ports' waiting reads by four-bit stamps. Commit 8dd02dc mends both, and commits
12eb76f and 3b31dfd add the bench's tests. The build folder of the earlier session was gone, so
every level was built again from synthesis in an empty build folder, on a machine on which the
partitions took about an hour each to their views.

The fault and its test
----------------------

In ``srf_index_port``, ``older[e]`` collected the entries allocated after entry ``e``, and an
entry was selected when none of those matched its sub-bank, which is the newest. The register
is now named for what it holds (``younger``), and an entry is selected when no entry allocated
before it matches. Between the ports, ``srf_arbiter`` compared the stamps of the two candidates
modulo 16, which orders two reads only while they were allocated less than eight cycles apart. It
now keeps a 4 x 4 matrix, one bit for each pair of a port-0 and a port-1 entry, set when the
port-0 entry was allocated first or in the same cycle, and written at each allocation.

The ``index`` run drives both ports of a cluster on one sub-bank (the cycle table of the fault,
records n and 2048 + n on every cluster, and one port a cycle late), and requires each read at
the pins by the cycle that oldest-first service gives. It then runs index reads beside three read
streams and a write stream, one port busy and the other in bursts, both ways round, and fails
when an older read returns after a newer read of the other port that was served ahead of it, or
when no such meeting was judged. On commit fec06b1 (the RTL before the mend):

.. code-block:: text

   BENCH FAIL 3323.6 ns cycle 3410: cl0 index reads of cycle t+1 on sub-bank 3 returned at t+8
   and t+13, oldest first gives t+8 and t+9 at the latest

With only the queue's order mended and the stamps kept, the check beside streams fails alone:

.. code-block:: text

   cl0_ix0 read of record 10 taken in cycle 4467 returned in cycle 4486, after cl0_ix1's read of
   record 10 on the same sub-bank taken in cycle 4475 and returned in cycle 4482

All 12 runs pass on commit 8dd02dc, and the four throughput figures are unchanged (1,024, 1,024,
128, 128). Sign-off's mutant check on commit 12eb76f left one bit of the new matrix stuck at 0
alive in ``srf_part`` (``srf_arbiter.sv:105``) and at the top (``srf_arbiter.sv:98``). The first
run beside streams judged only the bursting port's reads, since the busy port's reads always
return right after its previous one. The mirrored run of commit 3b31dfd catches both (88 and 2
failing reads on the mutants' own benches), and ``srf_part``'s mutant check on that bench gives
28 of 30 and 18 of 20.

The partitions
--------------

Both partitions were built from synthesis with ``make THREADS=8 srf_part-backend`` (commit
8dd02dc) and ``make THREADS=6 cs_switch-backend`` (commit fec06b1, whose switch RTL and flow are
those of 8dd02dc), side by side, and signed off:

.. code-block:: text

   srf_part-route-13    SIGNOFF PASS, 29 checks   setup +8.6 ps   hold +3.7 ps   8,127.9 um2
   cs_switch-route-13   SIGNOFF PASS, 28 checks   setup +2.8 ps   hold +4.5 ps   3,930.2 um2
   (route-12, commit 194ae4d: srf_part +12.2 / +5.2 ps, cs_switch +4.1 / +5.0 ps)

``srf_part``'s netlist has 55,055 cells after synthesis.

The top
-------

Run ``kangaroo_srf-route-29`` built the top on these partitions' views from synthesis, at 8
threads through its global route and at 12 for its detailed route (``make TOP_THREADS=12``), beside
the partitions' sign-off and CI. Its global route ended far better than route-28's, on the same
flow: the slew repair found 977 slew and 537 load misses and put 2,423 buffers into 1,031 nets as
before, but took setup only from -70 to -115 ps (route-28: -67 to -298 ps), and setup repair left
-21 ps with no overflow (route-28: -222 ps, overflow 44). Between the two runs only the partitions' RTL, and so their views, changed among this stage's
inputs, and the difference was not looked into further.

.. code-block:: text

   stage          setup SS            hold FF    overflow   area
   detail place   -165 ps   -2.7 ns   -33 ps     n/a        5,297 um2
   clock tree     -115 ps   -1.6 ns   -9 ps      n/a        5,957
   balance        -70 ps    -2.0 ns   -13 ps     0          5,960
   first route    -70 ps    -1.8 ns   -14 ps     0
   global route   -21 ps    -0.7 ns   -23 ps     0          6,376   registers 673.3 ps mean,
                                                                    skew 44.2 ps SS, 127.1 ps FF

The detailed route took 1 h 12 min at 12 threads, with 19,888 violations after its first pass
and 100 markers after its 15 rounds. Sign-off's timing and routing checks on this database
(``signoff run signoff/kangaroo_srf.toml -D stage=droute --only timing,routing``), before any
ECO:

.. code-block:: text

   setup   SS  -180.1 ps, 333 of 12,971 endpoints, -10.2 ns    g_out_slice[0].copy_mask_q to copy_st_valid_q
   hold    FF  -32.6 ps on 25 (func), on 35 (shift)             g_tap[3].u_tap.lane0_q to sum
           SS  -38.0 ps on 32 (shift)                            u_reg_target.resp_rdata to reg_rdata
   removal FF  -2.9 ps on 1                                     u_reset_ready_early to u_reset_ready
   slew        9 pins at SS, u_srf1/scan_en 0.163 ns against 0.028, repeater_27981_110/A 0.450 ns
   load        34 partition pins at SS, u_switch/lane1_cr_data[2] 15.0 fF against 10
   routing     100 markers: 49 shorts on M6 (VDD against top nets), 14 on M5 and 1 on M4 beside
               u_srf0 at x 171.8 um, spacing on M3 to M7 at y 231.5 um

Its clock check passes (route-28: port-register skew 100.3 ps at FF against 44.4 ps), and so do
its constraint, exception, SDC, corner and parasitics checks. Against route-28's detailed route
the worst setup is 39 ps better and the failing endpoints a fifth, but the router's shorts at the
partitions' edges rose from 3 to 64. The ECO started on this database and was stopped in its
reroute, since it would not have ended, with the final stage, the views and the top's full
sign-off, within this working session. The ECO, the final stage, the views, the top's full
sign-off, flat timing and the clock-tree check of this top have not run.

.. figure:: kangaroo_srf_route29.png

   The detailed route's database of run ``kangaroo_srf-route-29`` (flow/image.tcl, as ``make
   top-image`` on this database): the four SRF partitions (blue) and the switch (green), the top's
   cells (orange) in the channels, and the PLL (red) in the northeast corner.
