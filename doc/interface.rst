Kangaroo-SRF interface
======================

Kangaroo-SRF is the stream register file (SRF) and conditional-stream switch of a media stream
processor. Eight arithmetic clusters run one kernel in lockstep and each owns one SRF bank.
This document gives what is seen at the ports and registers, completely enough to verify from.
Times are in cycles of ``clk_core`` (0.8889 ns) unless a clock is named.

Streams and banks
-----------------

A stream is striped across the eight banks. Record ``i`` of a stream lives in bank ``i mod 8`` at
bank-local record ``4*base + i/8``, where ``base`` is the descriptor's base line. Cluster ``c``
owns bank ``c``, and its ``rd``, ``wr`` and ``ix`` ports reach that bank. A bank holds 4,096
records of 32 bits as 1,024 lines of four records, and line numbers wrap modulo 1,024. Bank-local
record ``j`` is in line ``j/4``, sub-bank ``(j/4) mod 4``, row ``j/16``, at bits
``32*(j mod 4)+31 : 32*(j mod 4)``, so consecutive lines rotate over the four sub-banks (one
``fakeram_256x128`` each).

Bank ``b`` holds ``share(n, b) = (n > b) ? (n - b + 7) / 8 : 0`` records of a stream of ``n`` records.
A line that a stream covers only in part is written by read-modify-write: records of the line
outside the stream keep their values. This holds for cluster writes, conditional writes and memory
loads alike.

Each bank has six stream engines:

======== ================================ ==========================
engine   use                              cluster side
======== ================================ ==========================
rd0-rd2  sequential or conditional read   ``cl<c>_rd<k>`` or switch
wr       sequential or conditional write  ``cl<c>_wr`` or switch
ld       memory load                      ``mem_ld``
st       memory store                     ``mem_st``
======== ================================ ==========================

Clocks, resets and modes
------------------------

========== ================= ========== ===========================================
clock      source            period     domain
========== ================= ========== ===========================================
clk_ref    port ``ref_clk``  8.0 ns     PLL reference and PLL control
clk_core   ``u_pll/clk_out`` 0.8889 ns  everything else
clk_reg    port ``reg_clk``  5.0 ns     register port, asynchronous to the core
clk_test   port ``test_clk`` 10.0 ns    scan shift only
========== ================= ========== ===========================================

The PLL output passes a clock buffer, the test clock mux and then a glitch-free clock gate whose
enable is synchronized on the ungated clock. ``core_clk_out`` is the gated core clock, taken from
the core tree at the same insertion as the port registers, for the clusters, sequencer and memory
engine to share. Every synchronous port is timed to it.

Every reset is active low, asserted asynchronously, and released through a two-flop synchronizer in
its own domain. The minimum assertion of each reset pin is 40 ns, which covers five ``clk_ref``
cycles, the synchronizers of every domain that sees it and the core reset tree.

============== =====================================================================================
reset          effect of this reset alone
============== =====================================================================================
rst_core_n     The core is reset: descriptor table cleared, every stream aborted, every handshake
               output of the core idle. The SRF contents are kept, except lines that a stream was
               writing, whose records hold old or new values. The register port and PLL are
               unaffected. A core register access is decided by ``seq_ready`` as the register port
               protocol states, and ``PLL_CONFIG`` and ``PLL_STATUS`` are answered as usual.
rst_reg_n      The register port returns to idle at the first ``reg_clk`` edge after ``rst_reg_n``
               asserts, and ``PLL_CONFIG`` returns to 0x0009. An access in progress is dropped
               without ``reg_ack``. The loaded PLL configuration, the core and its streams are
               unaffected. A core access that was crossing is either completed in full or not
               done at all. The port's view of the core reset is not reset, so an access in the
               first cycle after the release follows the same rules as any other.
rst_ref_n      PLL control is reset. The core is reset as well (its reset needs the reference
               domain out of reset). The PLL's configuration bus keeps its value; after the release
               PLL control runs one reconfiguration sequence, which reloads ``PLL_CONFIG``.
============== =====================================================================================

The core reset is released only when ``rst_core_n`` is high, the reference domain is out of
reset, no reconfiguration is in progress and the PLL is locked. It is then held for 64 further
core cycles, after which the release passes a pipeline of equal depth to every group of core
registers (the partitions, the switch, the memory port, the stream controller and the core half
of the register crossing). If the count ends at core edge R, every group makes its first update
out of reset at edge R + 6, and ``seq_ready`` rises at that edge. An access at any port in the
first cycle in which ``seq_ready`` is high is therefore taken as in any later cycle.
``seq_ready`` is high exactly while the core is out of reset. It falls asynchronously, with no
core clock edge, whenever the core reset asserts for any reason, and every group is in reset from
the next core edge. A port peer must treat every transfer as void while ``seq_ready`` is low.
``seq_active`` and ``seq_stall`` are void while ``seq_ready`` is low, and after a core reset
asserts they clear within six core edges. No port of a domain accepts a transfer while that
domain is in reset.

There are two modes. In ``func`` the PLL clocks the core. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and ``test_clk`` replaces the core and register clocks. Flops on ``clk_ref``
are never on a scan chain, and the PLL configuration is never loaded while ``test_mode``
(synchronized into ``clk_ref``) is 1. Leaving scan mode requires a reset of every domain.

PLL reconfiguration
~~~~~~~~~~~~~~~~~~~

A write to ``PLL_CONFIG`` asks PLL control for a reconfiguration. PLL control, in ``clk_ref``:

1. asserts the core reset request and waits until the core confirms that its reset has been
   applied for 64 cycles and the core clock gate is closed. While ``lock`` (synchronized into
   ``clk_ref``) is low the core has no usable clock and its reset is already asserted, so this
   step then ends without the confirmation;
2. loads the new value onto the PLL's configuration bus;
3. waits 32 ``clk_ref`` cycles of relock time, then for ``lock`` (synchronized) to be high or for
   a newer ``PLL_CONFIG`` value, which it then loads in the same way;
4. releases the request. The gate reopens, and the core leaves reset after its 64-cycle count.

The core is therefore reset by every reconfiguration, even one that never drops ``lock``.
A sequence that leaves the PLL unlocked, because its value does not lock or because it equals the
value already loaded while ``lock`` is low, waits until a newer write replaces it.
A loss of lock outside this sequence closes the gate and resets the core at once.

Top-level ports
---------------

Cluster ports (``c`` = 0 to 7, south edge in cluster order, ``clk_core``, budget 355 ps in and out):

======================= ===== ====== ==========================================================
port                    dir   width  meaning
======================= ===== ====== ==========================================================
cl<c>_rd<k>_data        out   32     read stream buffer k record (k = 0 to 2)
cl<c>_rd<k>_valid       out   1      record valid
cl<c>_rd<k>_ready       in    1      cluster takes the record
cl<c>_wr_data           in    32     write stream record
cl<c>_wr_valid          in    1      record valid
cl<c>_wr_ready          out   1      write stream buffer takes the record
cl<c>_ix<k>_addr        in    12     index read, bank-local record number (k = 0, 1)
cl<c>_ix<k>_valid       in    1      request valid
cl<c>_ix<k>_ready       out   1      request accepted
cl<c>_ix<k>_rdata       out   32     read data, in request order
cl<c>_ix<k>_rvalid      out   1      read data valid (no back-pressure)
cl<c>_cw_data           in    32     conditional write record
cl<c>_cw_valid          in    1      record present this cycle (no back-pressure)
cl<c>_cr_req            in    1      conditional read request
cl<c>_cr_data           out   32     conditional read record
cl<c>_cr_valid          out   1      record delivered for the request 8 cycles earlier
======================= ===== ====== ==========================================================

Sequencer (west edge, ``clk_core``, 355 ps):

============== ===== ====== ==============================================================
port           dir   width  meaning
============== ===== ====== ==============================================================
seq_stall      out   1      the kernel loop must stall (conditional reads)
seq_active     out   16     descriptor d's stream is running
seq_ready      out   1      core out of reset
============== ===== ====== ==============================================================

Memory engine (north edge, ``clk_core``, 445 ps):

============== ===== ====== ==============================================================
port           dir   width  meaning
============== ===== ====== ==============================================================
mem_ld_data    in    256    load beat, record of bank c in bits 32c+31:32c
mem_ld_valid   in    1      beat valid
mem_ld_ready   out   1      beat accepted when valid and ready
mem_st_data    out   256    store beat, same layout
mem_st_valid   out   1      beat valid
mem_st_ready   in    1      memory engine takes the beat
mem_st_last    out   1      last beat of the store stream
============== ===== ====== ==============================================================

Register port (north edge, ``clk_reg``, 2.25 ns):

============== ===== ====== ==============================================================
port           dir   width  meaning
============== ===== ====== ==============================================================
reg_req        in    1      access request (four-phase)
reg_we         in    1      1 = write
reg_addr       in    8      word address
reg_wdata      in    32     write data
reg_ack        out   1      access complete
reg_rdata      out   32     read data, valid with ``reg_ack``
reg_err        out   1      access refused, valid with ``reg_ack``
============== ===== ====== ==============================================================

Clocks, resets and test (east edge, below the PLL): ``ref_clk``, ``reg_clk``, ``test_clk``,
``rst_core_n``, ``rst_reg_n``, ``rst_ref_n``, ``test_mode``, ``scan_en``, ``scan_in[39:0]``,
``scan_out[39:0]`` in and out, and ``core_clk_out`` out.

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The port
raises ``reg_ack`` with ``reg_rdata`` and ``reg_err`` when the access is done. The master drops
``reg_req``, and ``reg_ack`` falls right after the first ``reg_clk`` edge at which ``reg_req`` is
low. A new access is accepted only after ``reg_req`` has been seen low. A ``reg_req`` that is low
at any rising edge of ``reg_clk`` during a register-port reset, from the assertion of ``rst_reg_n``
to its synchronized release, counts as seen low. An address that is not in the map completes with
``reg_err`` = 1. ``reg_rdata`` is 0 whenever ``reg_err`` is 1.

We call S the rising edge of ``reg_clk`` at which the port takes an access. It is the first edge
at which ``reg_req`` is 1 after it has been seen low, but never earlier than the third rising edge
after ``rst_reg_n`` rises (the fourth if ``rst_reg_n`` rises within a flop's setup and hold window
of an edge). S + n is the n-th rising edge after S.

``PLL_CONFIG``, ``PLL_STATUS`` and unmapped addresses are answered at S whatever the state of the
core, and never wait for it. A bad PLL configuration can therefore always be replaced, also while
the core is held in reset. A core register (address 0x00 to 0x42) is decided by ``seq_ready`` at
its pin:

* The access is taken, with its effect and ``reg_err`` = 0, when ``seq_ready`` is high from S
  until ``reg_ack`` rises.
* It is refused, with ``reg_err`` = 1 and no effect, when ``seq_ready`` is low at S and stays low
  until 10 ns after S.
* In every other case it is completed exactly once, taken or refused. These cases are
  ``seq_ready`` rising within 10 ns after S, and ``seq_ready`` falling after S but before
  ``reg_ack`` rises. An access that ends with ``reg_err`` = 1 after such a fall may already have
  acted at the ports before the fall (a START may have started its stream, ``seq_active`` may
  have risen and store beats may have left). Every transfer made while ``seq_ready`` was high
  stands, and the core reset then clears the descriptor table as usual.

A core reset that asserts after ``reg_ack`` rises leaves the access as it completed. That
includes the reset of a reconfiguration, which asserts a few ``clk_ref`` cycles after the
``reg_ack`` of a ``PLL_CONFIG`` write, so a core access made right after such a write can be taken
and then have its effect cleared.

``reg_ack`` rises right after the edge below at the latest. The core clock runs whenever
``seq_ready`` is high.

============================================ =================================================
access                                       ``reg_ack`` by edge
============================================ =================================================
``PLL_CONFIG``, ``PLL_STATUS``, unmapped     S
core register, refused                       S + 3
core register, taken                         S + 8
core register, ``seq_ready`` falls after S   S + 8, or the fourth edge after the fall if later
============================================ =================================================

``PLL_STATUS[0]`` is ``lock`` after a two-flop synchronizer in ``clk_reg``.
``PLL_STATUS[2]`` reads 1 when ``seq_ready`` has been low for the 15 ns before the read's S, and 0
when it has been high for the 15 ns before S. Otherwise it may read either value.
``PLL_STATUS[1]`` is set in ``clk_reg`` by the write itself. It reads 1 in every read from a
``PLL_CONFIG`` write until 80 ns before ``seq_ready`` rises at the end of the reconfiguration, and 0
from that rise on, with either value in between. This holds while ``rst_core_n`` stays high,
``lock`` is held after the relock, and no further write or reset comes. ``PLL_STATUS[1]`` is also 1
during the sequence that follows the release of ``rst_ref_n``.

Register map
~~~~~~~~~~~~

=============== ========= ====== ====== =========================================================
register        address   access domain fields
=============== ========= ====== ====== =========================================================
DESC_KIND(d)    4d        rw     core   [2:0] kind, [5:4] read buffer (0 to 2)
DESC_BASE(d)    4d+1      rw     core   [9:0] base line
DESC_LENGTH(d)  4d+2      rw     core   [15:0] length in records, 1 to 32,768. A stored 0, also
                                        after reset, reads 0x8000 and means 32,768.
DESC_STATUS(d)  4d+3      r      core   [0] active, [1] done, [2] refused, [31:16] record count
START           0x40      w      core   [3:0] descriptor to start
STOP            0x41      w      core   [3:0] descriptor to stop
CORE_STATUS     0x42      r      core   [15:0] active descriptors
PLL_CONFIG      0x50      rw     reg    [15:0] PLL configuration, 0x0009 after reset
PLL_STATUS      0x51      r      reg    [0] lock, [1] reconfiguration in progress,
                                        [2] core in reset
=============== ========= ====== ====== =========================================================

Unused field bits read 0. Writes to read-only registers and reads of START and STOP complete
without an error and have no effect (reads return 0). The descriptor table resets to zero. A write
to the fields of an active descriptor acts at its next START, and the running stream and its count
are unchanged. Kinds:

==== ================= ======== ==================================================== ====== =====
kind stream            engine   done when                                            record STOP
==== ================= ======== ==================================================== ====== =====
1    sequential read   rd<buf>  every record has been taken by its cluster           18     13
2    sequential write  wr       every record has been written to the SRAMs           33     32
3    conditional read  rd<buf>  every record has been delivered to a cluster         16     13
4    conditional write wr       length records written, or after STOP and the flush  39     32
5    memory load       ld       every record has been written to the SRAMs
6    memory store      st       every beat has been taken by the memory engine       19     16
==== ================= ======== ==================================================== ====== =====

The last two columns bound the end of a stream. ``seq_active[d]`` is 0 from the given core edge
after the cycle in which the stream's last record moves at its port, and from the given core edge
after the rise of its STOP's ``reg_ack``. The last record of kind 3 is its delivery with
``cr_valid``, that of kind 4 the record that completes its length at the ``cw`` pins, and that of
kind 6 the last beat taken. ``DESC_STATUS`` shows the stream done five cycles before
``seq_active[d]`` falls. A memory load's end has no such bound, because the other engines of
its banks can keep its sub-banks and line paths busy for as long as their streams run.

Kinds 0 and 7 are refused at START. A START whose engine is already busy in any bank, or on the
switch for kinds 3 and 4, is refused: ``refused`` is set and nothing else changes. A START of an
active descriptor is refused. A START on a descriptor sets ``active`` and clears ``done``,
``refused`` and the count. ``seq_active[d]`` rises only when every bank and the switch have taken
the start, so a cluster may send records from the cycle after it sees the rise. Conditional write
records and conditional read requests before the rise may be taken or dropped. Every accepted
stream raises ``seq_active[d]`` for at least one cycle. When the stream is done, ``active`` falls,
``done`` rises and the count holds the records moved. STOP ends a stream early: a read stream stops
delivering, and a write stream or conditional write is drained and its partial lines are written by
read-modify-write, after which it is done with the count of records actually written. A STOP of a
descriptor that is not active has no effect. A stopped memory load writes its partial line at once,
and a stopped memory store sends no further beat (no ``mem_st_last``). A stopped store counts the
records of the beats taken. Lengths above 32,768 are not supported.

Cluster port protocols
~~~~~~~~~~~~~~~~~~~~~~

Read stream ``rd<k>`` is valid/ready: a record moves in a cycle where both are 1. It delivers
the bank's share of the stream in order. ``valid`` and the data hold until the record is taken,
except at a STOP or a reset. ``valid`` is 0 outside an active sequential read on that buffer.

Write stream ``wr`` is valid/ready. ``ready`` is 1 only while a sequential write is active and
the bank's share is not complete.

Index port ``ix<k>`` accepts a request in a cycle where ``valid`` and ``ready`` are both 1. Read
data returns in request order with ``rvalid``. The data is at the pins at most 6 cycles after the
request when the read meets no bank conflict and does not wait in order behind an earlier read of
its port that returned late. A late return delays each later read of its port until the port has
had as many cycles without a request as the return was late. A read that meets bank conflicts has
no fixed bound on its wait. Each port accepts one request every cycle while its queue (4 entries)
has room, and a queue may issue several of its requests in one cycle to different sub-banks,
returning them in order. Index reads work whenever the core is out of reset.

Conditional write ``cw``: every cycle, the valid records of the eight clusters are taken in
cluster order 0 to 7 and appended to the active conditional write stream. The k-th record of the
stream goes to bank ``k mod 8``. A record presented while no conditional write is active is
dropped. A record at the pins in cycle t is in its bank's write stream buffer by cycle t+8.

Conditional read ``cr``: every cycle, the requesting clusters are served in cluster order from
the next records of the active conditional read stream. The record for a request in cycle t is at
the pins in cycle t+8 with ``cr_valid`` = 1. A request past the end of the stream, or with no
conditional read active, gives ``cr_valid`` = 0 in cycle t+8.

Stall. The sequencer samples ``seq_stall`` at each rising edge, and no cluster raises ``cr_req``
in a cycle that follows a sampled 1. The switch raises the stall when some lane's buffered
records plus refills in flight fall below ``min(L, records of the stream left in that lane)``,
with L = 8, which is the full loop from the switch's decision through the sequencer back to the
switch's input (7 cycles at most) plus one. ``seq_active`` of a conditional read rises no
earlier than ``seq_stall`` shows the stall that the empty lane buffers raise at START, so a
sequencer may request from the cycle after it sees the rise. While the sequencer keeps these
rules, ``seq_stall`` is high for a conditional read with records left only in the 9 cycles from
the one in which its ``seq_active[d]`` rises. Refills in flight count as held
records, so the rule covers a refill gap only while each refill reaches the switch within 11
cycles of its ``ex_pop``. The partition's deadline arbitration keeps a conditional read's line
refills within that bound, and the bench checks it with a lane-buffer underflow assertion. Each lane's expansion buffer holds 12 records. With every
cluster requesting and no refill gap, a 1,024-record conditional read takes 128 cycles.

Memory-side protocol
~~~~~~~~~~~~~~~~~~~~

``mem_ld`` and ``mem_st`` are valid/ready, a beat moving in a cycle where both are 1.
``mem_st_valid`` and the beat's data and ``mem_st_last`` hold until the beat is taken, except at a
STOP or a reset. Beat t of a stream carries records 8t to 8t+7. A stream of n records takes
``ceil(n/8)`` beats. Load bits past the end are ignored, and store bits past the end are 0.
``mem_ld_ready`` is 0 unless a memory load is active, and ``mem_st_valid`` is 0 unless a memory
store is active. ``mem_st_last`` is 1 with the last beat.

``mem_ld_ready``, ``mem_st_valid``, ``mem_st_last`` and ``mem_st_data`` come straight from
registers. ``mem_ld_valid`` and ``mem_ld_data`` end in registers at the pins, and
``mem_ld_ready`` never depends on ``mem_ld_valid`` of the same cycle. ``mem_ld_ready`` is 1 in
cycle c exactly when all of these hold:

1. the load's START reached the memory port in cycle c - 4 or earlier, and no STOP of it has
   reached the port since, up to and including cycle c - 1;
2. the load flag ``mem<l>_ld_ready`` of every bank was 1 at its partition pin in cycle c - 3.
   A bank that the stream's last beat does not reach is left out once every beat before the
   last has moved, in cycle c - 5 or earlier;
3. the beats that moved up to cycle c - 1 are fewer than the stream's beats.

The memory port sees a command one cycle after the stream controller sends it, and the
partitions' pins one cycle after the port. With every flag high, ``mem_ld_ready`` therefore stays
1 from its first rise until the last beat has moved, whatever ``mem_ld_valid`` does, and a stream
of n beats with ``mem_ld_valid`` held high moves in n consecutive cycles.

A load beat takes two cycles from the pins to the partition pins, so a beat that moves in cycle
t is at the partition in cycle t + 2. A load beat that moves in the cycle of its stream's STOP is
written to the banks.

``mem_st_ready`` acts in the cycle in which it is seen: with ``mem_st_ready`` held high the port
sends one new beat every cycle while beats are ready, and no beat is ever sent twice.

Where requests meet
-------------------

======================================================= =====================================================
case                                                    outcome
======================================================= =====================================================
Index read of a record still in a write stream buffer   The SRAM contents at the read's access are returned;
                                                        the order against the write is free. A record is
                                                        certain to be read back once its stream is done.
Memory load into lines that a stream is reading         Free: each record read is the old or the new value.
Two write streams on one line at once                   Free: each record of the line holds an old value or
                                                        one that a stream wrote to it.
Two descriptors on one engine                           The second START is refused (``refused`` = 1).
Core register access around a core reset                Decided by ``seq_ready`` as the register
                                                        port protocol states. ``PLL_CONFIG`` and
                                                        ``PLL_STATUS`` are answered as usual.
PLL_CONFIG write while a reconfiguration runs           The newest value is loaded by one further sequence.
Conditional stream not a multiple of 8                  The last line is partial; a conditional write's
                                                        partial lines are written by read-modify-write.
Conditional read requests past the end                  ``cr_valid`` = 0.
Conditional write records past the length               Dropped; the stream is done at the length.
Conditional write that produces fewer records           STOP drains the switch, writes the partial lines,
                                                        and ``DESC_STATUS`` gives the count.
Two index reads of one sub-bank in a cycle              One waits a cycle (a bank conflict).
======================================================= =====================================================

Sub-bank arbitration
--------------------

Each cycle each SRAM is granted to one request, in this order: a stream engine whose slack has run
out (the write engine first, then the read engines, then the memory lines), then index reads (the
oldest waiting request for that sub-bank), then stream and memory lines that still have slack.
A bank moves at most one line read and one line write a cycle, across all its sub-banks. A read
buffer's slack therefore includes the time it waits behind the other read buffers for the line
read path, and it runs out when its held records no longer cover that wait.

Partition interfaces
--------------------

``srf_part`` holds two banks, its local lanes 0 and 1, and does not know its position.
``lane<l>_index[2:0]`` gives each lane's bank number. Every port is on ``clk``. ``rst_n`` is
active low, asserted asynchronously and released on a ``clk`` edge, and it clears the partition's
reset entry stage at once. Every flop of the partition is in reset from the first edge after
``rst_n`` falls, and makes its first update at the second edge after ``rst_n`` rises (the entry
stage is set at the first). The top therefore drives ``rst_n`` from depth 3 of its release
pipeline, counting its root as depth 0.

==================== ===== ====== =============================================================
port                 dir   width  meaning
==================== ===== ====== =============================================================
clk, rst_n           in    1      core clock and synchronized reset
scan_en, test_mode   in    1      scan controls
scan_in              in    8      scan chains in
scan_out             out   8      scan chains out
lane<l>_index        in    3      bank number of lane l
lane<l>_<cluster>    -     -      the cluster port of that bank, names as at the top without
                                  ``cl<c>_`` (for example ``lane0_rd1_data``)
sw<l>_cw_data/valid  out   32+1   conditional write record to the switch
sw<l>_wb_data/valid  in    32+1   compacted record from the switch into the write buffer
sw<l>_ex_data/valid  out   32+1   expansion refill, one for each earlier ``ex_pop`` of the stream
sw<l>_ex_pop         in    1      the switch asks for one record of the conditional read
sw<l>_cr_req         out   1      conditional read request to the switch
sw<l>_cr_data/valid  in    32+1   conditional read result from the switch
mem<l>_ld_data/valid in    32+1   load record into the bank
mem<l>_ld_ready      out   1      room for at least 5 more records
mem<l>_st_data/valid out   32+1   store record from the bank
mem<l>_st_ready      in    1      room for at least 4 more records
cmd_*                in    32     command bus, below
lane<l>_busy         out   6      engines rd0, rd1, rd2, wr, ld, st busy (bits 0 to 5)
==================== ===== ====== =============================================================

Ready flags between partition and top are credits with a fixed round trip: a sender may still send
in the four cycles after the last cycle in which ``ready`` was 1 at the receiver's pin, and the
receiver keeps room for them. A load sender may still send in the five cycles after the last cycle
in which ``mem<l>_ld_ready`` was 1 at the partition pin, because the top registers ``mem_ld_valid``
at its pin, so the partition's load lane holds three lines (12 places) and its flag is 1 only while
its load is open with seven free places, two of them for records not yet counted. A load lane
applies a STOP one cycle after it arrives, so that the records of the beat taken in the STOP's
cycle are written first.
``ex_pop`` requests that a partition has not answered are dropped at a STOP, and the switch forgets
its refills in flight at a START. An ``ex_pop`` from the cycle after the START command is at the
partition pins belongs to the new stream. A new START follows a STOP by more than the refill
pipeline, which the register path guarantees.
``lane<l>_rd<k>_ready`` is used unregistered inside the partition (it loads only the output
register and pops the buffer), since a registered ready could not move one record a cycle.

``cs_switch`` has ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]`` as ``srf_part`` does. Its ``rst_n`` is a synchronous reset of every flop, with
no register at the pin, so the switch's flops are in reset from the first edge at which ``rst_n``
is 0 and make their first update at the first edge after ``rst_n`` rises. The top drives it from
depth 4 of its release pipeline. The switch also has the mirror of the eight ``sw<l>_*`` groups as ``lane<l>_*`` (``lane<l>_cw_data``
in, ``lane<l>_wb_data`` out, and so on), the command bus, and these outputs: ``stall`` (to
``seq_stall``), ``cw_count[15:0]`` (records taken by the running or last conditional write) and
``busy[1:0]`` (conditional write, conditional read). Port to port, the switch takes 4 cycles
for a compacted record and 4 cycles from a request to its result. The partition adds one
register stage on each side of the switch interface and one at the cluster pins, which with the
switch gives the 8 cycles above.

The command bus is a single 32-bit word, broadcast to all partitions and the switch through a
pipeline of fixed length:

=============== ====== ==============================================
field           width  meaning
=============== ====== ==============================================
cmd_valid       1      a command this cycle
cmd_start       1      1 = start, 0 = stop
cmd_engine      3      0 to 2 read buffers, 3 write, 4 load, 5 store
cmd_cond        1      the stream goes through the switch (kinds 3, 4)
cmd_base        10     base line
cmd_length      16     length in records (0 means 32,768)
=============== ====== ==============================================

An engine's busy bit rises two cycles after the command reaches its partition pins and falls when
its share is done (a zero share gives a pulse of two cycles, three on wr and ld). The switch's busy
bits rise the cycle after the command. On a STOP only ``cmd_engine`` (and ``cmd_cond``) is
meaningful. For a conditional write, the banks wait 8 cycles after STOP before writing their
partial lines, so that records still in the switch arrive first.

PLL
---

``srf_pll`` (instance ``u_pll``) is 40 x 30 um with its signal pins on its south edge:
``ref_clk`` in, ``cfg[15:0]`` in (setup 120 ps, hold 60 ps to ``ref_clk``), ``clk_out`` out (at
most 12 fF), ``lock`` out (asynchronous), and supplies ``VDDPLL`` and ``VSS`` on M8 and M9.
It samples ``cfg`` at every ``ref_clk`` edge. A change of the sampled value drops ``lock`` within
one ``ref_clk`` cycle. The PLL then locks to the reference period that it measures, and ``lock``
returns after at most 20 ``ref_clk`` cycles of a steady reference, in which every period is within
2% of the first. Lock also falls at the first ``ref_clk`` edge whose period differs by more than 2%
from the period the PLL locked to, and it returns once 20 consecutive periods are back within 2%
of that period. A reference that settles more than 2% away stays unlocked until a
reconfiguration loads a different value.

While locked, the output runs at nine times the reference. It rises at every rising ``ref_clk``
edge and then at every ninth of the reference period just ended. Lock holds while every period
stays within 2% of the period the PLL locked to, and a reference that moves inside that range
changes the output only by the rule against short pulses: a rising edge that would follow a fall by
less than half an output period is left out. The core is timed for a reference period of 8.0 ns,
and a shorter period shortens the core clock by the same fraction. Otherwise the output is not
defined, except that a high phase in progress when ``lock`` falls runs to its full length and the
output then stays low for at least half a locked output period (0.44 ns at 125 MHz). The core clock
gate relies on this to shut before the first undefined pulse.
