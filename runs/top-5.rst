The top's clock trunk, command copies and global route
======================================================

Run ``kangaroo_srf-route-4`` placed the partitions' registers at 684 ps mean and 834 ps latest from
the PLL pin against 595 ps, with 179 ps of skew. This record breaks its extracted trunk down stage
by stage, names its latest registers, and follows the fixes through the tree of run
``kangaroo_srf-cts-4`` (route-4's placement, new tree) and run ``kangaroo_srf-route-5`` (the top
rebuilt from synthesis with the command copies kept apart).

The extracted trunk
-------------------

Arrival at the slow corner on the routed top of run ``kangaroo_srf-route-4`` (its SPEF, the
partitions' timing views), from the PLL pin to ``u_srf0``'s clock pin. Fanout counts the driver.

.. code-block:: text

   cell                          master                 out ps  wire ps  in ps   slew  fanout  from -> to (um)
   u_pll_clock_buffer.u_buffer   BUFx4f_ASAP7_75t_SL      12.5     0.1    12.6    6.7    2    (803,196)
   u_core_clock_mux.u_mux        AO22x2_ASAP7_75t_SL      55.4     0.9    56.3   69.8    3    (803,195)
   u_core_clock_gate.u_icg       ICGx4_ASAP7_75t_SL       92.3    11.3   103.6   56.4    2    (803,194) -> (752,237)
   clock_trunk_0                 BUFx24_ASAP7_75t_SL     137.1    24.6   161.6   78.0   13    (752,237) -> (624,237)
   clock_trunk_1                 BUFx24_ASAP7_75t_SL     200.0    21.0   221.0   71.0    6    (624,237) -> (495,237)
   clock_trunk_2                 BUFx24_ASAP7_75t_SL     258.6    19.8   278.4   70.6   11    (495,237) -> (367,237)
   clock_trunk_3                 BUFx24_ASAP7_75t_SL     316.3    20.9   337.2   71.9   12    (367,237) -> (238,237)
   clock_trunk_4                 BUFx24_ASAP7_75t_SL     374.8    24.1   398.9   81.1   12    (238,237) -> (110,237)
   clock_trunk_5                 BUFx24_ASAP7_75t_SL     438.6     3.8   442.3   40.4   24    (110,237)
   clock_tap_u_srf0              BUFx12f_ASAP7_75t_SL    462.1     0.6   462.6   10.6    2    -> u_srf0/clk

Each 128 um stage costs about 60 ps: 36 to 40 ps in the buffer, which sees 70 to 80 ps of input
slew, and 20 to 25 ps in the wire. That is 0.45 ps/um, and the PLL path ahead of the trunk adds
104 ps. The plan expected 0.29 to 0.34 ps/um from a double-width M6 wire, but both the flow's
extraction and sign-off's read the trunk at the layer's single width. The kit's extraction rules
hold one width for each layer, so a 129 um M6 segment of ``clock_trunk_1_net`` is 1,524 ohm
(11.8 ohm/um) in either SPEF, and the double width buys nothing in the figures. Every tap of the
segment hung on the trunk net as well (6 to 24 loads a node), and the test mux drove the ungated
registers' delay chain 57 um away besides the gate, which gave the gate 70 to 75 ps of input slew.

Below the pins, ``u_srf0``'s registers sit 192 to 222 ps after its clock pin. The other partitions'
pins were delayed to the latest tap by chains of 3 to 14 LVT buffers (``u_srf3``: 14, 260 ps).

The latest registers were the top's own: the memory port's store lanes under taps
``group4_17`` and ``group1_2`` at 815 ps, and the lockup latch ``scan_lockup_37_core`` at
833.7 ps in the clock-tree check. The groups' means were balanced at placement, but extracted
they spread from 707 to 814 ps, and a group of 210 registers took 215 ps below its LVT tap.

The new tree
------------

Changes in ``flow/kangaroo_srf/cts.tcl``:

- The trunk is an express line. Each node drives only the next node, the partitions' taps and
  one branch buffer in the middle of its segment, and the branch drives the segment's register
  taps.
- The trees below the register taps and the delay chains are SLVT, like the trunk.
- The 629 registers on the core ports' paths (found by walking the logic from each ``cl*``,
  ``seq_*`` and ``mem_*`` port to the first register) are grouped apart from the others.
- Each balance round is measured on legalized chains, and the last rounds close the remainder
  to the nearest buffer.

On the detailed placement of run ``kangaroo_srf-route-4`` (run ``kangaroo_srf-cts-4``, placement
estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - run kangaroo_srf-route-4, tree stage
     - run kangaroo_srf-cts-4
   * - balance target (latest tap before delay)
     - 715.9 ps
     - 663.2 ps (``u_srf0``)
   * - top's registers, SS: mean, min, max
     - 716.7, 672.5, 832.1 ps
     - 664.2, 653.2, 725.2 ps
   * - skew of the top's registers, SS / FF
     - 159.6 / 178.2 ps
     - 72.0 / 113.1 ps
   * - partitions' clock pins, SS
     - 459.7 to 519.2 ps
     - 417.3 to 458.5 ps
   * - setup after the tree's repair, SS
     - -449 ps
     - -430 ps

The stage delay of the express line did not fall: with 3 to 5 loads a node it is still 57 to
61 ps, since the wire's resistance, not its loads, sets the input slew of the next buffer.
``u_srf0``'s pin is reached at about 455 ps and its registers at 663 ps mean, which sets the
target for every other tap. At FF the skew is 113 ps because a chain of buffers shrinks faster
from SS to FF than a trunk path whose delay is partly wire: the core reset's ungated registers,
behind a chain of about 30 buffers, are the earliest at FF (435 ps against 470 to 528 ps).

What is left
------------

The insertion limit cannot be met by the north-channel trunk: 700 um at 0.45 ps/um plus the PLL
path and ``u_srf0``'s own 208 ps is about 660 ps. The next attempts are the ones of the plan: the
partitions' clock pins at the centre of their logic, which takes the descent past the SRAM row out
of their trees, and a trunk on M8, whose extracted resistance is 8.4 ohm/um against M6's 11.9.

The top rebuilt
---------------

Three rebuilds of the top from synthesis followed, each on the partitions' views of runs
``srf_part-route-4`` and ``cs_switch-route-5`` and each judged at placement, at the tree and at
global route before any detailed route:

- ``kangaroo_srf-route-5`` (commit f80c853): the command, reset and status copies kept apart by
  synthesis (5,084 flops against 4,948) and placed beside the pins they feed, the new tree, the
  top's setup repair at global route, and M6 at its full global-route capacity. It was stopped in
  the global route's hold repair, once the next RTL had landed.
- ``kangaroo_srf-route-6`` (commit 2dbac08): the reset release pipeline and the registered memory
  port, the release stages at fixed places, the fanout trees bounded by span, and the memory
  port's lanes moved beside the partitions' memory pins. Stopped at its first global route.
- ``kangaroo_srf-route-7`` (commit 486e6ad): the same without the lanes' move.

.. list-table::
   :header-rows: 1

   * - figure (SS setup, FF hold)
     - route-4
     - route-5
     - route-6
     - route-7
   * - detailed placement: WNS, TNS
     - -375 ps, -30.8 ns
     - -258 ps, -21.6 ns
     - -383 ps, -28.0 ns
     - -169 ps, -25.3 ns
   * - after the tree's repair: WNS, TNS
     - -449 ps, -62.6 ns
     - -336 ps, -39.5 ns
     - -227 ps
     - -226 ps, -44.0 ns
   * - top's registers at the tree: skew SS / FF
     - 159.6 / 178.2 ps
     - 79.8 / 107.6 ps
     - 123.1 / 132.8 ps
     - 71.1 / 123.3 ps
   * - first global route: overflow, WNS
     - 6,036 (on route-4's tree)
     - 2,942, -259 ps
     - 12,174, -209 ps
     - 12,227, -210 ps
   * - end of the global route stage: overflow, WNS, FF hold
     - 5,144, -355 ps (no setup repair), +16 ps
     - stopped in hold repair; -214.6 ps after setup repair
     - stopped
     - 10,930, -212 ps, -23 ps (14 endpoints)
   * - top's registers at global route: mean, skew SS / FF
     - 730.5 ps, 165.1 / 179.2 ps
     - n/a
     - n/a
     - 679.7 ps, 92.3 / 134.4 ps

In route-5 the command paths left the worst list: ``u_srf0``'s command copy stands beside its
pins (87.8, 9.1 um). On route-7's global-routed database (placement estimate) the path from
``g_cmd_part[0].u_cmd_part.q[5]`` to ``u_srf0/cmd_length[5]`` has +395.4 ps, against -363.6 ps
from ``u_cmd_switch.q[5]`` in route-4's sign-off, and the copies for ``u_srf1``, the switch and
``u_srf3`` have +382.2, +388.5 and +358.5 ps.

In route-5 the worst paths were the memory port's load control from ``mem_ld_valid`` (-258 ps at
detailed placement) and the recovery bound to ``seq_ready``'s synchronizer (-80 ps). In route-6
and route-7 both are gone from the list. Their worst paths are now the store slices' output
registers behind ``mem_st_ready``, which by review finding C-3 drives the slices without a
register (-233 ps at detailed placement in route-6, -212 ps at the end of route-7's global route
on ``u_mem_port.g_out_slice[5].out_q``), and scan joins from the memory lanes to the stream
controller, which the flow times in both modes.

The first global route of route-6 and route-7 overflows four times as often as route-5's, mostly
vertically (M5 5,533 and M7 3,400 in route-7) and in the south channel below ``u_srf2``, where
global placement put store lane 5 (181 cells in 80 x 10 um). Moving the load lanes beside the
partitions' memory pins made no difference (12,174 against 12,227). The memory port's new
registers and the long vertical runs of its lanes between the north-edge ports and the
partitions' south-edge memory pins are the next thing to place.
