Five design faults, and every level laid out again
==================================================

Five faults were found by driving the top and ``srf_part`` at their pins against the interface.
Commit 6abf03e mends each at its cause, and commits bdd10ef and 194ae4d add the bench's tests.
This record gives each test before and after its mend, and the first layout of every level on
the mended RTL. The build folders of earlier sessions were gone, so every level was built from
synthesis in an empty build folder (a link to ``/var/cache``), at the flow's thread counts.

The faults and their tests
--------------------------

Each bench test was written from the interface's rules at the pins, and each fails on commit
2aedf25 and passes on 6abf03e (``scripts/bench_probes.sh --rtl`` on a copy of 2aedf25's RTL):

.. code-block:: text

   conditional   BENCH FAIL 16464.9 ns cycle 18194: cl0_cr_data is f98f7df7, expected b90970f2
   index         BENCH FAIL 8265.8 ns cycle 8970: kind 2 of 168 records at line 38: not done 200
                 cycles after its last record, with index reads on its last lines' sub-bank
   lock_loss     BENCH FAIL 56506.6 ns cycle 32418: value already loaded, then a new one:
                 seq_ready still low 5000 ns after PLL_CONFIG = 000a was written, PLL_STATUS 00000006

- A conditional read served the switch from every engine with ``read_cond`` and ``busy`` set.
  In the cycle in which a START reaches an engine, ``busy`` is already set while ``read_cond``
  and the buffer still hold the previous stream, so a buffer whose last stream was conditional
  ORed its stale head into the record and was popped as well. The switch side now leaves an
  engine out in its START cycle and adds only valid heads. The ``conditional`` run starts a
  sequential read on such a buffer at 32 offsets into a 2,048-record conditional read on
  another, with the clusters requesting every cycle or every other cycle, and checks every record
  of both streams.
- PLL control waited for lock after its 32 cycles with no other exit. The PLL reacquires only on
  a change of its sampled configuration, so a write of the value already on the bus, or of one
  that does not lock, never ended, and every later write waited behind it. The wait now also
  ends on a newer value. The ``lock_loss`` run moves the reference to 8.4 ns, writes 0x0009 and
  then 0x000A, and requires the core out of reset within 5 us (386 ns on 6abf03e); it then
  replaces a value during its relock wait, after moving the reference back.
- A write buffer's line turned urgent only on its count of free places. Once the stream had
  closed the count stopped falling, so the last lines and the partial line's merge read kept their
  slack, and the arbiter gives a line with slack its sub-bank only when no index read waits there.
  A full load lane lost its urgency the same way, through a forecast that wrapped from 0 to 31.
  A closed buffer's lines are now urgent, and the forecast compares without a subtraction. The
  ``index`` run ends streams of kinds 2, 4 and 5 one record into a line (8 x (4m + 1) records, m
  of 2, 5, 12 and 20) with both index ports of every cluster on that sub-bank every cycle, and
  fills a load lane under the same reads. On 6abf03e each stream is done 15 to 39 cycles after
  its last record, and the lanes' lines are written, against 11 of 12 streams not done after 200
  cycles on 2aedf25.
- At a stream depth of 2 a conditional read's refills can miss the 11 cycles that the interface
  allows. ``srf_bank`` now stops the elaboration at any depth but 3, and ``make stream-depth``
  elaborates ``srf_part`` at depths 1 to 4 in Verilator. On 2aedf25's RTL it fails with "depth 1
  elaborates", and its planted cases (no refusal, a refusal of every depth, no sources) fail.
- The crossing into the register port's read data named ``_*`` besides the response flops, which
  admits every register with a generated name. The response flops are now kept by name in
  synthesis, and both top configurations name them alone; the early configuration also drops a
  ``clk_core`` source of the synchronizer entry. ``make crossing-names`` holds every crossing name
  of both configurations to a fixed prefix and to a match in the top's netlist, and fails on
  2aedf25's early configuration ("crossing 7 from _*: matches generated names"). Sign-off's
  crossing check passes 13 of 13 on the top's placed database of this run (``--only crossings -D
  stage=detail``).

The three new tests joined the ``conditional``, ``index`` and ``lock_loss`` runs, since sign-off
takes at most 12 runs ("bench/runs: 15 runs (at most 12)" in CI on bdd10ef). Sign-off's bench,
coverage and mutants pass at every level on 194ae4d (CI, 26 of 26 steps). The top's one surviving
mutant is the one listed before, ``srf_arbiter.sv:80``.

The partitions
--------------

``make -k -j2 signoff-cs_switch signoff-srf_part`` from synthesis, 4 threads each, beside CI and
the bench work:

.. code-block:: text

   cs_switch-route-12   SIGNOFF PASS cs_switch: 28 passed (setup +4.1 ps, hold +5.0 ps), 23:03
   srf_part-route-12    SIGNOFF PASS srf_part: 29 passed (setup +12.2 ps, hold +5.2 ps), 00:12

``cs_switch``'s RTL and flow are those of run ``cs_switch-route-11`` (+2.8 ps, +4.5 ps, 3,930.2
um2), and its netlist has the same 22,370 cells, but its layout differs (3,927.1 um2). The cause
was not looked into. ``srf_part`` has 8,144.7 um2 of cells (route-11: 8,108.1) and 55,060 cells
after synthesis (54,835).

The top
-------

Run ``kangaroo_srf-route-28`` takes the top from synthesis on these partitions at 8 threads.
The partitions' busy flags now meet at the mean of their copies (commit 17fa5c3): at placement
``busy_mid_q`` stood at x 755 um beside the column, 665 um from ``u_srf0``'s copy at x 88 um, and
with the change it stands at x 378 um in the south channel. On the placement estimate at SS:

.. code-block:: text

                                route-26 (bfed6bd, 4 threads)   route-28 (17fa5c3, 8 threads)
   detailed placement           -114 ps, -21.8 ns               -120 ps, -21.0 ns
   tree stage                   -54 ps, -1.4 ns                 -54 ps, -1.7 ns
   balance stage, first route   -111 ps, -2.4 ns                -68 ps, -1.1 ns, no overflow
   balance stage                -95 ps, -4.4 ns, 270 endpoints  -65 ps, -1.1 ns, 103 endpoints
   registers at SS              668.2 ps mean, 34.2 ps skew     672.1 ps mean, 41.3 ps skew
   skew at FF                   126.2 ps                        115.5 ps
   worst clock pin slew         45.0 ps                         47.8 ps

The busy path has left the worst paths. The worst now end in the stream control's ``fire_q``,
``idle_q`` and ``count_q`` registers (``fire_q[0][9]`` -64.8 ps). The lockup latches' falling
edges stand at 703.8 to 733.6 ps beside the flip-flops' 685.7 to 731.8 ps. The global route
started at 01:11; its detailed route, ECO, views and the top's sign-off have not run in this
session, so no top on the mended RTL has a routed database or a sign-off result yet.
