The beat valid's cone, the balance stage's crash, and the release run again
===========================================================================

The release run's top (``kangaroo_srf-route-23``) missed setup by 224.2 ps at SS in flat timing,
from ``u_mem_port.st_mask_q[1]`` to ``u_mem_port.g_out_slice[0].copy_st_valid_q``, and the store
slices' last select (commit 9694985), which had taken ``mem_st_ready``'s paths to the slices from
-134.0 to +1.2 ps at the tree stage, had been taken back out after the balance stage stopped twice
with a segmentation fault in the timer. This record covers the cause of each and the fix, and the
release run, which started again from an empty build folder on a new machine.

The build folders of earlier sessions were gone with the machine that held them, so every result
here was built again from the repository. Probes ran with the partitions of the new release run
(``srf_part-route-11`` and ``cs_switch-route-11``), copied into build folders of their own under
``/var/cache``.

The beat valid's cone
---------------------

The path of -224.2 ps starts at a lane's mask bit and ends at a slice's copy of the beat valid. A
read of the path in the release run's final database gave 967 ps of data, of which about 500 ps
was wire: ``st_mask_q`` sat between the lanes, whose 32 data gates per bank it also drives, the
cone stood in the middle of the port, and its result went back out to the eight slices, up to
about 450 um away. The cone itself adds and subtracts each lane's 4-bit count, tests it for zero,
and ANDs the eight lanes' answers with the beat count's tests.

The port now keeps registered flags of the counts' next values (each lane's count at 0, 1 or 15,
and the beats left at 0, 1 or 2), so that each lane's answer is a two-way select of two flags,
and each slice has its own copy of its lane's mask bit for the beat data and the lane's pop, so
that ``st_mask_q`` serves the cone alone. The slices' last select of commit 9694985 is back in
the same change. The port is the same cycle for cycle: ``make mem-port-equiv`` matches every
register of the port at commit 1c184f6 by name and proves all 5,214 pairs equal (Yosys
``equiv_simple -seq 2``, 10 s), and it fails on two planted faults, a lane's answer with a push
and the last-beat flag, and on a reference commit that does not exist. Sign-off's bench (17 of 17
items), coverage (3 of 3) and mutants (2 of 2) pass at the top on the new RTL, and so do ``make
bench-probes`` (12 runs) and CI in a fresh clone with an empty HOME (24 of 24 steps on commit
8c77b9d, 32.7 minutes beside the release run's top and a partition's sign-off, where it took
about 20 alone).

Run ``kangaroo_srf-route-26`` builds commit bfed6bd's top at 4 threads from synthesis, beside the
release run. The tree stage's setup at SS, on the placement estimate:

.. code-block:: text

                                   route-25 (1c184f6, 8 threads)   place-24 (9694985, 4)   route-26 (bfed6bd, 4)
   detailed placement, SS          -120 ps, -20.3 ns              -397 ps, -24.4 ns       -114 ps, -21.8 ns
   tree stage, SS                  -190 ps, -31.9 ns              -261 ps, -4.0 ns        -54 ps, -1.4 ns
   tree stage, FF                  -92 ps                         +28 ps                  +51 ps
   worst endpoints, tree stage     count_q[11][10]/SI, -190.1     copy_st_valid_q, -261.2 ld_beat_q, -53.8
                                   g_out_slice[1].out_q, -133.1                           mem_ld_ready, -42.3

The slices' copies of the beat valid are no longer among the worst paths. The balance stage ran
its three rounds on this RTL too. Its first global route read -111 ps, -2.4 ns on 108 endpoints
at SS (route-25: -127 ps, -27.5 ns on 566), and after the stage setup read -95 ps, -4.4 ns on
270 endpoints (route-25: -122 ps, -29.9 ns on 661), with the registers at 668.2 ps mean and 34.2
ps of skew at SS (126.2 ps at FF) and the worst clock pin at 45.0 ps of slew. The worst path is
now a status copy, ``busy_part_q[0][3]`` beside ``u_srf0`` into ``busy_mid_q[3]``, -94.9 ps: 776
ps of data through 16 repeaters and one ``AND4`` of the partitions' busy bits, launched at 714.6
ps and captured at 622.0 ps. Behind it come the stream control's ``fire_q`` stages (-62.4 ps)
and ``mem_st_ready`` into ``g_out_slice[7]`` (-37.9 ps).

The global route's first route reads -79 ps, -2.7 ns on 232 endpoints at SS with no overflow
(route-23: -149 ps, -30.7 ns). Route-27, the release run's top on the same commit at 8 threads,
wrote the same reports as route-26 at every stage through that first route, so route-26 was
stopped in its global route's electrical repair at 07:22, and the cores went to route-27.

The balance stage's crash
-------------------------

Place-24's balance stage had stopped twice in ``sta::Genclks::copyGenClkSrcPaths``, reached
through ``Path::prevArc``, in the arrival search after the first round's legalization. Each
round of ``balance_routed_taps`` deletes and creates delay buffers in the taps' chains, and one
of those chains is the tap of the ``core_clk_out`` port's buffer (``clock_tap_forward``), the
source of the generated clock ``clk_core_out``. The timer keeps the generated clock's source
paths, which then ran through deleted instances. From commit 51e33eb the stage prints the taps
that each round changed and calls ``sta::arrivals_invalid`` before it legalizes.

Place-24 was built again from synthesis at 4 threads, with commit 9694985's RTL and this fix, to
test it. Its detailed placement read -397 ps, -24.4 ns, exactly as before, and its balance stage
ran all three rounds where it had stopped:

.. code-block:: text

   taps changed in round 0: clock_tap_group0port_6 ... clock_tap_forward ... (104 taps)
   balance_routed_round_0   target 675.7 ps, 0 buffers added, 162 removed, taps 665.4 to 683.8 ps
   balance_routed_round_1   target 671.8 ps, 0 buffers added, 20 removed, taps 663.3 to 679.1 ps
   balance_routed_round_2   target 671.8 ps, 3 buffers added, 0 removed, taps 664.6 to 679.1 ps
   skew_clk_core_slow_ps    33.4
   setup_wns_slow_ns        -0.183

Route-23 after its ECO
----------------------

The first release run's top (``kangaroo_srf-route-23``, commit 21699e0) finished its ECO, final
stage, GDS and views at 01:17 on 2026-12-28, and flat timing ran on it before the machine and its
build folder were lost; its sign-off did not run. Read from its ECO and final reports and from
flat timing (SS unless named):

.. code-block:: text

                              before the ECO                    after the ECO (flow extraction)
   setup                      -229 ps, -29.6 ns, 503 endpoints   -224 ps, -24.3 ns, 296 endpoints
   setup at FF                                                   +12 ps
   hold at FF                 -24 ps                             -12 ps (9 endpoints)
   input hold                 -12.4 ps                           -7.3 ps
   slew / load misses         20 / 34                            20 / 32
   router markers, antennas   29                                 34, 0
   flat timing, func, SS      setup -224.2 ps on 299 endpoints, hold +12.4 ps
   u_pll/cfg                  setup +7,281.1 ps, hold +265.0 ps beyond the view's 120 and 60 ps

The ECO upsized 18 drivers, added 191 hold cells and 16 more on inputs, and rerouted 47,498
signal nets. Its top has 44,695 cells at 82.4% and 14.3% SLVT. The registers were reached at
638.2 ps mean (592.0 to 670.2 ps) with 78.2 ps of skew at SS and 104.3 ps at FF, and the worst
clock pin was ``scan_lockup_38_core/CLK`` at 140.1 ps of slew, the latch that commit ec0c04a
sends back down its subtree. Of the 20 slew misses, five are the partitions' ``scan_en`` inputs
(52.2 to 101.9 ps against the views' 28 ps, 12.3 fF of pin) and most others lie at the ends of
long nets behind a ``BUFx16f`` or ``BUFx24`` (up to 457.9 ps against 320 ps); the 32 load misses
are partition outputs driving 11 to 15.4 fF against their views' 10 fF. The global route's
repair had met both on its estimate, so the routed wires exceed it. Flat timing also found
``scan_in[1]`` into ``u_srf0``'s scan input at -30.4 ps in its path-delay group.

The release run again
---------------------

``make -k -j3 signoff SIGNOFF_FLAGS="-j 3"`` started at 02:11 UTC on 2026-12-28 in a fresh clone
of commit 1c184f6 with an empty build folder (a link to an empty folder under ``/var/cache``), an
empty HOME and CI's environment:

.. code-block:: text

   cs_switch-route-11   SIGNOFF PASS cs_switch: 28 passed (setup +2.8 ps, hold +4.5 ps), 04:10
   srf_part-route-11    SIGNOFF PASS srf_part: 29 passed (setup +14.5 ps, hold +1.2 ps), 05:18

Both results are those of runs ``srf_part-route-10`` and ``cs_switch-route-10`` on the earlier
machine, figure for figure. The top, run ``kangaroo_srf-route-25``, repeated route-23's stages
figure for figure up to the balance stage (detailed placement -120 ps, -20.3 ns; tree stage
-190 ps, -31.9 ns and 130.5 ps of skew at SS; first global route -127 ps, -27.5 ns on 566
endpoints). Route-23 lacked commit ec0c04a, and route-25 carries it: one latch went back one net,
the worst clock pin's slew fell from 77.7 to 46.0 ps, and the latches' falling edges read 705.3
to 749.6 ps beside the flip-flops' 701.7 to 743.1 ps, with 39.0 ps of register skew at SS and
setup -122 ps, -29.9 ns on 661 endpoints.

At 05:24, in route-25's global route, make was stopped, the clone moved to commit bfed6bd and
make started again, since make reads its rules once. The partitions' stages are stamped by the
content of their inputs, which the two commits do not change, so they were kept; their sign-off
runs again because each sign-off target is run every time. The top starts again from synthesis
(run ``kangaroo_srf-route-27``, 8 threads). At 07:35 it was in its global route's electrical
repair, and ``cs_switch`` had given SIGNOFF PASS once more; ``srf_part``'s sign-off was running
again.
