Runs
====

Each row is one run of the flow on the full-size design at 0.8889 ns, timed at the SS corner
with 5% OCV and 27 ps setup uncertainty. Up to detailed placement the clocks are ideal and hold is
listed as the flow reports it before any repair. From the clock tree on the clocks are propagated,
hold is the fast corner's, and the final stage is timed on extracted parasitics. Area is
standard-cell area without the SRAMs. A "first route" row is the top's first global route, before
the stage's repairs. A record of each run that decided something follows the table.

======================== ========== ============ ========= =========== ========= ========== ===== ========== ===========
run                      level      stage        WNS (ns)  TNS (ns)    hold (ns) overflow   DRC   area (um²) commit
======================== ========== ============ ========= =========== ========= ========== ===== ========== ===========
srf_part-fp              srf_part   fp. route    n/a       n/a         n/a       0          n/a   5,694      bd169e3
srf_part-place-1         srf_part   detail place -0.777    -2,660.2    -0.041    0          n/a   6,394      bd169e3
cs_switch-place-1        cs_switch  detail place -0.426    -798.0      -0.041    0          n/a   3,778      bd169e3
srf_part-place-2         srf_part   detail place +0.008    0.000       -0.041    0          n/a   6,447      4da0ef6
cs_switch-place-2        cs_switch  detail place -0.001    -0.001      -0.041    0          n/a   3,644      4da0ef6
srf_part-place-3         srf_part   detail place +0.004    0.000       -0.043    0          n/a   6,714      42590b1
cs_switch-place-3        cs_switch  detail place +0.001    0.000       -0.041    0          n/a   3,653      42590b1
srf_part-place-4         srf_part   detail place -0.002    -0.004      -0.040    0          n/a   7,828      de9871f
cs_switch-place-4        cs_switch  detail place +0.003    0.000       -0.041    0          n/a   3,654      de9871f
kangaroo_srf-fp          top        fp. route    n/a       n/a         n/a       105,354    n/a   2,744      1033418
kangaroo_srf-place-1     top        global place -0.586    -130.6      -0.028    n/a        n/a   3,541      36b216f
srf_part-route-m5        srf_part   global route n/a       n/a         n/a       no conv.   n/a   8,061      a01b23b
srf_part-route-1         srf_part   final        +0.012    0.000       -0.007    0          0     8,172      6662490
cs_switch-route-1        cs_switch  final        +0.006    0.000       +0.002    0          0     3,903      6662490
kangaroo_srf-place-2     top        repair       -0.227    -21.1       +0.012    n/a        n/a   3,984      dce09b2
kangaroo_srf-cts-1       top        clock tree   -0.261    -55.0       +0.010    n/a        n/a   4,427      dce09b2
kangaroo_srf-route-1     top        global route -0.640    -146.9      -0.025    46,906     n/a   4,427      616f9cc
kangaroo_srf-route-2     top        final        -0.756    -142.4      -0.030    n/a        12741 4,474      3d46aaf
srf_part-route-2         srf_part   final        +0.006    0.000       -0.003    0          0     8,165      c0ae387
cs_switch-route-2        cs_switch  final        -0.000    -0.000      +0.004    0          0     4,178      c0ae387
srf_part-route-3         srf_part   final        +0.009    0.000       -0.006    0          0     8,630      6566d30
cs_switch-route-3        cs_switch  final        +0.001    0.000       -0.000    0          0     4,526      6566d30
kangaroo_srf-place-3     top        detail place -0.242    -28.2       -0.028    n/a        n/a   3,987      6566d30
kangaroo_srf-cts-2       top        clock tree   -0.287    -41.9       -0.005    n/a        n/a   4,508      6566d30
kangaroo_srf-route-3     top        global route -0.497    -91.4       +0.010    5,771      n/a   4,679      cbafc41
kangaroo_srf-route-3     top        final        -0.430    -90.4       -0.030    n/a        25    4,679      86bb135
srf_part-route-4         srf_part   final        +0.005    0.000       -0.005    0          0     8,226      cbafc41
cs_switch-route-4        cs_switch  final        -0.011    -0.037      +0.003    0          0     4,285      cbafc41
cs_switch-route-5        cs_switch  final        -0.002    -0.003      +0.005    0          0     4,254      7970c4c
kangaroo_srf-place-4     top        detail place -0.375    -30.8       -0.029    n/a        n/a   4,199      524349c
kangaroo_srf-cts-3       top        clock tree   -0.449    -62.6       -0.005    n/a        n/a   4,708      524349c
kangaroo_srf-route-4     top        global route -0.355    -106.8      +0.016    5,144      n/a   5,225      524349c
kangaroo_srf-route-4     top        final        -0.364    -113.1      -0.038    n/a        7     5,225      524349c
srf_part-route-5         srf_part   global route +0.002    0.000       +0.001    0          n/a   8,137      649d034+
srf_part-route-5         srf_part   final        +0.005    0.000       +0.004    0          0     8,145      649d034+
cs_switch-route-6        cs_switch  global route -0.005    -0.011      +0.007    0          n/a   3,909      649d034+
cs_switch-route-6        cs_switch  final        -0.001    -0.001      +0.006    0          0     3,942      649d034+
srf_part-route-6         srf_part   global route -0.004    -0.004      +0.001    0          n/a   8,096      9107f78
srf_part-route-6         srf_part   final        +0.009    0.000       +0.002    0          0     8,106      9107f78
cs_switch-route-7        cs_switch  global route -0.014    -0.122      -0.001    0          n/a   3,924      9107f78
cs_switch-route-7        cs_switch  final        -0.016    -0.059      +0.006    0          0     3,956      9107f78
kangaroo_srf-cts-4       top        clock tree   -0.430    -60.9       +0.009    n/a        n/a   4,736      3120380
kangaroo_srf-place-5     top        detail place -0.258    -21.6       -0.029    n/a        n/a   4,209      f80c853
kangaroo_srf-cts-5       top        clock tree   -0.336    -39.5       +0.010    n/a        n/a   4,752      f80c853
kangaroo_srf-route-5     top        global route -0.215    n/a         n/a       2,942      n/a   n/a        f80c853
kangaroo_srf-place-6     top        detail place -0.383    -28.0       -0.029    n/a        n/a   4,487      2dbac08
kangaroo_srf-route-6     top        global route -0.209    n/a         n/a       12,174     n/a   n/a        2dbac08
kangaroo_srf-place-7     top        detail place -0.169    -25.3       -0.028    n/a        n/a   4,392      486e6ad
kangaroo_srf-cts-7       top        clock tree   -0.226    -44.0       -0.006    n/a        n/a   5,067      486e6ad
kangaroo_srf-route-7     top        global route -0.212    -52.3       -0.023    10,930     n/a   5,449      486e6ad
kangaroo_srf-place-8     top        detail place -0.098    -5.8        -0.028    n/a        n/a   4,521      7f762b1
kangaroo_srf-cts-8       top        clock tree   -0.050    -5.4        +0.009    n/a        n/a   5,117      7f762b1
kangaroo_srf-route-8     top        global route -0.059    -6.6        -0.011    4,543      n/a   5,564      7f762b1
kangaroo_srf-route-8     top        final        -0.198    -37.7       -0.058    n/a        121   5,564      7f762b1
kangaroo_srf-cts-9       top        clock tree   -0.070    -7.9        -0.020    n/a        n/a   5,230      789cffd
kangaroo_srf-route-9     top        global route -0.086    -16.7       -0.018    4,712      n/a   5,671      789cffd
cs_switch-route-8        cs_switch  final        +0.003    0.000       +0.004    0          0     3,930      2d62714
srf_part-route-7         srf_part   final        +0.014    0.000       +0.001    0          0     8,108      2d62714
srf_part-route-8         srf_part   final        +0.015    0.000       +0.001    0          0     8,108      2d62714
kangaroo_srf-cts-10      top        clock tree   -0.036    -2.3        +0.010    n/a        n/a   5,154      0310176
kangaroo_srf-route-10    top        global route -0.059    -8.0        +0.011    5,989      n/a   5,640      0310176
kangaroo_srf-route-10    top        final        -0.185    -30.0       -0.057    n/a        65    5,640      0310176
cs_switch-route-9        cs_switch  final        +0.003    0.000       +0.004    0          0     3,930      35fcc85
srf_part-route-9         srf_part   final        +0.015    0.000       +0.001    0          0     8,108      35fcc85
kangaroo_srf-cts-11      top        clock tree   -0.057    -4.6        +0.010    n/a        n/a   6,175      424da83
kangaroo_srf-route-11    top        global route -0.111    -16.1       +0.014    681        n/a   6,792      2d9dd1d
kangaroo_srf-route-11    top        final        -0.260    -60.2       -0.071    n/a        24    6,792      2d9dd1d
kangaroo_srf-route-12    top        ECO, final   -0.265    -27.8       -0.083    n/a        6     6,995      3bd1e51
kangaroo_srf-cts-13      top        clock tree   -0.120    -10.2       -0.023    n/a        n/a   6,247      4eff076
kangaroo_srf-route-13    top        global route -0.127    -26.8       +0.011    1,018      n/a   6,858      4eff076
kangaroo_srf-place-14    top        detail place -0.137    -20.7       -0.028    n/a        n/a   5,258      385f6ae
kangaroo_srf-cts-14      top        clock tree   -0.121    -35.1       -0.016    n/a        n/a   5,918      385f6ae
kangaroo_srf-route-14    top        first route  -0.164    -34.7       -0.011    0          n/a   n/a        385f6ae
kangaroo_srf-place-15    top        detail place -0.120    -20.3       -0.028    n/a        n/a   5,278      94fa5f4
kangaroo_srf-cts-15      top        clock tree   -0.190    -23.4       -0.013    n/a        n/a   5,978      94fa5f4
kangaroo_srf-route-15    top        first route  -0.160    -27.4       -0.021    0          n/a   n/a        94fa5f4
kangaroo_srf-route-15    top        global route -0.148    -22.3       +0.007    0          n/a   6,663      94fa5f4
kangaroo_srf-route-16    top        global route -0.147    -22.0       +0.001    0          n/a   6,411      b3bfcf0
kangaroo_srf-route-16    top        final        -0.210    -47.9       -0.040    n/a        127   6,411      b3bfcf0
kangaroo_srf-route-17    top        first route  -0.121    -30.4       +0.001    0          n/a   n/a        c1ddef6
kangaroo_srf-route-17    top        setup repair -0.119    -22.9       n/a       n/a        n/a   n/a        c1ddef6
kangaroo_srf-route-18    top        balance      -0.155    -32.0       -0.009    0          n/a   5,980      e23b450
kangaroo_srf-route-18    top        global route -0.125    -23.4       -0.021    0          n/a   6,390      e23b450
kangaroo_srf-route-18    top        final        -0.201    -32.8       -0.023    n/a        47    6,390      e23b450
kangaroo_srf-place-19    top        repair       -0.139    -9.9        n/a       n/a        n/a   n/a        e23b450
kangaroo_srf-place-20    top        detail place -0.120    -20.3       -0.028    n/a        n/a   5,262      b44f70b
kangaroo_srf-route-20    top        balance      -0.270    -82.1       -0.009    0          n/a   n/a        b44f70b
kangaroo_srf-route-20    top        global route -0.144    -68.8       -0.008    0          n/a   6,383      b44f70b
kangaroo_srf-route-21    top        final        -0.199    -29.0       +0.003    n/a        62    6,414      bdcab19
kangaroo_srf-cts-22      top        clock tree   -0.304    -54.7       -0.049    n/a        n/a   6,157      bdcab19
kangaroo_srf-cts-22      top        balance      -0.316    -55.0       -0.058    0          n/a   n/a        bdcab19
cs_switch-route-10       cs_switch  final        +0.003    0.000       +0.004    0          0     3,930      21699e0
srf_part-route-10        srf_part   final        +0.015    0.000       +0.001    0          0     8,108      21699e0
kangaroo_srf-route-23    top        clock tree   -0.190    -31.9       -0.013    n/a        n/a   5,955      21699e0
kangaroo_srf-route-23    top        balance      -0.122    -29.9       -0.009    0          n/a   5,946      21699e0
kangaroo_srf-route-23    top        global route -0.119    -20.8       -0.009    0          n/a   6,356      21699e0
kangaroo_srf-place-24    top        detail place -0.397    -24.4       -0.028    n/a        n/a   5,275      9694985
kangaroo_srf-place-24    top        clock tree   -0.261    -4.0        -0.006    n/a        n/a   5,960      9694985
kangaroo_srf-route-23    top        ECO, final   -0.224    -24.3       -0.012    n/a        34    n/a        21699e0
srf_part-route-11        srf_part   final        +0.015    0.000       +0.001    0          0     8,108      1c184f6
cs_switch-route-11       cs_switch  final        +0.003    0.000       +0.004    0          0     3,930      1c184f6
kangaroo_srf-route-25    top        detail place -0.120    -20.3       -0.028    n/a        n/a   5,262      1c184f6
kangaroo_srf-route-25    top        clock tree   -0.190    -31.9       -0.013    n/a        n/a   5,955      1c184f6
kangaroo_srf-route-25    top        balance      -0.122    -29.9       -0.009    0          n/a   5,946      1c184f6
kangaroo_srf-place-24    top        detail place -0.397    -24.4       -0.028    n/a        n/a   5,275      9694985+
kangaroo_srf-place-24    top        balance      -0.183    -3.6        -0.015    0          n/a   5,952      9694985+
kangaroo_srf-route-26    top        detail place -0.114    -21.8       -0.028    n/a        n/a   5,301      bfed6bd
kangaroo_srf-route-26    top        clock tree   -0.054    -1.4        -0.013    n/a        n/a   5,991      bfed6bd
kangaroo_srf-route-26    top        balance      -0.095    -4.4        -0.007    0          n/a   5,972      bfed6bd
kangaroo_srf-route-26    top        first route  -0.079    -2.7        -0.008    0          n/a   n/a        bfed6bd
kangaroo_srf-route-27    top        first route  -0.079    -2.7        -0.008    0          n/a   n/a        bfed6bd
srf_part-route-12        srf_part   final        +0.012    0.000       +0.005    0          0     8,145      194ae4d
cs_switch-route-12       cs_switch  final        +0.004    0.000       +0.005    0          0     3,927      194ae4d
kangaroo_srf-route-28    top        detail place -0.120    -21.0       -0.033    n/a        n/a   5,300      17fa5c3
kangaroo_srf-route-28    top        clock tree   -0.054    -1.7        -0.010    n/a        n/a   5,998      17fa5c3
kangaroo_srf-route-28    top        first route  -0.068    -1.1        -0.018    0          n/a   n/a        17fa5c3
kangaroo_srf-route-28    top        balance      -0.065    -1.1        -0.013    0          n/a   5,981      17fa5c3
kangaroo_srf-route-28    top        global route -0.222    -0.7        -0.029    44         n/a   6,401      17fa5c3
kangaroo_srf-route-28    top        detail route -0.219    -65.7       -0.047    n/a        15    6,401      17fa5c3
srf_part-route-13        srf_part   final        +0.009    0.000       +0.004    0          0     8,128      8dd02dc
cs_switch-route-13       cs_switch  final        +0.003    0.000       +0.005    0          0     3,930      8dd02dc
kangaroo_srf-route-29    top        detail place -0.165    -2.7        -0.033    n/a        n/a   5,297      8dd02dc
kangaroo_srf-route-29    top        clock tree   -0.115    -1.6        -0.009    n/a        n/a   5,957      8dd02dc
kangaroo_srf-route-29    top        balance      -0.070    -2.0        -0.013    0          n/a   5,960      8dd02dc
kangaroo_srf-route-29    top        first route  -0.070    -1.8        -0.014    0          n/a   n/a        8dd02dc
kangaroo_srf-route-29    top        global route -0.021    -0.7        -0.023    0          n/a   6,376      8dd02dc
kangaroo_srf-route-29    top        detail route -0.180    -10.2       -0.033    n/a        100   6,376      8dd02dc
kangaroo_srf-route-29    top        final        -0.217    -7.6        +0.008    n/a        100   6,397      8dd02dc
kangaroo_srf-route-30    top        detail place -0.119    -2.1        -0.033    n/a        n/a   5,321      1f90801
kangaroo_srf-route-30    top        clock tree   -0.111    -1.0        -0.019    n/a        n/a   6,024      1f90801
kangaroo_srf-route-30    top        balance      -0.082    -2.9        -0.013    0          n/a   6,012      1f90801
kangaroo_srf-route-30    top        first route  -0.153    -33.4       -0.016    0          n/a   n/a        c0eef13
srf_part-route-14        srf_part   final        +0.008    0.000       +0.003    0          0     8,128      7c8fd85
cs_switch-route-14       cs_switch  final        +0.004    0.000       +0.005    0          0     3,927      7c8fd85
kangaroo_srf-route-31    top        detail place -0.125    -2.6        -0.033    n/a        n/a   5,318      7c8fd85
kangaroo_srf-route-31    top        clock tree   -0.114    -1.0        +0.001    n/a        n/a   5,962      7c8fd85
kangaroo_srf-route-32    top        clock tree   -0.119    -1.3        +0.010    n/a        n/a   5,907      a735c96
kangaroo_srf-route-32    top        first route  -0.078    -0.9        +0.007    0          n/a   n/a        a735c96
kangaroo_srf-route-32    top        balance      -0.082    -1.5        -0.004    0          n/a   5,921      a735c96
kangaroo_srf-route-33    top        balance      -0.082    -1.5        -0.011    0          n/a   5,921      e3e987e
kangaroo_srf-route-33    top        first route  -0.136    -23.9       -0.010    0          n/a   n/a        e3e987e
kangaroo_srf-route-33    top        global route -0.189    -12.5       +0.000    36         n/a   6,540      e3e987e
======================== ========== ============ ========= =========== ========= ========== ===== ========== ===========

Records
-------

- ``srf_part-fp``: the SRAM row routes at floorplan (DR-8) (record: srf_part global route at floorplan).
- ``*-place-1`` and ``*-place-2``: the scan enable and the partition reset set the worst paths (record:
  First placement of the partitions).
- ``*-place-3``: the outline grows to 771 rows after the read-buffer tail registers (record:
  Partitions after the read-buffer tail).
- ``*-place-4``: stream buffers at three lines, ``srf_part`` 221.67 um tall (record: Partitions at
  a stream-buffer depth of three).
- ``kangaroo_srf-fp`` and ``kangaroo_srf-place-1``: the top's trunk, route and placed timing miss
  (record: First floorplan and placement of the top).
- ``srf_part-route-m5``, ``*-route-1``: the partitions' M6, their routed ECO and their first full
  sign-off (records: Partition routing layers and the top's M6; Routed partitions and their ECO;
  First sign-off of every level).
- ``kangaroo_srf-place-2``, ``kangaroo_srf-cts-1``, ``kangaroo_srf-route-1`` and
  ``kangaroo_srf-route-2``: the top's seeded placement, scan joins, own clock tree and first
  route (record: The top from placement to its tree).
- ``kangaroo_srf-route-2`` (flat): the first flat timing of the routed hierarchy, with the
  partitions of runs ``*-route-1`` (record: Flat timing of the first routed hierarchy).
- ``*-route-2`` to ``*-route-5`` of the partitions: drop under the clock buffers, hold margins and
  the ``scan_en`` tree (record: Partition drop, hold and the scan_en tree).
- ``kangaroo_srf-place-3``, ``kangaroo_srf-cts-2`` and ``kangaroo_srf-route-3``: the global
  router's copy of the partitions' M6 obstruction onto M7, the column's logic and the channel
  beside it, the sequencer registers and the scan joins (record: The top's global route over the
  SRAM rows, and its placement).
- ``kangaroo_srf-route-3`` (full sign-off run), ``kangaroo_srf-place-4``, ``kangaroo_srf-cts-3`` and
  ``kangaroo_srf-route-4``: the register port's test clock, repeaters on the fanout trees, slew
  and hold margins, the PLL's VSS bumps and the column taps (record: The top's test clock, slew,
  drop and hold).
- ``kangaroo_srf-cts-4`` to ``kangaroo_srf-route-7``: the extracted clock trunk broken down, the
  express line, and three rebuilds of the top with the copies kept apart, the reset release and
  the registered memory port (record: The top's clock trunk, command copies and global route).
- ``kangaroo_srf-route-4`` (reports): the PLL configuration's slack, the phase of ``core_clk_out``
  to the port registers and a plain picture of the routed top (record: PLL configuration,
  forwarded clock and layout picture of the routed top).
- ``srf_part-route-5`` and ``cs_switch-route-6``: where the hold cells of ``cs_switch`` came from,
  the port budgets' reference register, hold fixed last by the ECO, and the fanout trees cut by
  span (record: Partition hold cells, input hold and the fanout trees' spans). Their commit
  649d034+ is the flow of commit 9107f78 on the RTL of commit 649d034.
- ``srf_part-route-6`` and ``cs_switch-route-7``: both partitions rebuilt in the build cache with
  the final flow and the RTL of the reset release and memory port (commit 9107f78), to GDS and
  views; figures are the flow's own extraction. ``srf_part-route-6`` gives SIGNOFF PASS (28
  checks, setup +8.5 ps, hold +2.1 ps) once its design description calls its reset asynchronous
  (commit 39aa668); sign-off was not run on ``cs_switch-route-7``.
- ``kangaroo_srf-place-8`` to ``kangaroo_srf-route-8``: the store lanes and output slices in the
  north channel, the first detailed route, extraction and full sign-off of the top on the new
  RTL, and how far the extracted clock tree lies from its estimate; ``kangaroo_srf-cts-9``, the
  tree balanced on the extracted wire figures (record: The store path in the north channel, and
  the first routed top on the new RTL).
- ``kangaroo_srf-route-8`` (views and budgets): the hand-off views of every level, the top's among
  them, and the partitions' port budgets measured in flat timing on the routed hierarchy (record:
  Hand-off views and partition budgets of the routed hierarchy).
- ``cs_switch-route-8``, ``srf_part-route-7`` and ``srf_part-route-8``: hold cells costed at their
  measured delays and the switch's reset budget; ``cs_switch`` gives SIGNOFF PASS, ``srf_part``
  missed only its slew limit on one flop-driven net, and with the ECO's slew step for any driver
  it gives SIGNOFF PASS (record: Measured hold cells and the switch's reset budget).
- ``kangaroo_srf-cts-10`` and ``kangaroo_srf-route-10``: the trunk's non-default rule, which had
  never been made, and the ``test_mode`` tree (record: The clock trunk's rule, and the nets across
  the partitions' edges).
- ``cs_switch-route-9`` and ``srf_part-route-9``: both partitions rebuilt by ``make`` in a fresh
  clone with an empty build folder, through sign-off with ``--record`` (SIGNOFF PASS, 27 and 28
  checks, 64 and 105 minutes from the clone to the verdict at 4 threads). Their netlists and
  final reports are byte for byte those of route-8, so the flow repeats at a fixed thread count.
- ``kangaroo_srf-cts-11`` and ``kangaroo_srf-route-11``: the first top on both partitions' current
  flow, with the trunk at 0.16 um, ``core_clk_out``'s own tap, and ten extra rounds in the first
  global route, which took the nets across the partitions from 18 to none (record: The trunk at
  0.16 um, the forwarded clock's tap, and nets across the partitions).
- ``kangaroo_srf-route-12``: route-11's routed database through the top's first ECO, which kept
  the unchanged nets' wires and left four clock nets open, with a full sign-off; and
  ``kangaroo_srf-cts-13`` and ``kangaroo_srf-route-13``: the tree balanced on the trunk's extracted
  figures, judged at global route (record: The top's first ECO, and the trunk priced as
  extracted).
- ``kangaroo_srf-place-14`` to ``kangaroo_srf-route-16``: global placement without its
  timing-driven buffers, the cells over the partitions moved beside their nets, the sequencer's
  active-flag stages along the south channel, and the first global route with no overflow; the
  global route's hold repair to 20 ps, which ended in a crash of the global router (record: The
  top's cells beside their nets).
- ``kangaroo_srf-route-16`` (final) to ``kangaroo_srf-route-18``: route-16 routed and extracted,
  the global route's estimate of the 0.16 um trunk six times too fast, and the taps balanced again
  on a first global route (record: The trunk priced as extracted on the global route, and the
  taps balanced there). A "setup repair" row is the global route stage's own figure at the end of
  its setup repair; a "balance" row is the balance stage's, on its first route. Also
  ``kangaroo_srf-place-19``, a tree for ``mem_st_ready`` that made its path worse at detailed
  placement and was not committed, ``kangaroo_srf-place-20``, the fanout trees' slew, and
  ``kangaroo_srf-route-20``, place-20 through the global route.
- ``kangaroo_srf-route-21`` to ``kangaroo_srf-route-23``: route-18's routed database through the
  ECO stage (route-21), delay chains of inverters for the lockup latches, judged at the balance
  stage and not kept (cts-22), and the release run's levels (``cs_switch-route-10``,
  ``srf_part-route-10``, ``kangaroo_srf-route-23``), ``make -k signoff`` in a fresh clone with an
  empty build folder, and ``kangaroo_srf-place-24``, the store slices' last select, judged at the
  tree stage (record: The shift stage's inputs, the test clock and the lockup latches on the
  global route, and the release run).
- ``kangaroo_srf-route-23`` after its ECO, and ``srf_part-route-11``, ``cs_switch-route-11`` and
  ``kangaroo_srf-route-25`` to ``kangaroo_srf-route-27``: the release run again from an empty build folder on commit 1c184f6
  (the partitions and route-25, stopped in its global route) and on commit bfed6bd (route-27),
  ``kangaroo_srf-place-24`` built again to test the balance stage's fix, and route-26, the beat
  valid's cone and the slices' last select at 4 threads (record: The beat valid's cone, the
  balance stage's crash, and the release run again).
- ``srf_part-route-12``, ``cs_switch-route-12`` and ``kangaroo_srf-route-28``: five design faults
  mended with their bench tests, both partitions signed off on the mended RTL, and the top to its
  balance stage with the busy flags' stage at the mean of its copies (record: Five design faults,
  and every level laid out again).
- ``kangaroo_srf-route-28`` routed: slew repair at global route left a 220 um wire
  at -222 ps, the detailed route at 12 threads, sign-off's timing on its database before the ECO, and
  the ECO's step for long wires, stopped in its reroute (record: The mended top, routed).
- ``srf_part-route-13``, ``cs_switch-route-13`` and ``kangaroo_srf-route-29``: index reads served
  oldest first, both partitions built again and signed off, and the top through its detailed
  route with sign-off's timing and routing on it before the ECO (record: Index reads oldest
  first, and every level laid out again).
- ``kangaroo_srf-route-29`` through its ECO, final stage and views, its full sign-off, flat
  timing and clock-tree check, the beat control's mask kept apart in synthesis (commit 1f90801),
  and ``kangaroo_srf-route-30`` on it (record: The top's ECO, its sign-off, and the beat
  control's own mask).
- ``srf_part-route-14``, ``cs_switch-route-14``, ``kangaroo_srf-route-31`` and ``-32``: every
  level built again from an empty build folder, and the top's tree fed at its middle, with its
  port taps balanced at both corners, to its balance stage (record: The top's clock tree fed at
  its middle).
- ``kangaroo_srf-route-33``: the lockup latches' clock slew read on up-to-date timing at the
  balance stage, and the global route stage on the tree fed at its middle (record: The top's
  clock tree fed at its middle).
