Kangaroo-SRF integration notes
==============================

The chip places Kangaroo-SRF as one hard block, ``kangaroo_srf``, of 818.400 x 243.320 um. It
contains four copies of the SRF partition (``srf_part``), the conditional-stream switch
(``cs_switch``) and the PLL (``srf_pll``). Signals use M1 to M7, and the power mesh on M8 and M9 is
fed from bumps over the whole block. The ports, registers and protocols are defined in the
Kangaroo-SRF interface, and the floorplan, clock tree and budgets in the Kangaroo-SRF plan.

The figures below come from the routed hierarchy of run ``kangaroo_srf-route-8`` with the
partitions of runs ``srf_part-route-6`` and ``cs_switch-route-7``, unless another run is named.
That hierarchy is not signed off (see Open and estimated items). A figure that no run has made
yet is marked as one that the release run will give.

Pins
----

Every signal pin is on the die edge, on M5 along the north and south edges and on M4 along the
east and west edges. Positions are in um from the block's southwest corner.

=========== ========================================= ===== ===================================
edge        ports                                     count position
=========== ========================================= ===== ===================================
south       ``cl0_*``                                 297   x 6.6 to 67.7
south       ``cl1_*``                                 297   x 110.3 to 171.4
south       ``cl2_*``                                 297   x 184.6 to 245.7
south       ``cl3_*``                                 297   x 288.3 to 349.4
south       ``cl4_*``                                 297   x 407.1 to 468.2
south       ``cl5_*``                                 297   x 510.7 to 571.8
south       ``cl6_*``                                 297   x 585.0 to 646.1
south       ``cl7_*``                                 297   x 688.7 to 749.8
north       ``mem_ld_data`` and ``mem_st_data``,      64    above cluster c's pins, same span
            bits 32c+31 to 32c, for c = 0 to 7        each
north       ``mem_ld_valid``, ``mem_ld_ready``,       5     x 366.8 to 389.6, above the switch
            ``mem_st_valid``, ``mem_st_ready``,
            ``mem_st_last``
north       ``reg_*`` (``reg_clk`` aside)             76    x 722.7 to 761.1, west of the PLL
west        ``seq_*``                                 18    y 3.3 to 48.7
east        ``core_clk_out``, ``ref_clk``,            6     y 3.1 to 14.0, in that order
            ``reg_clk``, ``rst_core_n``,
            ``rst_ref_n``, ``rst_reg_n``
east        ``scan_en``, ``scan_in[39:0]``            41    y 16.2 to 103.5
east        ``scan_out[39:0]``                        40    y 105.7 to 190.9
east        ``test_clk``, ``test_mode``               2     y 193.1 and 195.2
=========== ========================================= ===== ===================================

Each cluster pin stands directly below the partition pin that it feeds, so a cluster's pins lie
under its own SRF partition, in cluster order from west to east. The PLL and its keep-out ring
fill the northeast corner (x 762.4 to 818.4, y 197.3 to 243.3), where the block has no pins.

Clocks and modes
----------------

=============== =================== ============ ===============================================
clock           source              period       use
=============== =================== ============ ===============================================
``clk_ref``     port ``ref_clk``    8.0 ns       PLL reference and PLL control
``clk_core``    PLL output          0.8889 ns    everything else, nine times ``ref_clk``
``clk_reg``     port ``reg_clk``    5.0 ns       register port, asynchronous to the core
``clk_test``    port ``test_clk``   10.0 ns      scan shift only
=============== =================== ============ ===============================================

The core clock starts inside the block, so the chip sees it only as ``core_clk_out``. That port
carries the gated core clock from the core tree, and the clusters, the sequencer and the memory
engine clock their side of the synchronous ports from it. The hand-off SDC defines it as a
generated clock on the port. Its edge leaves the port at the mean clock arrival of the port
registers, which is where the budgets count from, within 5% of the period (44.4 ps). Its buffer
has a tap of its own on the core tree. Run ``kangaroo_srf-route-11`` meets that at both corners.

======= ============================================ ======================
corner  ``core_clk_out`` from the port registers'    run
        mean arrival
======= ============================================ ======================
SS      -5.8 ps                                      kangaroo_srf-route-11
FF      -25.9 ps                                     kangaroo_srf-route-11
======= ============================================ ======================

An input may arrive at its pin up to the budget after the core clock edge at the port registers,
and an output reaches its pin at least the budget before the next edge. Hold is met inside the
block for inputs that change at the edge, and outputs never change before it.

=================== ================ =============== ===============
ports               clock            input budget    output budget
=================== ================ =============== ===============
``cl<c>_*``         ``core_clk_out`` 355 ps          355 ps
``seq_*``           ``core_clk_out`` 355 ps          355 ps
``mem_*``           ``core_clk_out`` 445 ps          445 ps
``reg_*``           ``reg_clk``      2.25 ns         2.25 ns
every data port     ``test_clk``     4.0 ns (shift)  4.0 ns (shift)
=================== ================ =============== ===============

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and every output, ``core_clk_out``
included, as loaded by 10 fF. The chip therefore buffers ``core_clk_out`` before the clusters and
counts that buffer in its own timing. Setup uncertainty is 27 ps (PLL jitter included) and hold
uncertainty 8 ps on every clock.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are held at 0 and the PLL clocks
the core. In ``shift``, both are 1 and ``test_clk`` replaces the core and register clocks through
clock muxes after the PLL. Only these two modes are timed, so capture at speed is not covered.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop
synchronizer in that domain. Every reset pin must be held low for at least 40 ns with ``ref_clk``
and ``reg_clk`` running, which covers five ``clk_ref`` cycles, the synchronizers of every domain
that sees it and the core reset tree.

============== ============ =================================================================
reset          minimum      what it resets
============== ============ =================================================================
``rst_ref_n``  40 ns        PLL control, and with it the core
``rst_reg_n``  40 ns        the register port, ``PLL_CONFIG`` back to 0x0009
``rst_core_n`` 40 ns        the core, with every stream and every core handshake
============== ============ =================================================================

At power-up we assert all three and release them in any order. The core has no clock until the
PLL is locked. After ``rst_ref_n`` is released, PLL control loads ``PLL_CONFIG``, waits for a fresh
lock and opens the clock gate, and the core leaves reset 64 core cycles later plus the six cycles
of its release pipeline. ``seq_ready`` rises at that point, about 0.35 us after the last release
(an estimate from the relock wait). A peer must treat every transfer as void while ``seq_ready``
is low.

Every write to ``PLL_CONFIG`` resets the core for the whole reconfiguration, even when the PLL keeps
its lock. Software should stop its streams first and wait until ``PLL_STATUS[2:1]`` reads 0. What
each reset does alone is given in the Kangaroo-SRF interface, section Clocks, resets and modes.
Leaving scan mode requires a reset of every domain.

Power
-----

The block has three supplies, ``VDD`` and ``VSS`` for the core and ``VDDPLL`` for the PLL at core
voltage. The chip connects them on M9, where the abstract gives ``VDD`` and ``VSS`` as 1.6 um
stripes every 12.5 um over the whole block and ``VDDPLL`` as five 1 um stripes over the PLL. The
bumps of each rail must stand at most 50 um apart, with ``VDDPLL`` bumps above the PLL and a ``VSS``
bump beside them, and sign-off takes the bumps as pad-area sources. ``VDDPLL`` reaches the PLL on M8
and M9 only.

The specification allows 3% of static drop on ``VDD`` and ``VSS``. The drops of a partition and of
the top add, so each partition keeps 0.5% from its M6 pins and the top 2.5% from the bumps.

================= ============== ====================== =========================
level             share          measured               run
================= ============== ====================== =========================
``srf_part``      0.5%           0.31%                  srf_part-route-5
``cs_switch``     0.5%           0.42%                  cs_switch-route-6
top               2.5%           1.28% (VDD and VSS)    kangaroo_srf-route-8
``VDDPLL``        2%             0.00%                  kangaroo_srf-route-8
================= ============== ====================== =========================

The PLL draws 3 mW from ``VDDPLL``, about 4.8 mA at 0.63 V. Sign-off's power figures are 82.1 mW
for ``srf_part`` (run ``srf_part-route-6``), 12.4 mW for ``cs_switch`` (run ``cs_switch-route-6``)
and 35.7 mW for the top's own cells (run ``kangaroo_srf-route-8``), which makes about 377 mW for the
block, 128 mW of it in the SRAMs at 4 mW each. The figure for the whole block in one run comes from
the release run. The drop in the package and the bumps is outside the 3% and belongs to the chip.

Abstracts and routing layers
----------------------------

Partitions route on M1 to M6 and the top on M1 to M7, with its power mesh on M8 and M9. Each
abstract obstructs the layers that its level uses, and the M4 and M5 obstructions stop 0.25 um
short of the edges that carry pins, so that a router one level up can reach them.

================ ============== ======================================= ============================
abstract         pins           obstructions                            supply pins
================ ============== ======================================= ============================
``kangaroo_srf`` M5 north and   M1 to M9 whole                          ``VDD``, ``VSS``,
                 south, M4 east                                         ``VDDPLL`` on M9
                 and west
``srf_part``     M5 south and   M1 to M5 whole, M6 above the SRAM row   ``VDD``, ``VSS`` on M6
                 north, M4 on
                 the side edges
``cs_switch``    M5 south and   M1 to M5 whole, M6 open                 ``VDD``, ``VSS`` on M6
                 north, M4 on
                 the side edges
``srf_pll``      M5 south       M1 to M7 over its 40 x 30 um            ``VDDPLL``, ``VSS`` on M8
                                                                        and M9
================ ============== ======================================= ============================

The chip cannot route over ``kangaroo_srf``, since the block uses every layer up to M9. Inside the
block the top routes over a partition's logic on M6 between the partition's straps and on M7
anywhere. The PLL's keep-out ring is not part of its own abstract. The top's floorplan keeps the
8 um ring free of cells and blocks M1 to M7 in it, except an M5 lane straight below the PLL's pins.

PLL views
---------

We write the PLL's views ourselves with ``views/make_pll_views.py``, which generates
``views/srf_pll.lef`` and the Liberty views ``views/srf_pll_ss.lib``, ``views/srf_pll_tt.lib`` and
``views/srf_pll_ff.lib``. The generated files are committed with their generator. The simulation
model is ``model/srf_pll_model.sv``, and ``rtl/srf_pll.sv`` is the black box that synthesis reads.
The analog team supplies the layout, which the views stand in for.

=============== ===== ============================================================================
pin             dir   what the views give
=============== ===== ============================================================================
``ref_clk``     in    clock pin on M5, 1.10 fF at TT
``cfg[15:0]``   in    0.62 fF a bit at TT, setup 120 ps and hold 60 ps to the rising ``ref_clk``
``clk_out``     out   at most 12 fF (``max_capacitance``), no timing arc
``lock``        out   asynchronous, with an arc of 150 ps from ``ref_clk`` that only gives the
                      timer a start point
``VDDPLL``      in    M8 and M9 stripes, 3 mW as leakage power
``VSS``         in    M8 and M9 stripes
=============== ===== ============================================================================

The signal pins sit on the south edge on M5, on tracks of the M5 grid, and the LEF obstructs M1 to
M7 over the PLL's body. The constraints bound ``lock`` as an asynchronous signal (a maximum delay
of one core cycle, no hold), so its arc sets no real timing. ``clk_out`` has no arc from
``ref_clk``, and the core clock is defined on ``clk_out`` itself, so the views model neither the
PLL's phase to its reference nor its jitter, which the 27 ps of uncertainty covers.

Every figure in the views is hand-written from the specification, not taken from a layout or a
simulation, so all of them are estimates: the pin capacitances, the delay and transition of
``lock``, the 3% capacitance step between corners and the power. The configuration checks of
120 ps and 60 ps and the 12 fF load are the specification's and are the same at every corner. The
top's SDC gives the PLL the 10% derate of a typical-only view. Beyond the 60 ps check, the
configuration bus keeps 234.2 ps of hold slack at SS (run ``kangaroo_srf-route-8``) and 70.8 ps at FF
(run ``kangaroo_srf-route-4``).

Scan
----

In ``shift`` mode, ``test_mode`` and ``scan_en`` are 1 and ``test_clk`` replaces the core and
register clocks. The block has 40 mux-D chains from ``scan_in[39:0]`` to ``scan_out[39:0]``. Each
chain starts in a partition (bits 31 to 0 in the SRF partitions, eight each, bits 39 to 32 in the
switch) and continues through the top's own flops behind a lockup latch, ending next to its
``scan_out`` pin.

======================================= ================== =========================
figure                                  value              run
======================================= ================== =========================
chains                                  40                 kangaroo_srf-route-4
flops per chain                         751 to 1,328       kangaroo_srf-route-4
lockup latches (``DLLx1``)              56                 kangaroo_srf-place-2
load of the longest chain at 100 MHz    about 13 us        kangaroo_srf-route-4
======================================= ================== =========================

Chains invert at every flop, since the kit's scan flop has only an inverted output. Flops on
``ref_clk`` are on no chain, so PLL control is not covered by scan and shifting never reprograms
the PLL. In functional use ``test_mode`` and ``scan_en`` must be held at 0.

Partition budgets
-----------------

Each partition was closed alone against port budgets of its own, which are the input and output
delays, driving cell and load in its SDC of each mode (``constraints/srf_part_func.sdc`` and the
others). The budgets count from the mean clock arrival at the partition's registers, like the
block's. ``make port-budgets`` reads them from those SDC files and measures, in flat timing of the
whole hierarchy, what each copy of a partition actually sees at its pins.

An input's figure is the latest (or earliest) arrival at the pin's loads inside the copy, taken
from the copy's mean clock arrival. It charges the wire from the pin to those loads to the budget
and does not credit the budget's driving cell, so it reads a few ps high. An output's figure is the
time that the outside takes after the pin up to the capturing register, uncertainty included,
taken from the driver's required time. A budget is met where the measured maximum is at most the
budget's maximum and the measured minimum at least the budget's minimum.

On the routed hierarchy (run ``kangaroo_srf-route-8``, ``make port-budgets``) the worst copy of
each partition gives the figures below, in ps. The maximum is the slow corner's, where it is
always largest, and the minimum the lower of the slow and fast corners.

========== ===== ============================ ===== ====== =================== ====== ======================
partition  mode  ports                        dir   max    flat maximum        min    flat minimum
========== ===== ============================ ===== ====== =================== ====== ======================
srf_part   func  ``sw*``                      in    575    640.3 (``u_srf3``)  -40    -6.3 (``u_srf1``, FF)
srf_part   func  ``sw*``                      out   575    768.0 (``u_srf0``)  -40    93.0 (``u_srf2``, FF)
srf_part   func  ``lane*``, ``mem*``,         in    450    657.2 (``u_srf3``)  -40    -51.9 (``u_srf0``, FF)
                 ``cmd_*``, ``rst_n``
srf_part   func  ``lane*``, ``mem*``          out   450    769.0 (``u_srf0``)  -40    -60.3 (``u_srf3``, FF)
srf_part   shift every data port              in    4000   5200.5 (``u_srf0``) -40    -53.8 (``u_srf0``, FF)
srf_part   shift every data port              out   4000   6375.8 (``u_srf0``) -40    -58.5 (``u_srf3``, FF)
cs_switch  func  ``lane*``                    in    575    585.7               -40    35.6 (FF)
cs_switch  func  ``lane*``                    out   575    902.6               -40    46.1 (FF)
cs_switch  func  ``cmd_*``, ``rst_n``         in    450    144.2               -40    -1.0 (FF)
cs_switch  func  ``stall``, ``cw_count*``,    out   450    36.6                -40    -18.6 (FF)
                 ``busy*``
cs_switch  shift every data port              in    4000   5038.2              -40    -2.7 (FF)
cs_switch  shift every data port              out   4000   5742.8              -40    -16.8 (FF)
========== ===== ============================ ===== ====== =================== ====== ======================

Only the command inputs and the status outputs of the switch keep their budgets. In ``func`` the
switch interface of the outer copies ``u_srf0`` and ``u_srf3`` and the switch's own lane outputs
run across the north channel, and the flat design loads those pins with 85 to 93 fF against the
budgets' 10 fF, with up to about 1 ns of slew at the loads of their inputs. Each of those nets is
one ``BUFx2`` port buffer of the sending level driving about 80 fF of top-level wire with no
repeater, and the first cell behind the receiving pin, a hold cell, then takes about 675 to 695 ps
at SS. That path sets the worst flat setup of ``u_srf3`` (-279.1 ps). The partitions' timing
models give their inputs slew-independent checks and no slew limit, so timing the top on those
models, as the flow and sign-off do, shows neither the slew nor its delay. The inner copies
``u_srf1`` and ``u_srf2``, one channel from the switch, keep their switch budgets by a wide margin
(at most 286.4 ps against 575 ps).

The cluster, memory and command side misses by about 80 to 320 ps, and the worst output of every
copy is ``mem1_st_valid``, into the top's store path. The minimum misses (down to -60.3 ps against
-40 ps) follow the clock skew between levels, since ``u_srf3``'s registers are clocked about 45 ps
before the top's own (648.4 ps against 693.5 ps at SS). In ``shift`` a partition's budget equals
the block's own 4.0 ns, so every port that passes from a block pin straight to a partition
(``scan_en``, ``scan_in``, ``scan_out`` and the cluster ports) exceeds it by the top's own wire.
Flat timing of the same run misses only hold in ``shift``, so these misses cost no shift cycle.

Pins without a timed path are named in the report. They are the ``lane<l>_index`` inputs, which
the top ties to constants, and ten ``cmd_base`` bits that the switch does not read.

Hand-off views
--------------

``make views`` writes every view below from each level's final database, into
``BUILD/LEVEL/views/`` (``build/`` by default), and ``make signoff`` writes them as well. None of
them is committed.

================================= ======================================================================
file                              contents
================================= ======================================================================
``LEVEL.gds``                     the level's GDS, the top's with the partitions merged in
``LEVEL.lef``                     abstract, as in Abstracts and routing layers
``LEVEL_slow.lib``                timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``             timing model at TT (0.70 V, 25 C)
``LEVEL_fast.lib``                timing model at FF (0.77 V, 0 C)
``LEVEL.v``                       routed netlist with scan, without fill, tap and decap cells
``LEVEL.spef``                    extracted parasitics, one file for every corner
``LEVEL_func.sdc``                constraints of the ``func`` mode
``LEVEL_shift.sdc``               constraints of the ``shift`` mode
================================= ======================================================================

``LEVEL`` is each of ``kangaroo_srf``, ``srf_part`` and ``cs_switch``. The partition views let the
chip time the hierarchy flat and check it level by level.

The installed ASAP7 kit gives the flow a single set of extraction rules, with one process corner,
so there is one SPEF for each level and it serves SS, TT and FF alike. No corner-specific
parasitics (such as a high and a low capacitance set) can be delivered from this kit.

Each timing model is written with one corner loaded and from the level's ``func`` constraints
without their driving cells, since the model would otherwise count a driving cell into every arc.
A model can only time a port against a clock that enters at a port. The top's core clock starts
at the PLL inside the block, so the top's model has arcs only for the register port
(``reg_clk``) and the resets on ``ref_clk`` and ``reg_clk``, and none for the ``cl<c>_*``,
``seq_*`` and ``mem_*`` ports. The chip times those from the top's SDC, with its budgets against
``core_clk_out``, or flat from the netlists and SPEF. The partitions' clocks enter at their ``clk``
port, so their models cover every port.

A partition's models also carry its electrical budget, so that the top's repair and sign-off
hold the nets across its edge to it. Every output has a ``max_capacitance`` equal to its load in
the constraints (10 fF), and every input other than ``clk`` a ``max_transition`` of 28 ps at each
corner. The constraints drive every input with a ``BUFx4_ASAP7_75t_R``, whose edge and delay cost
the worst input path of ``srf_part`` 8.7 ps at SS (+8.5 ps left). A bare edge of 28 ps at the pin
costs it the same, and ``cs_switch`` reaches that cost at 29.5 ps (runs ``srf_part-route-6`` and
``cs_switch-route-7``), so the partitions' own input timing holds within the limit. The models'
setup and hold figures are those of an ideal edge at the pin, so at the limit the top reads an
input path up to about 9 ps better than flat timing does.

The SDC views are written from the level's committed constraints in a session with the final
layout. Every budget then names, as its reference pin, the register that the constraints chose
as nearest the mean clock arrival, and a tool can read the file without the sign-off procedures
that the committed constraints source. The reason for each timing exception is given in the committed
constraints. The ``func`` view of ``srf_part`` reads back in OpenSTA with its netlist and SPEF views
without a message, at +8.6 ps of setup slack at SS, within 0.1 ps of its own sign-off run
(+8.5 ps, run ``srf_part-route-6``).

The fakeram SRAMs and the PLL have no layout in the kit, so they appear in the GDS as empty cells
of their own names and must be replaced at chip assembly.

Open and estimated items
------------------------

The block is not signed off. Each miss stands in the sign-off pending list with its figure. The
figures below are of run ``kangaroo_srf-route-11``, the best routed top, on the partitions that
give SIGNOFF PASS (runs ``srf_part-route-9`` and ``cs_switch-route-9``), and where marked of run
``kangaroo_srf-route-12``, route-11 through the top's first ECO, whose routing is worse: it left
four clock nets open, so flat timing and the clock-tree check cannot run on it. Runs
``kangaroo_srf-route-14`` to ``kangaroo_srf-route-16`` place the top anew, with no overflow at
their first global route. Route-16, routed without an ECO, reads better timing and clocks
(setup -209.8 ps at SS, hold -41.6 ps at FF, skew 153.7 ps, the port registers within 44.4 ps
at SS and 61.5 ps at FF) and worse routing (127 router markers after 15 rounds, 29 LVS shorts at
the partitions' edges). Route-18, with the taps balanced again on a first global route, reads
setup -201.1 ps at SS, hold -24.0 ps at FF, skew 107.7 ps (64.5 ps over the flip-flops), the
port registers within 44.4 ps at SS and TT, 47 router markers and 2 LVS shorts. Route-21,
route-18 through the top's ECO (commit bdcab19), meets hold and removal in the functional mode at
every corner in sign-off and reads setup -199.2 ps at SS, shift hold -114.5 ps at SS into the
register port, skew 115.7 ps, 29 slew pins, 62 router markers and 3 LVS shorts. The figures below
stay route-11's.

=================================== ===================================== ================================
item                                figure                                reason
=================================== ===================================== ================================
clock insertion from the PLL pin    760.7 ps latest, 613.3 ps mean,       about 60 ps for each 128.5 um
                                    against 595 ps                        of trunk extracted at any width
clock skew over every register      205.9 ps, against 100 ps              the balance priced the wide
                                                                          trunk lower than extraction
port-register skew                  71.0 ps at SS, 95.7 ps at FF,         the same
                                    against 44.4 ps (route-12: 126.5
                                    and 117.0 ps)
setup at SS, top                    -259.7 ps on 1,281 endpoints          the memory port's store path
                                    (route-12: -264.7 ps on 364)          and the switch's write-back
                                                                          data
hold at FF, top                     -70.8 ps on 99 endpoints              late port registers of
                                    (route-12: -82.2 ps on 24)            ``g_tap[3]``, where no hold
                                                                          cell fits the setup
flat setup at SS                    -243.8 ps on 1,679 endpoints          the switch's write-back data
                                                                          and the store path
routing, DRC and LVS of the top     8 shorts, 6 DRC bends, 2 LVS shorts   top wires on the partitions'
                                    (route-12: 4 open clock nets, 980     supply pins at their edges;
                                    spacing faults, 1 LVS short)          route-12: its ECO's router
                                                                          beside kept clock wires
slew and load at SS                 76 pins, worst 0.63 ns; 5 pins,       long repeater nets
                                    worst 13.1 fF (route-12: 85 pins,
                                    worst 0.658 ns; 6 pins)
partition budgets                   missed on 10 of 14 groups, worst      run kangaroo_srf-route-8, not
                                    902.6 ps against 575 ps               measured since
=================================== ===================================== ================================

The following rest on estimates:

- The SRAMs have a typical timing view only and are timed with a 10% derate, so every timing figure
  that passes through them is an estimate.
- The PLL's views are hand-written (see PLL views).
- The whole block's power comes from the release run, and the per-level figures above from three
  different runs.
- ``seq_ready``'s time after reset rests on the PLL model's relock time.

The top's timing model has no arcs for the core-clock ports, as explained under Hand-off views,
and the SPEF has one corner because the kit has one.
