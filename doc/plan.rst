Kangaroo-SRF plan
=================

Kangaroo-SRF is the stream register file (SRF) and conditional-stream switch of a camera SoC's
media stream processor. Eight arithmetic clusters run one kernel in lockstep, and each owns an
SRF bank of 4,096 records of 32 bits held in four 256x128 SRAMs. The switch packs and unpacks
conditional streams so that they stay striped across the eight banks. We build the design in
ASAP7 and close it at 1.125 GHz (0.8889 ns) at the SS corner (0.63 V, 100 C). Its ports,
registers and protocols are defined in the Kangaroo-SRF interface. Sizes below come from the
flow's synthesis and floorplan reports where they exist, and figures marked as estimates do not.

Levels
------

The design is hardened in three levels. The partitions carry no parameter overrides and do not
know their position, so the top places four identical copies of ``srf_part`` and tells each lane
its bank number.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
     - planned cells
     - synthesized cells
   * - top
     - ``kangaroo_srf``
     - 1
     - PLL (``u_pll``), descriptor table, memory and register ports, PLL control, clocks and
       resets
     - 11,000
     - about 21,200
   * - SRF partition
     - ``srf_part``
     - 4 (``u_srf0`` to ``u_srf3``)
     - two banks, eight SRAMs
     - 23,000 each
     - about 47,100 each at D = 2
   * - switch partition
     - ``cs_switch``
     - 1 (``u_switch``)
     - compaction and expansion for the eight lanes
     - 20,000
     - 22,370

The planned counts were estimates, and the synthesized counts are those of the flow's
synthesis, with ``srf_part`` at stream-buffer depth 2 (commit 42590b1, run ``srf_part-place-3``). The PLL is a black box (``srf_pll``) from the analog team with views that we write
ourselves.

Most of the difference comes from four places:

- ASAP7 has no flop with an enable, so every register that holds its value needs a mux in front
  of it as well.
- The top's store skid lanes hold 8 entries of 32 bits for each of the eight banks.
- Every cluster read buffer keeps a 64-bit tail register (commit 53eccd6), 384 flops in a
  partition.
- The stream buffers are now 3 lines deep (commit f203289, see Stream-buffer depth), which adds
  1,024 stream-buffer flops and 256 load-lane flops to a partition. The flow's count at D = 3
  is not recorded yet. A quick Yosys map at D = 3 before buffering gave about 42,000 cells, which
  is not comparable with the flow's counts.

The locked limits give 46,000 cells for ``srf_part``, 40,000 for ``cs_switch`` and 22,000 for
the top. These are the specification's planned sizes for its size check, which fails a synthesized
count above 1.5 times them. The outlines follow the synthesized cells.

RTL freeze
----------

The RTL of every level is frozen at commit dce09b2, after the first full pass of the flow. From
here on an RTL change needs a reason from a report, a review finding or a failing test, and its
commit says which.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 6566d30
     - the reset synchronizer keeps its flops (``(* keep *)``)
     - synthesis merged ``seq_ready``'s synchronizer with the register target's, which was placed
       in the logic column 750 um from its west-edge pin (output path -157 ps placed, -165 ps
       routed, run ``kangaroo_srf-route-2``)
   * - (this change)
     - every register stage placed for distance is kept (``srf_pipe``, the status and tap-sum
       stages, the transfer taps), and the top's synthesis checks that none is merged
     - the worst setup path of the top starts at ``u_cmd_switch.q[5]`` and ends at
       ``u_srf0/cmd_length[5]``, 750 um away, because synthesis had merged the five command copies
       into one flop (setup -364 ps at the top and -566 ps flat, run ``kangaroo_srf-route-4``)
   * - proposed
     - one release pipeline from the column's reset synchronizer to every group of core
       registers (section Reset release), not built before its review
     - recovery -316 ps at ``seq_ready``'s synchronizer, whose clear comes from a gate in the
       logic column 775 um away (run ``kangaroo_srf-route-4``), and review finding C-5
   * - proposed
     - memory port with ``mem_ld_valid`` and ``mem_ld_data`` ending in pin registers, and output
       registers that drive only their pins (section Memory port), not built before its review
     - setup -210 ps at TT and -122 ps at FF from ``mem_ld_valid``, and -129 ps on the
       ``mem_st_last`` output (run ``kangaroo_srf-route-4``), and review findings C-3 and C-4

Clocks and modes
----------------

The PLL multiplies the 125 MHz reference by nine, and its output clocks everything except the
register port and PLL control. The register port runs on its own 200 MHz clock, asynchronous to
the core, and PLL control runs on the reference. The clock names, the resets, the lock gate and
the reconfiguration sequence are given in the Kangaroo-SRF interface, section Clocks, resets and
modes.

There are two modes. In ``func`` the PLL clocks the core. In ``shift``, ``test_clk`` at 100 MHz
replaces the core and register clocks through wrapped clock muxes after the PLL. A partition sees
one clock port, ``clk``, which is ``clk_core`` in ``func`` and ``clk_test`` in ``shift``.

Every clock is timed with 27 ps of setup uncertainty (PLL jitter included) and 8 ps of hold
uncertainty, with 5% OCV. The SRAMs have a typical view only, so they take a 10% derate and
every figure that depends on them is an estimate. The PLL has slow, typical and fast views of our
own (commit 8fdf55b).

Sizes
-----

The outlines come from the synthesized cells and the specification's utilization at RTL freeze,
which counts macro and cell area together. We size each partition from the cell area of its scan
netlist, after the scan flops are swapped in, and count the tap cells as well.

=========================== =============================== ====================
item                        srf_part (D = 2)                cs_switch
=========================== =============================== ====================
synthesized cells           47,144                          22,370
cell area after scan swap   6,589 um²                       3,551 um²
SRAM area                   8 x 16.72 x 84 um = 11,236 um²  none
utilization target          52%                             50%
outline                     165.984 x 209.250 um            34.416 x 209.250 um
=========================== =============================== ====================

The width of ``srf_part`` is set by its SRAM row. The eight SRAMs stand along the north edge as
four mirrored pairs, and each pair faces a shared pin channel of 8 um, because every SRAM pin is on
its west edge on M4. The row is therefore 4 x (2 x 16.72 + 8) = 165.76 um wide, which we round up
to 3,458 M5 pitches (165.984 um) so that the mirrored copies land on track.

The height follows from the area. The SRAMs, the scan netlist's cells and the taps
(11,236 + 6,589 + 137 um²) at 52% need 771 rows of 0.27 um, and four more rows (1.08 um) under the
south-edge pins keep rails and straps away from them, which gives 209.250 um (commit 42590b1,
run ``srf_part-place-3``). The switch is as tall as the partitions. Its width is the cell area of
its scan netlist at 49.6% of the core, in whole M5 pitches, because its taps take about 0.4%.

The SRAM row takes the top 84 um of the partition, which leaves about 166 x 125 um for the bank
logic, the south-edge pins, the 268 switch pins on the side edge and the hold buffers of the SRAM
inputs.

Whenever the synthesized count moves, the outline is recomputed by the same rule at the same
width. The stream buffers at D = 3 (commit f203289) add cells, so both partitions will grow taller
than 209.250 um, and the final heights are those of the flow's floorplan reports.

Floorplan
---------

The die is long and low because about 2,400 cluster pins share its south edge. The SRF partitions
stand in a row, each directly above its two clusters' pins, with the switch between ``u_srf1``
and ``u_srf2``. ``u_srf2`` and ``u_srf3`` are mirrored (MY) so that their switch-facing edge points
toward the switch, which reverses their lanes. The PLL sits in the northeast corner with its full
8 um ring inside the die, and the column below it is the top's logic region.

The top's floorplan script computes the die from the partition abstracts. It leaves a 6 um
margin on the west, 12 um channels between the blocks and between ``u_srf3`` and the logic
column, a south channel of 10.080 um and a north channel of 11.840 um, and puts the PLL ring
against the north and east die edges. With the partitions at 221.670 um the result is the
following (build report of the top floorplan, flow at commit 6566d30).

=========== =========== ================ ===========================
instance    orientation origin (um)      clusters on lanes 0 and 1
=========== =========== ================ ===========================
u_srf0      R0          6.000, 10.080    0, 1
u_srf1      R0          183.984, 10.080  2, 3
u_switch    R0          361.968, 10.080
u_srf2      MY          406.440, 10.080  5, 4
u_srf3      MY          584.424, 10.080  7, 6
u_pll       R0          770.448, 205.590
=========== =========== ================ ===========================

The die is then 818.448 x 243.590 um. Its height is the partition height plus the two channels,
so it grows with the partitions at D = 3. The kit's M4 and M5 tracks start at 0.012 um with a
pitch of 0.048 um. An unmirrored copy therefore needs an x origin that is a multiple of
0.048 um, a mirrored copy an odd multiple of 0.024 um, and every copy a y origin that is a
multiple of 0.048 um.

The channel between ``u_srf3`` and the column was first 6 um. Every net between the column and
the north channel passes it, since the PLL ring closes the column's top, and the placer filled it
with the column's own logic, which synthesis leaves unnamed and so outside the column's region.
That corner held most of the top's detailed-route markers (run ``kangaroo_srf-route-2``). The
channel is now a full 12 um, and the column's unnamed logic joins its region before placement
(runs/top-3.rst).

Partition pins
~~~~~~~~~~~~~~

The cluster ports, the memory lanes, the command bus, status, reset and scan are on the south edge
on M5. The switch interface is on the switch-facing side edge on M4, below the SRAM row. The
clock pin is on the north edge above the third pair's pin channel, because a pin channel is the
only way from the north edge to the logic. That is about 21 um east of the partition's centre
line in its own frame, which puts the pin of every copy on the side toward the die centre. No
other signal crosses the SRAM row.

The memory-side registers sit in the north channel under their pins, above the bank that each
32-bit slice serves. Their nets to the partition run on M7, which the partitions leave free, down
over the partition to its south-edge pins. Side-edge memory pins would have put 136 more nets into
channels that already carry a neighbour's switch traffic. The memory handshakes, which steer all
eight slices, sit on the north edge above the switch, in the middle of the slices' span.

Below its SRAM row a partition keeps M6 to its power straps, and so does the switch over its whole
area (review finding DR-19). The abstract obstructs M1 to M5 whole, with the M4 and M5 obstructions
0.25 um short of the edges that carry pins, and M6 only above the row. The top therefore routes
across the partitions' logic on M6 between their straps, and on M7 everywhere, which takes the
horizontal traffic out of the 12 um channels.

Channels
~~~~~~~~

A 12 um channel offers 250 tracks on M4 or M5 and 187 on M6 or M7. We count 70% of them as usable,
because the channels also hold cells, power and the clock, which gives about 300 tracks in each
direction.

.. list-table::
   :header-rows: 1

   * - gap
     - between
     - width (um)
     - main traffic
   * - west margin
     - die edge and ``u_srf0``
     - 6
     - power
   * - A
     - ``u_srf0`` and ``u_srf1``
     - 12
     - 268 switch nets of ``u_srf0``, vertical
   * - B
     - ``u_srf1`` and ``u_switch``
     - 12
     - 268 nets of ``u_srf1`` across, 268 of ``u_srf0`` vertical
   * - C
     - ``u_switch`` and ``u_srf2``
     - 11.976
     - mirror of B
   * - D
     - ``u_srf2`` and ``u_srf3``
     - 12
     - mirror of A
   * - E
     - ``u_srf3`` and the logic column
     - 12.040
     - the column's nets to the north channel
   * - north
     - partitions and the die's north edge
     - 11.84
     - memory-side registers, switch nets of ``u_srf0`` and ``u_srf3``, clock trunk
   * - south
     - the die's south edge and partitions
     - 10.08
     - command bus, status, sequencer, reset tree, scan
   * - logic column
     - under the PLL
     - 56.088
     - top logic and decap (not a channel)

The logic column is the one area of the top that is not a channel. The PLL with its ring is
46 um tall and 56 um wide, so it cannot stand in a 12 um channel. The column below it holds the
register port, the descriptor table, PLL control, the clock muxes and the reset synchronizers,
with decap in what is left.

The channel figures above were the plan with the partitions closed to M6. The first global route
of the top on such abstracts overflowed by 105,354 (run ``kangaroo_srf-fp``), since every
horizontal net of the top had to fit the channels. With M6 open over the partitions' logic, the
switch nets of ``u_srf0`` and ``u_srf3`` cross their neighbours directly at the height of the
switch pins.

We place the switch pins of the outer partitions high on the switch's side edges and those of the
inner partitions low. The route from ``u_srf0`` to the switch is then about 350 um (up channel A,
east along the north channel, a short way down channel B), and the inner partitions hop about
15 um across their channel.

Stream-buffer depth
-------------------

The stream-buffer depth D is the parameter that moves the partition size most. The specification
accepts 2 or 3 lines. D is 3 (commit f203289), the smallest depth at which the aligned workload
meets both of its bounds.

In the aligned workload the four streams of a bank start at lines 0, 256, 512 and 768 and walk
the sub-banks in lockstep, while both index ports read every cycle. A bank moves at most one line
read and one line write a cycle, so the three read buffers take turns on the read path. A read
buffer asks for a line when a slot is free and turns urgent when the records it holds or has in
flight no longer cover the SRAM round trip. Every cluster read buffer keeps the upper half of its
head line in a 64-bit tail register, so a line slot is free after its second record (commit
53eccd6).

At D = 2 the refill had no slack to spare. The three read buffers stayed at their urgent level,
and their urgent line reads took sub-banks from index reads. An index port returns its reads in
order, one a cycle, with 8 return tags, so every displaced read delays the later returns of its
port for good. The bench measured this as follows.

========================================== ============ ============ ============ ============
commit                                     seq_cycles   index_cycles cond_write   cond_read
========================================== ============ ============ ============ ============
dac2902, D = 2 with tail registers         1,024        1,109        128          128
f203289, D = 3                             1,024        1,024        128          128
bound                                      1,024        1,024        128          128
========================================== ============ ============ ============ ============

At D = 3 the read-path owner choice changed as well. A recent owner keeps the read path only when
no other reader forecasts a line, because an urgent owner that kept it after its grant left the
path idle one cycle in four. The memory load lane holds three lines at D = 3. With two, a sender
that stopped at three records of a partial line left five free places against the six that the
lane's ready rule needs, and a memory load hung.

====== =============== ============================ ==========================================
D      records held    stream-buffer flops per      result in the aligned workload
                                                    partition
====== =============== ============================ ==========================================
2      8               2,048                        ``index_cycles`` 1,109, over its bound
3      12              3,072                        every figure at its bound
====== =============== ============================ ==========================================

Stall look-ahead
----------------

A conditional read request reaches the switch about three cycles after the cluster pin (the pin
register in the partition, the partition's register toward the switch and the switch's input).
A stall reaches the sequencer about three cycles after the switch raises it, and the sequencer
needs one more cycle before the next request is held back. The loop from the switch's decision
back to its input is therefore 7 cycles, and the switch must look ahead by L = 8 records per lane.

With every cluster requesting, each lane gives at most one record a cycle. For example, if a
lane's refills stop at cycle t, the lane must still hold the seven records already requested on
their way in plus the one of cycle t. A refill from the bank's read stream buffer takes about four
cycles from ``ex_pop`` to the data, so each lane's expansion buffer holds L + 4 = 12 records. A
1,024-record conditional read then takes 128 cycles with no refill gap.

Stages placed apart
-------------------

Long runs of the top are cut by register stages along the channels. Where one stage feeds several
distant consumers, it is copied, with one copy beside each consumer's pins. The command bus has a
middle stage and then one copy for each partition and the switch, and the reset tree ends in one
leaf for each partition, the switch, the memory port, the stream controller and ``seq_ready``.
The copies of a stage share their input, so synthesis merged them into one flop. In the first
full pass one command flop (``u_cmd_switch``) fed every partition and the switch, and its path to
``u_srf0``'s command pins was 750 um long.

Every register placed for distance is therefore marked keep: ``srf_pipe``, the status and
tap-sum stages, the transfer taps, the reset synchronizers and the store slices' valid bits. The
top's synthesis fails when its netlist holds fewer flops of any kept register than the
elaborated RTL (``scripts/check_copies.py``, with a merged case under ``tests/cases``). The
top's synthesis went from 4,948 to 5,084 flops, which are the four command copies (128 flops) and
eight reset leaves that had been merged away.

The placement script gives each copy a region beside the pins that it feeds. Names are those of
the synthesized netlist, where ``p`` is the partition and the bit index follows the name.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - source
     - feeds
   * - ``u_cmd_mid.q``
     - 32
     - stream controller in the column
     - the five copies below and the memory port's command decode
   * - ``g_cmd_part[p].u_cmd_part.q``
     - 32 each
     - ``u_cmd_mid``
     - ``u_srf<p>/cmd_*`` on the partition's south edge
   * - ``u_cmd_switch.q``
     - 32
     - ``u_cmd_mid``
     - ``u_switch/cmd_*``
   * - ``u_reset_root.q``, ``u_reset_east.q``, ``u_reset_mid.q``
     - 1 each
     - core reset control
     - the leaves below
   * - ``u_reset_control.q``
     - 1
     - ``u_reset_east``
     - stream controller and the register target's synchronizer, in the column
   * - ``g_reset_part[p].u_reset_part.q``
     - 1 each
     - ``u_reset_mid``
     - ``u_srf<p>/rst_n``
   * - ``u_reset_switch.q``, ``u_reset_mem.q``, ``u_reset_ready.q``
     - 1 each
     - ``u_reset_mid``
     - ``u_switch/rst_n``, the memory port, ``seq_ready``'s synchronizer at the west edge
   * - ``g_tap[p].u_tap.lane0_q``, ``lane1_q``
     - 5 each
     - cluster pins of ``u_srf<p>``'s two lanes
     - ``g_tap[p].u_tap.sum``
   * - ``g_tap[p].u_tap.sum``
     - 10 each
     - the tap's lane registers
     - ``fire_mid_q``
   * - ``busy_part_q[p]``
     - 6 each
     - ``u_srf<p>/lane0_busy``, ``lane1_busy``
     - ``busy_mid_q``, then ``busy_east_q`` and the stream controller
   * - ``switch_status_mid_q``, ``switch_status_east_q``
     - 18 each
     - ``u_switch/busy``, ``cw_count``
     - the stream controller
   * - ``mem_status_east_q``
     - 33
     - memory port counters
     - the stream controller
   * - ``fire_mid_q``
     - 40
     - the four taps' sums
     - the stream controller
   * - ``u_active_east.q`` to ``u_active_pin.q``
     - 16 each
     - the stream controller, in that order (east, mid, centre, west, pin)
     - ``seq_active`` on the west edge
   * - ``u_stall_mid.q``, ``u_stall_pin.q``
     - 1 each
     - ``u_switch/stall``
     - ``seq_stall`` on the west edge

Reset release
-------------

This section is a proposal under review and is not built yet.

Today the core reset leaves the column's counter (``u_core_reset``) through a tree of three plain
flops on the gated clock, and ``seq_ready`` and the register target each have a synchronizer of
their own, cleared by the raw reset request. The clear of ``seq_ready``'s synchronizer is a gate
of ``core_request_n``, the counter's release and a tree leaf, which stands in the column 775 um
from the west edge, so recovery misses by 316 ps. A synchronizer beside each group would shorten
the path, but two synchronizers can release a cycle apart, and a conditional write sent in the
first cycle after reset would then be lost where ``u_srf0`` is still in reset (review finding
C-5).

We keep one synchronizer and the 64-cycle release count in the column. The count's release and
the request gate clear a root stage, and every group of core registers is reached from the root
through a release pipeline. Every stage is a non-scan flop with its D input tied high and an
asynchronous clear taken from the stage before it. A reset request clears the root, and the
clear ripples through every stage with no clock edge, so it also reaches every group while the
core clock is gated for a PLL relock. A release moves one stage a cycle. Every group's last stage
is at the same depth, so every group leaves reset at the same edge, and each stage's clear comes
only from the stage before it, at most about 250 um away, so no recovery path is longer than one
stage. The partitions register their reset at the pin, so their top-level leaf is one stage
shallower and their entry register is the last stage.

If the counter releases at edge R, every group's registers make their first update out of reset
at edge R + 6, and ``seq_ready`` rises at that edge, as it does now relative to the partitions.

.. list-table::
   :header-rows: 1

   * - group
     - reset
     - stages from the root
     - where the stages stand
   * - ``u_srf0`` to ``u_srf3``
     - ``rst_n`` pin
     - 3 in the top, then the partition's entry register
     - south channel at x of about 560 and 330 um, then beside each partition's pin (stages
       shared up to the point where the paths part)
   * - ``u_switch``
     - ``rst_n``
     - 4
     - south channel, the last beside the switch's pin
   * - memory port
     - ``rst_n``
     - 4
     - north channel, the last beside the port's control above the switch
   * - stream controller, register target
     - ``control_rst_n``, the target's reset
     - 4
     - logic column
   * - ``seq_ready``
     - the pin is the last stage
     - 5
     - south channel, then the west edge beside the pin

The tree has about 22 stages, against the 15 flops of today's tree and of the two synchronizers
that it replaces. Each stage is kept, which the synthesis check covers, and each stays off the scan
chains, as the synchronizers do. The minimum length of a reset pin stays 40 ns, because the
assertion no longer waits for the tree. A release takes one cycle more than today.

The tests are those of the review's finding C-5 and of every reset: each reset alone in
mid-traffic and at its minimum length, a loss of lock and a reconfiguration in mid-traffic, an
access at every cluster in the first cycle after ``seq_ready`` rises (a conditional write from all
eight clusters, a write stream record and an index read), and the reset sweeps across every
phase of a register access and of a PLL configuration load. Sign-off's recovery and removal
checks at SS and FF cover the stages.

Memory port
-----------

This section is a proposal under review and is not built yet.

Today ``mem_ld_valid`` enters the load control directly: the accepted beat updates the beat
count, the record count, the ready register and one valid register in each of the eight slices,
which span the north channel. That path misses by 210 ps at TT and still by 122 ps at FF, so it
is too long by placement and not by sizing. ``mem_st_last`` misses its output budget by 129 ps,
because its register also feeds the store control and is not placed at its pin.

Load side. ``mem_ld_valid`` ends in one register beside its pin, which takes ``mem_ld_valid``
and ``mem_ld_ready`` together, and ``mem_ld_data`` ends in a register under its pins in each
slice, as it does now. The accepted beat then updates the load control a cycle later, and a
second register in each slice passes the record and its valid to the partition. The ready
register is computed from registers beside it alone: the beat count, the accepted beat of the
cycle before and one credit flag for each lane. Since the count lags by one accepted beat, the
ready logic treats a ready cycle as a beat taken. With ``mem_ld_valid`` held high that is exact,
and after a cycle with no beat ready may stay low for one cycle near the end of a stream.

The credit flags are the load lanes' ready flags. They reach the ready register through two
stages, one above each bank and one beside the ready register, as today's pair and all stages
do. The round trip from a lane's flag to the last record at the partition pin is then five
cycles instead of four. A flag that falls in cycle t stops ``mem_ld_ready`` from cycle t + 3, a
beat accepted in cycle t + 2 is registered at the pin in t + 3 and in its slice in t + 4, and its
record is at the partition pin in cycle t + 4. The partition's load lane therefore raises its flag
only with seven free places instead of six (room for five more records, and two not yet
counted). The lane keeps its three lines of 12 places, so a sender that stops three records
into a line still leaves nine places and the lane never hangs on its own rule.

A beat accepted in the cycle of a STOP reaches the load lane in the same cycle as the STOP
itself, one cycle later than now. The load lane therefore applies a STOP one cycle late, so that
the beat is written before the partial line, as the interface requires.

Store side. ``mem_st_valid``, ``mem_st_last`` and ``mem_ld_ready`` each get a kept register that
drives its pin alone and is placed beside it, with the copies that the store and load control
read next to them. ``mem_st_data`` already starts in each slice's output register under its pins.
``mem_st_ready`` keeps driving each slice's hold select and the output stage's valid bits directly,
since a registered ``mem_st_ready`` would tell the slices a cycle late that a beat was taken, and
every beat would then be sent twice or the port would run at half rate (review finding C-3). Each
slice's output registers stand under their pins, at most about 365 um from the handshake pins.

The port's handshake is unchanged: a beat moves in a cycle in which valid and ready are both 1.
What changes at the ports is given in the Kangaroo-SRF interface. The change adds about 270
flops to the top (the second slice registers and the pin registers). None of the four bench
figures uses the memory port, and the bench must still show each at its bound.

The tests are a store with ``mem_st_ready`` held high and one with ready toggling every cycle,
each checked beat by beat (C-3), a load with ``mem_ld_valid`` held high while the lanes' line
grants are withheld by stream and index traffic on the same sub-banks (C-4), and a load STOP in a
cycle in which a beat moves. Sign-off's setup and output checks at SS and FF cover the paths.

Clock tree
----------

The PLL output drives one buffer just outside its ring, which keeps the pin load under 12 fF. The
clock mux and the lock gate follow in the logic column. The trunk then climbs to the north channel
and runs west on double-width M6 and M7 to a tap near the die centre, and balanced branches reach
each partition's clock pin and the top's own registers. Every partition builds its own tree, and
the top tree is balanced to the insertion in the partitions' timing views.

The longest leg runs from the PLL pin to the clock pin of ``u_srf0``, about 730 um. The delay
per micron is an estimate for repeated LVT buffers on M6 at SS. A double-width wire halves the
resistance and adds about a fifth to the capacitance, and since a repeated wire's delay scales with
the square root of the two, we expect about 0.77 times the default figure.

================================================== ====================
item                                               estimate
================================================== ====================
repeated wire, default width (0.38 to 0.44 ps/um)  277 to 321 ps
repeated wire, double width (0.29 to 0.34 ps/um)   213 to 247 ps
output buffer, clock mux and lock gate             about 75 ps
top insertion with 5% OCV, double width            about 300 to 340 ps
top insertion with 5% OCV, default width           about 370 to 415 ps
================================================== ====================

We give the top about 340 ps and each partition about 230 ps, which adds up to 570 ps against
the specification's 595 ps from the PLL pin and leaves 25 ps. The double-width trunk is
therefore required, and even then the high end sits at the top's budget. The bare trunk is timed
at floorplan before any other clock work. Clock cells are LVT, with SLVT where needed inside the
specification's 25% share, and ``set_wire_rc -clock`` gives the trunk layer.

Each partition builds its own tree (commit a80f3f9). The clock pin drives a port buffer, a root
and then levels of 4 and 16 buffers, and each leaf buffer drives at most 32 registers. The tree starts 84 um above the
logic and runs down the pin channel. The SRAM clock pins in the pin channels lie close to the
root, so they get branches of their own that are delayed to the flops' insertion. The upper
levels are SLVT and the leaves LVT. At placement the tree gives 226 ps of mean insertion and
20 ps of skew, within the partition's 230 ps.

The first timing of the bare top trunk at floorplan (commit 1033418) gave 570 to 607 ps of late
insertion from the PLL pin to the partitions' clock pins. The stock tree builder had put a buffer
every 47 um behind the synthesized RVT mux and gate.

The top's tree is now built by its own script. The PLL buffer, the test mux and the lock gate are
sized up to SLVT cells (``BUFx4f``, ``AO22x2``, ``ICGx4``) at the top of the logic column. The
trunk climbs channel E to the north channel and runs west with a ``BUFx24`` about every 128 um,
on a double-width, double-spacing rule on M6 and M7, to the clock pin of ``u_srf0``. Each
partition's clock pin takes a tap buffer straight above it. The top's own registers are grouped by
the trunk segment nearest them and cut into groups of at most 400 registers or 150 um, each with a
tap above its centroid, a second buffer at the centroid when that lies more than 30 um below the
trunk, and a stock subtree below. The core reset's counters, which run on the clock ahead of the
lock gate, get a tap of their own. Every tap is then delayed by a chain of ``BUFx4f`` until its
registers reach the latest one, a partition's registers counting its clock pin plus the mean
insertion of its own tree from the partition's final report.

In the first full run of the top (commit dce09b2) the trunk reached the partitions' clock pins
at 447 to 509 ps at the slow corner before extraction, and the taps were balanced to 666 ps. The
mean insertion of the top's registers was 673 ps, with 114 ps between the earliest and the latest
of them. The specification's 595 ps is therefore missed by about 80 ps, and the skew limit of
100 ps by about 15 ps among the top's own registers (``signoff/pending``). The remedies are a
partition tree with one level fewer, since its 217 ps is the largest single share, and a trunk
that is timed on its double-width parasitics rather than on the single-width estimate.

``core_clk_out`` leaves from the lock gate's output, ahead of the trunk. The constraints define it
as a generated clock on its port, and the testbench clocks its port models from it. Its phase
against the port registers, about 600 ps later, is not yet judged.

Scan
----

Scan is mux-D with ``SDFH`` flops. An odb script swaps them in after floorplan and stitches the
chains by location after global placement, since ``scan_replace`` fails on ASAP7. In a partition
the flops are ordered in a snake over bands of 20 rows and cut into as many chains as the level
has ``scan_in`` ports, so each chain covers a compact region. A chain holds at most 1,500 flops.
Flops on the reference clock and the synchronizers' stages stay off the chains, so shifting never
reprograms the PLL and no chain starts or ends in a synchronizer.

``u_srf0`` to ``u_srf3`` take ``scan_in[7:0]`` to ``scan_in[31:24]`` and the switch takes
``scan_in[39:32]``, one to one, so all 40 top-level ports start in a partition. The top's own
flops are joined behind the partitions' chains. The core flops are cut into one compact group for
each chain by halving along the longer side, the groups go to the chains in west-to-east order,
and each group is walked by nearest neighbour from its partition's ``scan_out`` pin. A lockup
latch (``DLLx1``, transparent while the clock is low) sits at every change of level or of clock
tree, at the first flop behind it, and each chain ends on a flop of the logic column next to its
``scan_out`` pin, so the port's output path stays short. The register-port flops, on their own
tree in shift mode, go behind the switch's chains between two more latches.

In the functional mode the paths through the partitions' ``scan_out`` pins are false. Each pin
reaches one lockup latch, and the latch only scan inputs, which the stitch stage checks, and
``scan_en`` is held at 0, so no flop takes what they carry. Timed, they came out 440 ps short,
since a partition may spend a cycle inside on the pin. The shift mode times them at ``test_clk``.

=================== ============ ======== ================= ==========================
level               scan flops   chains   top-level ports   flops per chain
=================== ============ ======== ================= ==========================
srf_part, each      9,660        8        8 of ``[31:0]``   1,204 to 1,208
cs_switch           5,033        8        ``[39:32]``       623 to 630
kangaroo_srf        4,847        40       all 40, joined    99 to 133 behind a block
=================== ============ ======== ================= ==========================

With the top's flops the longest chain holds 1,328 flops, and 56 lockup latches join the levels
(top stitch of the development run on commit 008c0f0). At 100 MHz the longest chain loads in about
13 us.
