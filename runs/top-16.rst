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
