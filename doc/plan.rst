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
  1,024 stream-buffer flops and 256 load-lane flops to a partition. The flow's synthesis at
  D = 3, with the reset release and memory port of section RTL freeze, gives 54,835 cells and
  9,661 flops (``make srf_part-synth``).

The top's synthesis with the same changes gives 24,255 cells and 5,356 flops, against 23,624
cells and 5,084 flops at commit ee2a204 (``make kangaroo_srf-synth``).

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
   * - (this change)
     - one release pipeline from the column's reset synchronizer to every group of core
       registers, with the memory port's reset split into five leaves, ``srf_part``'s entry
       register made a release stage, the register port's view of the core reset taken from
       the register target's leaf, and a core access that looks at that view on three
       ``reg_clk`` edges before it is refused (section Reset release)
     - recovery -315.5 ps, ``u_core_reset.core_rst_n`` and ``u_pll/lock`` through the column's
       reset gate to ``seq_ready``'s synchronizer at the west edge, 775 um (run
       ``kangaroo_srf-route-4``); both ``reset_sweep`` runs, first mismatch ``cl0_ix0_ready is 1
       while the core is in reset`` (commit ee2a204); review findings C-5 to C-9
   * - (this change)
     - memory port with ``mem_ld_valid`` and ``mem_ld_data`` ending in pin registers, a second
       slice register toward the partitions, and registers that drive only their pins; in
       ``srf_part`` the load lane's flag needs seven free places, its line turns urgent at five,
       and it applies a STOP one cycle late (section Memory port)
     - setup -210 ps at TT and -122 ps at FF from ``mem_ld_valid`` to the load control and the
       lane valids, and outputs -128.7 ps on ``mem_st_last`` (run ``kangaroo_srf-route-4``);
       review findings C-3, C-4, C-12 and C-13
   * - (this change)
     - PLL control acknowledges a ``PLL_CONFIG`` value that asks for a load only once
       ``pll_hold`` is up for that load, and the register port's wait is stated edge by edge
       (section Register side)
     - ``PLL_STATUS[1]`` could read 0 between the acknowledge and ``pll_hold`` rising, one
       ``clk_ref`` cycle or more after a write; review findings C-15 to C-19
   * - (this change)
     - each store slice's output bit takes ``mem_st_ready`` as its last two-way select, between
       the slice's own choices for a taken beat and a held one (section Memory port)
     - ``mem_st_ready`` to ``g_out_slice[1].out_q[30]`` -118.9 ps through the slice's load
       enable and its buffer tree, 14 cells deep (global route of run ``kangaroo_srf-route-23``)
   * - (this change)
     - the store beat valid's cone starts at registered flags of the counts (a lane's count at
       0, 1 or 15, the beats left at 0, 1 or 2), and each slice keeps its own copy of its lane's
       mask bit for the beat data and the pop (section Memory port)
     - ``st_mask_q[1]`` to ``g_out_slice[0].copy_st_valid_q`` -224.2 ps at SS in flat timing, 967
       ps of data of which about 500 ps is wire from the lanes to the cone and back out to the
       slices (run ``kangaroo_srf-route-23``)
   * - 6abf03e
     - a bank's switch side leaves an engine out in its START cycle and adds only valid heads
     - a conditional read's record ORed with the stale head of a buffer whose last stream was
       conditional, in the cycle in which a START reaches it (bench run ``conditional``)
   * - 6abf03e
     - PLL control's wait for lock also ends on a newer ``PLL_CONFIG`` value
     - a write of the value already on the bus after a loss of lock never ended, and a newer
       value was never loaded (bench run ``lock_loss``)
   * - 6abf03e
     - a closed write buffer's lines and merge read are urgent, and its urgency forecast does not
       wrap on a full buffer
     - a write stream's last lines, and a full load lane's line, waited without bound behind
       index reads on their sub-bank (bench run ``index``)
   * - 6abf03e
     - ``srf_bank`` refuses any ``STREAM_DEPTH`` but 3 at elaboration (section Stream-buffer
       depth)
     - at depth 2 a conditional read's refills missed the interface's 11-cycle bound beside a
       write and a store (``make stream-depth``)
   * - 6abf03e
     - the register target's response flops are kept by name
     - the crossing into ``reg_rdata`` and ``reg_err`` had to name every register with a
       generated name (``make crossing-names``)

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
(record: The top's global route over the SRAM rows, and its placement).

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

D = 3 is the only depth that the RTL accepts: ``srf_bank`` stops the elaboration at any other
value of ``STREAM_DEPTH``, which ``make stream-depth`` checks. At D = 2 the deadline arbitration
does not keep a conditional read's refills within the 11 cycles that the interface allows once a
sequential write and a memory store share the bank.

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
middle stage and then one copy for each partition and the switch, and the reset release ends in
one leaf for each partition, the switch, the memory port's control and each pair of its slices,
the stream controller, the register target and ``seq_ready``.
The copies of a stage share their input, so synthesis merged them into one flop. In the first
full pass one command flop (``u_cmd_switch``) fed every partition and the switch, and its path to
``u_srf0``'s command pins was 750 um long.

Every register placed for distance is therefore marked keep: ``srf_pipe``, the status and
tap-sum stages, the transfer taps, the reset synchronizers and the store slices' valid bits. The
top's synthesis fails when its netlist holds fewer flops of any kept register than the
elaborated RTL (``scripts/check_copies.py``, with a merged case under ``tests/cases``). The
top's synthesis went from 4,948 to 5,084 flops, which are the four command copies (128 flops) and
eight reset leaves that had been merged away. With the reset release and the new memory port it
has 5,356 flops, and the check passes on 58 kept registers (``make kangaroo_srf-synth``).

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
   * - the 27 stages of the reset release
     - 1 each
     - the stage before
     - as the table of section Reset release gives
   * - ``u_mem_port.ld_beat_q``, ``ld_ready_q``, ``out_valid_pin_q``, ``out_last_pin_q``
     - 1 each
     - ``mem_ld_valid``, the load and store control
     - the memory handshake pins above the switch
   * - ``u_mem_port.g_load_lane[l].data_q``
     - 32 each
     - ``mem_ld_data`` of slice l
     - ``lane_data_q`` of the same slice, under the slice's pins
   * - ``u_mem_port.g_load_lane[l].lane_data_q``, ``valid_q``
     - 33 each
     - ``data_q``, ``ld_beat_q``
     - the load pins of bank l on its partition's south edge, over M7; placed in the north channel
       above bank l, beside ``data_q``, so the valid's hop from ``ld_beat_q`` stays within 365 um
   * - ``u_mem_port.ld_pair_q[p]``
     - 1 each
     - the load flags of banks 2p and 2p + 1
     - ``ld_all_q`` beside the ready register, placed above the pair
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
     - ``seq_active`` on the west edge; the first four stand along the south channel at x 620,
       440, 260 and 80 um, the last beside its pin
   * - ``u_stall_mid.q``, ``u_stall_pin.q``
     - 1 each
     - ``u_switch/stall``
     - ``seq_stall`` on the west edge

Cells over the partitions
-------------------------

Global placement spreads the top's cells by density, and at its end some still lie over a
partition. Repair then puts buffers at the Steiner points of long nets, and many of those points
lie over a partition too. The legalizer moved each such cell to the nearest free site, whatever its
nets. Run ``kangaroo_srf-route-11`` had 1,501 cells over a partition after global placement and
5,342 after repair, 1,148 and 1,135 of them buffers that global placement's timing-driven rounds
had kept. One of the switch's write-back bits to ``u_srf3`` then ran from the switch's east edge
through the channel west of it and the south channel under ``u_srf1`` before it turned east, and
missed setup by 264.7 ps in route-12.

From commit 385f6ae:

- global placement keeps none of its timing-driven rounds' buffers, which it had kept at overflows
  of 0.63 and 0.19 and went on spreading with the rest; the repair stage buffers the finished
  placement;
- before each legalization of the top, every cell over a block moves to the free point that costs
  its nets least (``flow/off_blocks.tcl``). The candidates are the points 1 um outside each edge
  of the block, level with the cell, with the mean of the points that it connects to and with
  their median. A connection's length is its Manhattan length, and where its x span enters a
  block and neither end reaches the channel above or below it, the way there and back is added,
  since M7, the top's one layer over the partitions, is vertical. The cost is the sum of squared
  lengths, so that a chain of buffers across a block spreads along its way: with plain lengths
  every point of the way costs the same, and a first try gathered the chains at one end.

With route-11's netlist and floorplan, detailed placement gave 683,225 um of wire against
854,843 um, and the first global route 852,530 um and no overflow against 1,086,328 um and 1,008
overflows (runs ``kangaroo_srf-route-14`` and ``kangaroo_srf-route-13``).

Reset release
-------------

The core reset has one synchronizer and one 64-cycle release count, both in the logic column
(``u_core_reset``). From there a release pipeline reaches every group of core registers. Every
stage is a non-scan flop (``srf_reset_stage``, which maps to ``DFFASRHQNx1``) with its D input tied
high and an asynchronous clear taken from the stage before it. The root's clear is the count's
release gated with the raw request (``core_request_n``). A request clears the root, and the clear
ripples through every stage with no clock edge, so it reaches every group at once, even while the
core clock is gated for a PLL relock. A release moves one stage an edge. Each stage's clear comes
only from the stage before it, so no recovery path is longer than one hop.

We replaced a tree of three plain flops and two further synchronizers (``seq_ready``'s and the
register target's). The clear of ``seq_ready``'s synchronizer was a gate in the column
775 um from the west edge, so its recovery missed by 316 ps (run ``kangaroo_srf-route-4``). A
synchronizer beside each group would have shortened that path, but two synchronizers can release
a cycle apart, and a conditional write in the first cycle after reset would then be lost where
``u_srf0`` is still in reset (review finding C-5). The tree's plain flops also had no
asynchronous clear, so a reset that landed as the core left reset still let the partitions out
of reset for two cycles while ``seq_ready`` stayed low (both ``reset_sweep`` runs failed at commit
ee2a204).

Release timing
~~~~~~~~~~~~~~

We count every group's depth to the register whose output is the group's synchronous reset. If
the count releases at edge R, the root is set at R + 1 and a stage at depth k at R + 1 + k. A flop
whose synchronous reset is the output of the stage at depth d makes its first update at R + 2 + d.
The partitions and the switch take their ``rst_n`` differently, as the Kangaroo-SRF interface
states. ``srf_part`` passes ``rst_n`` through an entry stage of the same kind, so its flops make
their first update at the second edge after ``rst_n`` rises. ``cs_switch`` uses ``rst_n`` itself
as the synchronous reset, so its flops make their first update at the first edge after it rises.

.. list-table::
   :header-rows: 1

   * - group
     - reset register
     - depth
     - first update
   * - ``u_srf0`` to ``u_srf3``
     - the partition's entry stage (its ``rst_n`` pin at 3)
     - 4
     - R + 6
   * - ``u_switch``
     - ``u_reset_switch``
     - 4
     - R + 6
   * - memory port control and slices
     - its five leaves
     - 4
     - R + 6
   * - stream controller
     - ``u_reset_control``
     - 4
     - R + 6
   * - register target
     - ``u_reset_target``
     - 4
     - R + 6
   * - ``seq_ready``
     - ``u_reset_ready``, the pin's register
     - 5
     - rises at R + 6

A bench probe of the first-update edge of every group in the ``reset_core`` run read R + 6 for
``u_srf0``, ``u_srf3``, the switch, the stream controller, the register target, the memory port's
control and two of its slice leaves, and ``seq_ready`` rising at R + 6. The probe was bound into
a private build of the bench and is not part of it, so the bench assertion of review finding C-6
is still needed.

Stages and leaves
~~~~~~~~~~~~~~~~~

The memory port's slices span the north channel from about x 90 to 750 um, so the port has five
leaves at depth 4 (review finding C-8): one for its control above the switch and one for each pair
of slices above a partition. The positions are those that the placement must give. Hops are
estimates from the floorplan, with the root at the column's southwest corner (x about 763 um).

.. list-table::
   :header-rows: 1

   * - stage
     - depth
     - clear from
     - where it stands
     - hop (um)
   * - ``u_reset_root``
     - 0
     - request and count
     - column, southwest corner
     - -
   * - ``u_reset_south``
     - 1
     - ``u_reset_root``
     - south channel, x about 540
     - 225
   * - ``u_reset_south_east``
     - 2
     - ``u_reset_south``
     - south channel, x about 578
     - 40
   * - ``u_reset_south_west``
     - 2
     - ``u_reset_south``
     - south channel, x about 300
     - 240
   * - ``g_reset_part[p].u_reset_part``
     - 3
     - ``u_reset_south_west`` (p = 0, 1), ``u_reset_south_east`` (p = 2, 3)
     - beside ``u_srf<p>``'s ``rst_n`` pin
     - 35 to 210
   * - ``u_reset_switch_early``
     - 3
     - ``u_reset_south_west``
     - south channel, x about 380
     - 80
   * - ``u_reset_switch``
     - 4
     - ``u_reset_switch_early``
     - beside ``u_switch``'s ``rst_n`` pin
     - under 20
   * - ``u_reset_west``
     - 3
     - ``u_reset_south_west``
     - south channel, x about 150
     - 150
   * - ``u_reset_ready_early``
     - 4
     - ``u_reset_west``
     - west edge, south end
     - 150
   * - ``u_reset_ready``
     - 5
     - ``u_reset_ready_early``
     - beside the ``seq_ready`` pin
     - under 50
   * - ``u_reset_north``
     - 1
     - ``u_reset_root``
     - top of the channel beside the column
     - 225
   * - ``u_reset_mem``
     - 2
     - ``u_reset_north``
     - north channel, x about 560
     - 200
   * - ``u_reset_mem_west``
     - 3
     - ``u_reset_mem``
     - north channel, x about 300
     - 260
   * - ``u_reset_mem_east``
     - 3
     - ``u_reset_mem``
     - north channel, x about 620
     - 60
   * - ``u_reset_mem_control``
     - 4
     - ``u_reset_mem_west``
     - above the switch, by the memory handshake pins
     - 80
   * - ``g_reset_mem[p].u_reset_mem_slice``
     - 4
     - ``u_reset_mem_west`` (p = 0, 1), ``u_reset_mem_east`` (p = 2, 3)
     - north channel above ``u_srf<p>``
     - 30 to 210
   * - ``u_reset_column``, ``u_reset_column_mid``, ``u_reset_column_late``
     - 1, 2, 3
     - the stage before
     - column, beside the root
     - under 30
   * - ``u_reset_control``, ``u_reset_target``
     - 4
     - ``u_reset_column_late``
     - column, by the stream controller and the register target
     - under 50

There are 27 stages, all kept, and the top's synthesis check lists each by name. The partition's
entry stage adds one inside each ``srf_part``. Memory slice pair ``p`` holds banks 2p and 2p + 1:
the slices' load valid registers, store lanes and output-stage valid copies take the pair's leaf,
and the port's control, pin registers and ready register take ``u_reset_mem_control``.

Registers placed for distance that only pass data or status on (the command copies, the status,
stall and ``active`` stages, the transfer taps and sums, the memory port's data registers and its
pair stage of the load flags) have no reset. Every source of these stages is held in reset for
the whole count, and the gated clock runs for its 64 cycles, which flushes them before any group
leaves reset.

Register side
~~~~~~~~~~~~~

The register port decides ``reg_err`` and ``PLL_STATUS[2]`` from its view of the core reset,
through a two-flop synchronizer on ``reg_clk``. That view is ``u_reset_target``, the register
target's own leaf (review finding C-9). It is set one core cycle before the target leaves reset,
and it falls at once with any request, since the stage is cleared by the ripple. Taken from the
raw request, the view would let the register side send an access about 70 core cycles before the
target leaves reset. With the leaf, an access that the register side sends always reaches a core
half that is out of reset, or one that acknowledges it with ``reg_err`` because the core was reset
again.

The view lags the leaf by two to three ``reg_clk`` edges, in both directions. If the leaf changes
just after edge E, the first flop takes it at E + 1, the second at E + 2, and logic on ``reg_clk``
acts on it at E + 3. A change inside the first flop's setup and hold window can cost one edge
more. Below, S is the edge at which the port takes ``reg_req`` (as the Kangaroo-SRF interface
defines it), T5 is the rise of the leaf and T6 the rise of ``seq_ready``, one core cycle
(0.889 ns) later.

A core access looks at the view on S + 1, S + 2 and S + 3. It is sent at the first look that
shows the core out of reset. At the third look that shows the core in reset it is refused, and
``reg_ack`` rises with ``reg_err`` right after S + 3. The count starts afresh at every access's
own S, so accesses made back to back during a long reset each get the full wait. The look at
S + 3 sees what the first flop took at S + 1, so an access is taken exactly when the first flop
has taken the leaf high by S + 1:

* With S at or after T6, T5 is at least 0.889 ns before S. The first flop takes it at S, or at
  S + 1 when it lands in the flop's window, so the access is taken with one edge to spare.
* With T6 at least 10 ns after S, T5 is at least 9.1 ns after S. The first flop still holds the
  leaf low at S + 1, with about 4.1 ns to spare, and the access is refused.
* In between, the boundary lies 5.9 ns before T6.

Looks on S + 1 and S + 2 alone would hold the first case with no edge to spare, and a fourth look
at S + 4 would take an access made two cycles before T6. A wait counted from the view's history
instead of from each access's S would refuse at once after a long reset, even an access taken at
T6 (review finding C-15).

Once an access has been sent, the port ends it with ``reg_err`` at the first look that shows the
core in reset, even after a view that was high for one look only. This needs no core clock edge,
because the leaf is cleared by the ripple, so an access sent to a core whose clock is gated for a
relock cannot hang. The core half may already have carried out the access before its own reset,
so a write that ends with ``reg_err`` can still have acted. The reference model must accept both
outcomes, and it applies a write that acted before the reset clears the table (review finding
C-17).

The view's two flops, like the synchronizers of ``lock``, ``pll_hold`` and both acknowledges,
carry only the far side's level and are left out of ``rst_reg_n``. They settle to it during the
40 ns minimum assertion, so an access or a ``PLL_STATUS`` read in the first cycle after
``rst_reg_n`` sees the core as it is. A view reset to "out of reset" would take accesses while
the core is in reset. ``rst_reg_n`` during the wait clears the count and drops the access without
``reg_ack`` (review finding C-18).

The latencies in the interface follow from the pipeline. A taken access is sent by S + 3. The
core half then needs at most nine core edges, about 8.0 ns, to toggle its acknowledge: two
synchronizer flops and one edge for the window, the target, three stages of the stream
controller, its done flag and the acknowledge itself. The acknowledge is taken by the second
``reg_clk`` edge after the send and acted on two or three edges later, which gives S + 8.

``PLL_STATUS[1]`` is the OR of a write still waiting to be sent, a request not yet acknowledged by
PLL control, and ``pll_hold`` seen through its synchronizer. PLL control acknowledges a value that
asks for a load only once ``pll_hold`` has been up for at least one ``clk_ref`` cycle for that
load, and ``pll_hold`` then stays up for at least 33 cycles. The register side therefore sees
``pll_hold`` before the acknowledge, and the bit has no gap from the write to the end of the
sequence. From the fall of ``pll_hold`` to the rise of ``seq_ready`` the release takes 74 to 82
core edges (66 to 73 ns): the request and ``pll_hold`` synchronized in the core, the gate
reopened, 64 counted cycles and six pipeline edges. The bit falls 10 to 15 ns after ``pll_hold``,
so it reads 1 until at least 63 ns before ``seq_ready`` rises and 0 from 50 ns before. The
interface rounds this to 80 ns.

A probe testbench kept outside the repository checked these figures on this change's RTL with
the project's PLL model, at one ``reg_clk`` phase with the core reset released in 50 ps steps.
It has no metastability, so the late capture of the window was not reached.

.. list-table::
   :header-rows: 1

   * - case
     - rule
     - probe
   * - core read raised around the rise of ``seq_ready`` (120 accesses)
     - boundary 5.9 ns before the rise
     - taken with the rise 5.50 ns after S, refused from 5.94 ns, none against the rule
   * - refused core read, ``reg_ack``
     - by S + 3
     - S + 3
   * - taken core write, ``reg_ack``
     - by S + 8
     - S + 5
   * - ``rst_core_n`` asserted during a STOP write (60 accesses)
     - once, by S + 8 or the fourth edge after the fall
     - 48 refused, 12 taken, each once, slowest S + 5
   * - ``PLL_STATUS[1]`` after a write (400 reads)
     - 1 until 63 ns, 0 from 50 ns before the rise
     - no gap, last 1 at 70 ns and first 0 at 55 ns before the rise
   * - ``PLL_STATUS[2]`` after a rise (80 reads)
     - 0 after 15 ns high
     - 1 up to 6.8 ns, 0 from 11.1 ns
   * - core write and ``PLL_STATUS`` read right after ``rst_reg_n`` (10 phases)
     - taken, bit 2 at 0
     - taken, bit 2 at 0

The testbench does not reach the window yet (review finding C-20). Simulation has no metastability, and with ideal clocks of 200 MHz and
1.125 GHz the phase of ``reg_clk`` against the core repeats every 40 ns on a 111 ps grid. The bench
therefore moves ``reg_clk``'s phase by a random amount for every access, or runs it a few ps off
5.000 ns, so that T5 sweeps the whole ``reg_clk`` period. With an ideal flop, a change that lands
just after an edge is taken one edge later, which is what a late-resolving first flop does with a
change just before it, so the sweep reaches both sides of every window. A random delay inside the
synchronizer wrapper, selected by a plusarg, is not possible, because sign-off's design check
refuses system tasks and simulator-only code in the RTL outside assertions.

Assertion, scan and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum length of a reset pin stays 40 ns, because the assertion no longer waits for any
clock edge. A release takes one cycle more than before for the partitions and ``seq_ready``, and
two more for the other groups. The scan swap converts only ``DFFHQN`` flops, so the stages, all
``DFFASRHQNx1``, stay off the chains as the synchronizers do. The root's clear and every
stage-to-stage clear are in sign-off's crossing list with their reasons. Every hop is a one-stage
recovery and removal path in the core clock, and the top's placed timing and sign-off at SS and
FF judge them. Where two stages or a stage and a partition's entry stage stand a few um apart on
different taps, removal at FF depends on their skew, so the hold stage must repair removal too
(review finding C-14).

The tests are every reset of the bench: each reset alone in mid-traffic and at its minimum length,
a loss of lock and a reconfiguration in mid-traffic, an access at every cluster in the first cycle
after ``seq_ready`` rises, and the reset sweeps across every phase of a register access and of a
PLL configuration load. With the bench of commit ee2a204, all 12 runs, coverage and mutants pass
at this change for ``kangaroo_srf``, ``srf_part`` and ``cs_switch``, both ``reset_sweep`` runs
among them (sign-off ``--only design,bench,coverage,mutants``). The tests of review findings C-6,
C-7 and C-9 are being added to the bench and are not counted here. Equivalence and the gate-level
runs have not been run on this change.

Memory port
-----------

Before this change ``mem_ld_valid`` entered the load control directly: the accepted beat updated
the beat count, the record count, the ready register and one valid register in each of the eight
slices, which span the north channel. That path missed by 210 ps at TT and still by 122 ps at FF,
so it was too long by placement and not by sizing. ``mem_st_last`` missed its output budget by
129 ps, because its register also fed the store control and was not placed at its pin (run
``kangaroo_srf-route-4``).

Load side
~~~~~~~~~

``mem_ld_valid`` now ends in two registers beside its pin: the accepted beat (``ld_beat_q``) and
the ready register, and ``mem_ld_data`` ends in a register under its pins in each slice
(``g_load_lane[l].data_q``). The load control counts the beat a cycle later, and a second register
in each slice (``lane_data_q`` and ``valid_q``) passes the record and its valid to the partition. A
beat that moves in cycle t is therefore at the partition pin in cycle t + 2, one cycle later than
before.

The ready register's two next states, for a cycle with a beat and one without, are computed from
registers: the count of beats before the one in ``ld_beat_q``, that register itself and the
gathered credit flags. ``mem_ld_valid`` only selects between them, so its path is two gates to two
registers at its pin, and ready stays exact: it is 1 while the beats that have moved are fewer
than the stream's. The interface gives the whole rule (review finding C-12). A first version took
every ready cycle as a beat until the count caught up. It dropped ready for a cycle near the end
of a stream after a ready cycle without a beat, and a sender whose valid fell in every ready cycle
then never moved the last beat (the load STOP sweep of the new ``memory`` run hung at 200 of 203
records). A private build of the bench with the rule bound in as a checker found no difference
from ``mem_ld_ready`` in any cycle of ``memory`` (32,451 cycles with the bench of ee2a204 and
90,524 with the extended one), ``streams``, ``workload``, ``reset_core`` and ``lock_loss``. The
extended bench's ``memory`` run holds ``mem_ld_ready`` to the rule's beat count and found no
difference in 92,289 cycles. It cannot see the lane flags, which are inside the design.

The credit flags are the load lanes' flags. They reach the ready register through two stages,
the pair stage above each pair of banks and one beside the ready register, as before. A START
clears the gathered flags for two cycles, so that a new load waits for flags that its own lanes
raised. The round trip from a lane's flag to the last record at the partition pin is five cycles:
a flag that falls in cycle t stops ``mem_ld_ready`` from cycle t + 3, a beat accepted in cycle
t + 2 is in the pin register in t + 3 and in its slice in t + 4, and its record is at the
partition pin in cycle t + 4. The partition's load lane therefore raises its flag only with seven
free places instead of six (room for five more records, and two not yet counted). It keeps its
three lines of 12 places, so a sender that stops three records into a line still leaves nine
free places, and the lane never hangs on its own rule.

A beat accepted in the cycle of a STOP now reaches the load lane in the same cycle as the STOP,
so the lane applies a STOP one cycle late (``load_stop_q`` in ``srf_mem_lane``) and writes that
beat's records before it closes the partial line, as the interface requires.

A load line turns urgent at five free places, one more than before and than a stream write's
line, because the flag now needs one place more (review finding C-13). Alone, a load
keeps one beat a cycle as long as each completed line is written in the cycle after it is
requested, which an uncontended bank always does. Beside index reads on the same sub-banks a
line waits until it turns urgent, the flag falls meanwhile, and the load slows. The bench's
``memory`` run shows this at this change and on the RTL of commit ee2a204:

.. list-table::
   :header-rows: 1

   * - load in the ``memory`` run
     - ee2a204
     - this change
   * - 2,051 records, index reads 2 or 3 lines behind
     - 0 cycles
     - 0 cycles
   * - 2,051 records, index reads 0 lines behind
     - 84 cycles
     - 80 cycles
   * - 2,051 records, index reads 1 line behind
     - 156 cycles
     - 157 cycles
   * - 4,096 records, index reads 1 line behind, three reads and a write on the bank
     - 384 cycles
     - 352 cycles

Each figure is the number of cycles in which ``mem_ld_ready`` was low with a beat waiting, so a
load with none moves its 257 beats in 257 cycles. Both columns come from the bench of commit
ee2a204, run by sign-off on this change's RTL and on that commit's own RTL.
No requirement bounds the load rate, so the slower loads beside index traffic are recorded here
and not treated as a miss.

Store side
~~~~~~~~~~

``mem_st_valid`` and ``mem_st_last`` each have a kept register that drives its pin alone
(``out_valid_pin_q`` and ``out_last_pin_q``), with the copies that the store control reads next to
them, and ``mem_ld_ready`` comes from the load's ready register beside its pin, which only
``ld_beat_q`` reads inside the port. ``mem_st_data`` starts in each slice's output register
under its pins. ``mem_st_ready`` still drives each slice's hold select and the output stage's valid
bits directly, since a registered ``mem_st_ready`` would tell the slices a cycle late that a beat
was taken, and every beat would then be sent twice or the port would run at half rate (review
finding C-3). Each slice's output registers stand under their pins, at most about 365 um from the
handshake pins. A store with ``mem_st_ready`` held high moves one beat a cycle (2,048 records in
256 cycles in the ``memory`` run), and with ready toggling every cycle one beat every two cycles.

In each slice ``mem_st_ready`` meets only the valid bits' gates and one two-way select in
front of every output bit. The slice works out both next values of the bit from its own state
(the new beat or the held one, for a beat taken and for one held), and ready picks one.

The beat valid's next state is the longest cone of the store control, since it asks every lane
whether it can give a record. Its inputs are flags that the counts' next values set a cycle
ahead (a lane's count at 0, 1 or 15, the beats left at 0, 1 or 2), so that the cone is a few
gates deep, and the lanes' mask bits that it reads stay with it. Each slice has its own copy of
its mask bit for the beat data and the lane's pop. The port is the same cycle for cycle as
before: ``make mem-port-equiv`` proves it against the RTL of commit 1c184f6, on which the
release run was started, matching every register by name.

The port's handshake is unchanged: a beat moves in a cycle in which valid and ready are both 1.
The change adds about 270 flops to the top (the second slice registers and the pin registers).
None of the four bench figures uses the memory port, and the bench still shows each at its bound.

The tests are a store with ``mem_st_ready`` held high and one with ready toggling every cycle,
each checked beat by beat (C-3), a load with ``mem_ld_valid`` held high while the lanes' line
grants are withheld by stream and index traffic on the same sub-banks (C-4), and a load STOP in a
cycle in which a beat moves. Review findings C-10 to C-13 add a load that withholds the grants of
one bank at a time, a sweep of the load STOP over eight offsets, the comparison of
``mem_ld_ready`` with the model in every cycle, and the rates of an 8,192-record load and store.
Sign-off's setup and output checks at SS and FF cover the paths.

Top-only STOP ordering
~~~~~~~~~~~~~~~~~~~~~~

The STOP hazard comes from the extra register on the data path, and the top alone could restore
the order by giving a load STOP to the partitions one cycle after the memory port acts on it.
Adding a stage to every command copy costs 160 flops and a cycle on every command, brings a load
START one cycle closer to its first records with no margin left, lets a store STOP push records
into the skid lanes for one cycle after the port has stopped, and raises ``seq_active`` a cycle
later. Delaying only load STOPs costs about 10 flops and a few gates: the stream controller sends
the memory port a one-bit load stop through its own staged bit beside ``u_cmd_mid``, and puts
the STOP word on the command bus one cycle later, with a bench assertion that no command follows
a load STOP in the next cycle. Commands come from register writes, many core cycles apart, so
that assertion holds. Neither option leaves the partitions unchanged, because the seven-place
flag rule is a partition change anyway. Keeping the round trip at four from the top alone would
mean removing one of the two stages on the flag path, which leaves a hop of about 250 to 335 um
with the eight-flag AND on it for ``u_srf0`` and ``u_srf3``. We kept the delay in the load lane,
one flop for each lane.

Clock tree
----------

The PLL output drives one buffer just outside its ring, which keeps the pin load under 12 fF. The
clock mux and the lock gate follow in the logic column. The trunk then climbs to the north channel
and runs west on wide M6 and M7 to a tap near the die centre, and balanced branches reach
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
the specification's 595 ps from the PLL pin and leaves 25 ps. A wide trunk is therefore
required, and even then the high end sits at the top's budget. The kit allows M6 and M7 only at
odd multiples of their 0.032 um minimum width (DRC rules M6.W.3 and M7.W.3) and its LEF only at
0.032, 0.16 um and wider, so the trunk is drawn at 0.16 um with 0.072 um spacing rather than at
double width. The kit's extraction rules give each layer one width only (0.032 um on M6 and M7),
so a wide wire extracts at the default width's resistance: route-11's 0.16 um trunk nets read 14.5
to 15.3 ohm/um with their vias and 0.146 to 0.159 fF/um, against 16.4 ohm/um at the default width
(route-8). The width gains nothing in extraction, and the spacing takes about a tenth off the
capacitance. The tree stage and the bare trunk therefore take those extracted figures from run
``kangaroo_srf-route-13`` on, where route-11's balance took a fifth of the resistance and came out
at 206 ps of skew.
The bare trunk is timed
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
on a 0.16 um rule on M6 and M7, to the clock pin of ``u_srf0``. Each
partition's clock pin takes a tap buffer straight above it. The top's own registers are grouped by
the trunk segment nearest them and cut into groups of at most 400 registers or 150 um, each with a
tap above its centroid, a second buffer at the centroid when that lies more than 30 um below the
trunk, and a stock subtree below. The core reset's counters, which run on the clock ahead of the
lock gate, get a tap of their own. Every tap is then delayed by a chain of ``BUFx4f`` until its
registers reach the latest one, a partition's registers counting its clock pin plus the mean
insertion of its own tree from the partition's final report.

The tree stage balances on the placement estimate, whose Steiner trees are not the routed nets. A
stage of its own between the shift stage and the global route therefore makes a first global
route and balances the taps again on it (commit e23b450): each delay chain loses or gains whole
buffers until its registers meet the earliest arrival that every tap can reach. The global
route's estimate divides a layer's resistance by a rule's width, which the kit's extraction does
not, so the trunk's nets are estimated there at the trunk's extracted figures (commit c1ddef6).
The register port's test clock, which the shift stage balances to the rest on the placement
estimate, is balanced again on that route by a stage of its own in scan shift, whose delay chain
loses or gains whole buffers: after route-18's balance stage the register port was clocked 93 ps
after the rest in shift on the route's estimate, and sign-off read shift hold -114.9 ps there.

In the first full run of the top (commit dce09b2) the trunk reached the partitions' clock pins
at 447 to 509 ps at the slow corner before extraction, and the taps were balanced to 666 ps. The
mean insertion of the top's registers was 673 ps, with 114 ps between the earliest and the latest
of them. The specification's 595 ps is therefore missed by about 80 ps, and the skew limit of
100 ps by about 15 ps among the top's own registers (``signoff/pending``). The remedies are a
partition tree with one level fewer, since its 217 ps is the largest single share, and a trunk
that is timed on its double-width parasitics rather than on the single-width estimate.

``core_clk_out`` is driven by a buffer beside its port on the south edge. The buffer has a tap of
its own on the trunk, delayed like the others so that the port's edge leaves with the port
registers' mean (review finding DR-12), and a drop buffer beside the port's buffer takes the wire
down from the north channel. The constraints define it as a generated clock on its port, and the
testbench clocks its port models from it. ``make clock-tree`` measures its phase against the
port registers on the routed top.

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
