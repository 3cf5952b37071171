Shared work-queue submission engine
===================================

The engine takes 64-byte work descriptors from the mesh as atomic
non-posted writes, answers each write with accept or retry, holds the
accepted descriptors in eight slices of eight work queues each, and
dispatches them to two engines. A batch descriptor makes its slice fetch
an array of descriptors over an AXI4 read port, and the batch's
completion record is written in acceptance order over an AXI4 write
port. The processor carries four of these engines in its uncore.

The kit is ASAP7. The core clock runs at 850 MHz (1.176 ns) at the SS
corner (0.63 V, 100 C) with 5% on-chip variation. The ports, formats,
register map and outcomes are specified in *Interface of the shared
work-queue submission engine*.

Design levels
-------------

========== ========== ====================== ============ =====================
level      module     instances              cells        macros
========== ========== ====================== ============ =====================
partition  swq_slice  u_slice_0 to u_slice_7 26,000 each  4 x fakeram7_64x256
                                             planned      (store), 2 x
                                                          fakeram7_64x256
                                                          (staging), 1 x
                                                          fakeram7_64x28
                                                          (process-ID table)
top        swq_top    one                    44,794       the eight slices
                                             synthesised
========== ========== ====================== ============ =====================

The plan gave the top 18,000 cells. The synthesis of layout run 43 gives
44,794 at ``NUM_BATCHES`` 32, and sign-off's own synthesis in sign-off
run 45 gives 44,786. The synthesised netlist of layout run 43 holds
13,754 registers in the top, as that of layout run 34 did; the counts below are its register
cells grouped by the unit that their instance names start with.

======================================== ========= ==========================
unit                                     registers what they hold
======================================== ========= ==========================
dispatch, two engine output queues       6,436     five entries of 518 bits
                                                   and the port register each
completion table and tag pool            3,383     about 102 a tag, with the
                                                   order and free FIFOs
fetch port                               1,673     the read data register and
                                                   its two broadcast delay
                                                   registers
TAP, ring stop and configuration master  1,174     two 400-bit result
                                                   registers among them
ingress and write port                   829       the ingress register and
                                                   the record register
read columns, response, done lane, reset 259       pipeline and response
                                                   registers, the core reset
                                                   synchroniser
======================================== ========= ==========================

The dispatch and read lanes and the AND-OR reduction of the slices'
outputs add combinational cells without registers. Each completion tag
costs about 200 cells (41,034 at 16 and 44,273 at 32, in the synthesis of
layout runs 23 and 31).

The slice is hardened once and placed eight times. Its ports are sized for
64 completion tags, so the hardened slice does not change with the top's
size parameter ``NUM_BATCHES`` (16 to 64), which sets the number of
completion tags and the depth of the completion-ordering table.

Normal operation
----------------

Submission
~~~~~~~~~~

A write is taken by the top's ingress register (edge 0) and steered by
``ing_wq[5:3]`` to one slice. The whole write is broadcast to all eight
slices from one register, with a valid bit for each slice. The slice
registers it at its pin edge (edge 1), decides accept or retry in that
cycle, and registers the answer (edge 2). The top's response register
(edge 3) drives ``ing_resp_*``.

===== ============ ============================================================
edge  place        register and work in the cycle before it
===== ============ ============================================================
0     top west cap ingress register; a batch takes a completion tag
1     slice edge   submission register (one cycle across the spine)
2     slice edge   compare and reserve: result register, occupancy and slot
                   count updated, process-ID table read
3     top west cap response register (one cycle across the spine); a batch
                   tag goes to the order FIFO on accept or back to the free
                   list on retry
===== ============ ============================================================

The response register is the third register after the one that takes
the write, so the answer is on the port in the fourth cycle after the
write, against a limit of six. One more spine register each way would
still fit.

Admission compares the queue's occupancy with its limit in one cycle. The
occupancy that edge 2 writes back is the stored count, plus one for the
write accepted in the cycle before (forwarded, since it has not been
written back when the next write compares), minus one for a descriptor of
the queue that the scheduler reads out of the store in the same cycle.
Back-to-back writes to one queue therefore stop exactly at the limit. The
slice also counts store slots held or reserved and accepts only while
that count is below 128.

The process-ID table (one 64x28 macro, direct-mapped on ``pasid[5:0]``)
is read in parallel. It is not needed for the decision: a miss is known
one cycle after the answer, and the accepted descriptor is then discarded
(plain) or stored with an error flag (batch). A discarded plain
descriptor leaves the occupancy and the slot count a cycle later still,
from a registered miss, so it counts for the writes of the two cycles
after it. The table's valid bits are
kept in 64 flops so that a reset clears them.

Descriptor store
~~~~~~~~~~~~~~~~

The store holds 128 slots of 512 bits in two banks. Each bank is a pair of
64x256 macros side by side (low and high half of a slot). Free slots are
kept in a free map of flops, and each queue keeps its order as a linked
list in flops (a next pointer for each slot, head and tail for each
queue).

The slice rewrites header bits ``[55:16]`` on the way in: the
submitter's process ID, the table's privilege and translation context,
and for a batch its completion tag. The store therefore holds the whole
dispatch record in its 512 bits, and ``disp_pasid``, ``disp_priv`` and
``disp_ctx`` are wires from the header.

Each bank has one port. The store write of an accepted descriptor cannot
wait, because the admission pipeline never stalls. It goes to a bank that
the same cycle's scheduler read does not use when that bank has a free
slot. When its only free slot is in the bank being read, the write takes
it and the scheduler's read waits one cycle.

Scheduler and output queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler picks round-robin among queues that hold descriptors and
reads one slot a cycle into a two-entry output queue of flops, only when
the queue will have room. A queue whose head is a batch descriptor is
eligible only while the batch unit is free, and the batch descriptor goes
to the batch unit instead of the output queue. A read frees the slot and
lowers the queue's occupancy.

Each descriptor that enters the output queue raises ``disp_push`` for one
cycle. The top counts these per slice and grants the slice. A grant loads
the output register directly, without a slice input register, and the
output register drives the top's dispatch lane in the next cycle.

Dispatch crossbar
~~~~~~~~~~~~~~~~~

The east cap holds a central arbiter and one output queue for each engine
port. The arbiter grants up to two slices a cycle, never one slice twice,
round-robin among slices with descriptors counted, and gives each grant a
lane. Lane *l* feeds the output queue of engine port *l*. Grants are
registered at the arbiter and again at each partition column, which
drives the slices' grant pins and the lane selects. Each lane is a chain
through the columns from west to east: a column passes on the lane it
receives, ORed with its own two slices' output registers ANDed with their
lane selects, and the last column's lane enters the output queue. A lane
bit thus crosses the spine on one wire. The port register advances on the raw
``engN_ready``, and the arbiter's lane credit uses a registered copy of
the queue's pops.

Dispatch takes four cycles from the slice's output queue to the engine
port register: arbiter input, grant, column grant with the slice's output
register, and output queue. The output queue holds the grant-to-arrival
loop plus one entry. A slice supplies two descriptors per loop of about
five cycles, so eight loaded slices supply more than the two a cycle that
the ports take.

Batches
~~~~~~~

One batch at a time is expanded in each slice. The batch unit reads the
array over the shared AXI4 read port in bursts of up to 64 beats that
never cross a 4 KB boundary. The top arbitrates the slices' fetch
requests round-robin over an AND-OR lane into its AR register. Read data
is registered once in the west cap, which tells the dispatch arbiter
which slice each OKAY beat is for, and then broadcast to all slices two
cycles later with a valid bit for each slice and no back-pressure.

The arbiter grants the slice a lane for an OKAY beat, timed to reach the
slice in the cycle after the beat is in the slice's input register, so
that the line goes straight into the output register and a batch streams
at one descriptor a cycle. When no lane has room (the engines stall), or
while the arbiter counts descriptors held in the slice's output queue,
the line is written into the staging buffer instead. The output queue
can hold descriptors that the batch's queue accepted before the batch,
and a line that went past them would leave first. Such a descriptor is
read from the store ahead of the batch, and the arbiter counts it two
cycles after it enters the output queue, well before the batch's first
beat can return. The staging
buffer is two 64x256 macros (64 lines), single-ported, and moves one line
a cycle in total. It drains into the output queue in cycles with no
incoming beat, and while it holds lines the batch unit issues no new read.
Since a read is issued only for lines that the staging buffer has room
for, a beat is never lost. Within one batch the dispatch order is
therefore free.

Every line fetched by a batch gets the batch's own process ID, privilege
and translation context in its header. A beat whose response is not OKAY
earns no grant, is dropped, and sets the batch's status to read error.

When all lines of the batch have returned and every good line has entered
the output queue or the output register, the batch unit offers a done
record (tag, status, count) on the done lane and holds it until the top
takes it. All done records of a slice come from the batch unit, including
those of batches that missed the process-ID table or had an invalid
count, which complete without fetching. A record can therefore wait, and
none is ever lost.

Completion ordering
~~~~~~~~~~~~~~~~~~~

A batch write takes a numbered completion tag from a free list at edge 0
and carries it to the slice, which stores it in the descriptor header. The
top keeps the batch's completion address, process ID and queue by tag. On
accept the tag enters an order FIFO; on retry it returns to the free list
at once. When no tag is free, the top answers the batch retry itself at
the normal latency.

Done records arrive over a round-robin done lane and mark their tag done.
The head of the order FIFO leaves as soon as it is done, into the write
port's two-entry record queue, and goes out as one AXI4 write whose AW
and W come from one register. The record carries copies of its fields,
so its tag returns to the free list one cycle after it leaves the table,
before its AW and W are taken. Records are thus written in acceptance order, and a write
that was retried never holds a tag beyond its answer.

Register ring and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring stop (ring clock) forwards each slot in one cycle. It takes one
request addressed to it at a time and hands it to the core over a
four-phase request and acknowledge handshake with held data. The core
side makes the access on a core-clock configuration bus to the slices or
to the top's registers, and the answer crosses back the same way. The
bus is free again as soon as the acknowledge rises, and the acknowledge
falls on its own once the request has fallen, so BIST result reads never
wait for ``ring_clk``. No new request is taken while it is up. A
slice's answer is registered in its column before it crosses the spine to
the configuration master, one cycle after the slice's ``cfg_rvalid``. The
stop places the answer in the first empty slot, or in the first slot that
carries a request to the stop, which it takes in the same cycle. Requests
that find the stop busy stay on the ring and come round again.

A process-ID table access needs the table's single port in an admission
slot. The configuration master asks the ingress for a free cycle, the
ingress holds ``ing_ready`` low for one cycle, and the access reaches the
slice together with that hole.

Rules the protocol models rely on
---------------------------------

The completion tags and the slice's admission and store are checked by
two protocol models (*Protocol model checks*). Their results hold only
while the design keeps the rules below. Edge *n* is the *n*-th core clock
edge after the ingress register's edge 0 (see Submission).

Admission and store
~~~~~~~~~~~~~~~~~~~

The scheduler's choice is registered before admission uses it, and a
queue whose head lies in the only bank that the pending store write can
use is not eligible in that cycle. The read that admission takes off the
occupancy is therefore a read that the bank performs; a read that waits
for the store write is not taken off.

The slot count is forwarded like the occupancy. It includes the write
accepted in the cycle before and excludes the read of the compare cycle,
whatever its queue, so a slot read in that cycle does not count as held.
The accepted write takes its slot one cycle later, when the read has
already returned the slot to the free map.

Room in the output queue is counted from registers alone. A plain head
is eligible only while the entries of the output queue, the plain reads
in the two stages between the store and the queue, and a staging read
requested or in flight add up to fewer than two. A ``disp_grant`` makes
room only from the next cycle.

The batch unit is claimed when the scheduler chooses a batch head, two
cycles before the descriptor reaches the unit. From the next cycle no
other batch head is eligible until the second cycle after the
``done_grant`` of the batch's done record, also for a batch that
completes without fetching.

When the only descriptor of a queue is read in the cycle in which a new
descriptor is linked to that queue, the new descriptor becomes the head,
and the queue's length does not change in that cycle.

The process-ID table is read in the compare cycle and answers in the
next cycle, after the write has been counted. A plain descriptor that
misses still sends its store write to a bank, so it can make the read of
that cycle wait. It is written to a slot that stays free, and it is not
linked to its queue. It leaves the occupancy and the slot count from a
registered miss, so it counts for the writes that reach admission in the
two cycles after it and for no later write.

Completion tags
~~~~~~~~~~~~~~~

A stored descriptor cannot be read before the top has taken its answer.
The store's port registers take an accepted descriptor at edge 3 and the
bank writes it at edge 4, and the scheduler can choose it at the earliest
in the cycle after that edge. A batch that misses the process-ID table
and finds its queue empty and the batch unit free marks its tag done at
edge 12 at the earliest, while its tag entered the order FIFO at edge 4.
A done record therefore cannot name a tag whose answer is still in the
response delay line. This rests on timing alone; no assertion checks it.

A tag returns to the free list one cycle after its record leaves the
completion table (see Completion ordering), so a new batch can take the
tag and rewrite its entry while the record still waits for AW and W. The
completion model frees a tag later, once AW and W have both been taken,
so the reuse of a tag while its record waits at the write port is outside
the model's coverage.

Queue enable
~~~~~~~~~~~~

Software can set or clear a queue's enable bit at any time. A disabled
queue takes no new write and still dispatches what it holds. The
completion model enables a queue again only once it is empty, so that
its drain check does not depend on software; enabling a queue that still
holds descriptors is outside the model's coverage.

Clocks
------

=========== ============== ================================== ==================
clock       port           period                             relation
=========== ============== ================================== ==================
core_clk    ``core_clk``   1.176 ns (func, bist), 10 ns       main clock
                           (shift, capture)
ring_clk    ``ring_clk``   5.0 ns                             asynchronous
tap_tck     ``tap_tck``    20 ns                              asynchronous
=========== ============== ================================== ==================

The slice has only ``core_clk``, so every crossing lies in the top's west
cap. Each crossing is a two-stage synchroniser on a control signal, with
held data qualified by it, and keeps a one-core-cycle maximum delay in the
constraints. In scan modes the ring and TAP registers take ``core_clk``
through test clock muxes.

The SRAM macros need 50 ps of hold on every input. Their clock pins are
fed ahead of their launching registers, by about 50 ps at the fast corner
(49.9 ps in layout run 30), so that the 1,620 macro inputs of each slice
need no hold buffers.

Resets
------

Each domain has its own active-low reset. Core and ring logic use
synchronous resets behind two-stage reset synchronisers in the top, since
no ASAP7 scan flop has an asynchronous reset. Each slice re-times the core
reset by two more registers before its local tree. Only the TAP
controller takes ``tap_trst_n`` asynchronously, as IEEE 1149.1 requires.
Valid bits, counters and state machines are reset; datapath registers are
not.

The response delay line of the top is not reset. It keeps running through
a core reset, because ``ing_ready`` is low in reset and its valid bits
flush themselves within three cycles, and every write still in it is
answered retry. The mesh thus gets an answer for every write that it
holds a credit for. Each reset alone is specified in *Interface of the
shared work-queue submission engine*, section Resets.

Modes
-----

========= ============ ============ ========== ================================
mode      core_clk     scan_mode    scan_en    notes
========= ============ ============ ========== ================================
func      1.176 ns     0            0          normal operation
bist      1.176 ns     0            0          memory BIST on all slices
shift     10 ns        1            1          ring and TAP registers on core_clk
capture   10 ns        1            0          same clocking, macros bypassed
========= ============ ============ ========== ================================

Test
----

- Full mux scan. The slice has four chains, the top sixteen. Each top
  chain runs through two slice chains and then a segment of top registers
  that ends near its ``scan_out`` pin, so that no chain ends on a slice's
  exit lockup latch and ``scan_out`` meets its functional-mode budget.
  Chains are stitched by placement after global placement, every chain
  within 5% of the longest, with no hop over 25 um inside a slice.
- A lockup latch (DLLx1) sits where a chain changes clock domain and where
  it leaves a slice.
- Each macro sits behind a wrapper with the BIST input mux and a scan
  bypass. In ``scan_mode`` the wrapper drives an XOR-compacted image of
  the macro's address, enables and write data onto its read data, through
  one mux level, so the logic around the SRAMs is testable.
- Memory BIST in RTL: one March C- controller per slice runs on all seven
  macros in parallel at 850 MHz, with a compare register for each macro,
  a fail flag and the first failing address for each. A run takes
  10 x 64 operations plus the pipeline.
- The TAP (IEEE 1149.1, 4-bit instruction register) has IDCODE, BYPASS,
  MBIST_START and MBIST_RESULT. The TAP is embedded, and the processor's
  TAP network captures ``tap_tdo`` on its falling edge.
- The registers of the TAP controller itself have an asynchronous reset
  and therefore no scan flop in this kit; they are left off the chains.

Floorplan
---------

Slice
~~~~~

The slice is a 2:1 rectangle with every signal pin on the long edge that
faces the spine, on M3 and M5. The hardened slice is drawn with its pin
edge to the south. North-row copies are placed R0 and south-row copies
MX, so both rows face the spine. The outline is 191.808 x 95.85 um (444
steps of 0.432 um by 355 rows). The short side holds a stacked bank of
two 64x256 macros (93.744 um with the gap between the halves) and one
2 um halo, since the banks stand against the north edge, where a halo
would keep no cell away from anything. The first outline, 196.128 x
98.01 um, kept halos at both ends of the stack and held the cells at
51.8% (routed, sign-off run 22). Edges snap to the 0.27 um row height and
to 0.144 um, the common pitch of M3 and M5, so the pins line up with the
top's tracks. The macros stand on the 48 nm M4 pitch, so their pins meet
the tracks.

Bank 0 is stacked at the west end with its pins facing east, bank 1 at
the east end facing west, and the staging pair back to back in the middle
of the north edge. The process-ID table sits near the input registers.
The logic fills the band along the pin edge and the two pockets beside
the staging pair.

Utilisation is standard-cell area (taps, buffers and ties included, fill
and decap excluded) over the core area less the macros and their halos.
The target is 56%. The macro columns fix the short side, and the long
side is twice it, so the outline holds about 4,440 um2 of cells at the
target.

Top
~~~

The top is 855.792 x 331.83 um. A west cap 40 um wide holds the
fabric-side units, with the fabric pins on the west edge and the ring and
TAP pins on the south edge below it. Four partition columns of 191.8 um
are separated by plain channels of 6.05 um. An east cap 30 um wide holds the
dispatch arbiter and output queues, with the engine pins on the east edge.
The spine between the rows is 140 um high. The plan sized it at 110 um
for about 2,500 horizontal wires (two 512-bit broadcasts, two dispatch
lanes, and the fetch, done and configuration lanes). With the lanes
chained, the routing runs up to layout run 12 still counted about 3,000
at its busiest cut against 2,820 M4 and M6 tracks in 110 um, so it grew.
Long spine nets go on M4 and M6 with low-Vt repeaters, since an 800 um
crossing does not fit one cycle at SS on M2 or with RVT repeaters.
``core_clk`` enters on the south edge through the middle channel.

Layers and power
----------------

Slices route M1 to M6. Their grid uses M1 rails, M5 and M6 straps and M5
straps over the macros' M4 power pins, and their power pins are the M6
straps. The top routes signals up to M7. M8 and M9 carry power only, from
bumps on a 50 um grid over the whole block (VDD and VSS alternating) down
to the slices' M6 straps and the caps' own grid.

Static IR drop must stay within 3% per rail at 1.25 times the power of
sustained full-rate batch submission. Drop is linear in current, so the
limit at workload power is 2.4%, shared as 0.6% in the slice and 1.8% in
the top. Macro power for this analysis is the requirement's figure alone,
3.0 mW for a 64x256 and 0.4 mW for the 64x28 (18.4 mW a slice), read
from a macro view that carries no internal power of its own.

Size parameter
--------------

``NUM_BATCHES`` sets the completion tags and the order FIFO. It is chosen
within 16 to 64 to come nearest 226,000 cells at all levels, as
sign-off counts them (its ``all_levels_cells``: eight times the slice's
cells and the top's, buffers and ties aside). At 16, sign-off run 25
counted 222,071, 3,929 short. At 32, the planned value, sign-off run 39
counted 225,314 (eight slices of 22,688 and the top's 43,810), 686
short, so ``NUM_BATCHES`` is 32. The counts are in *Sign-off runs 38 and
39*, section Size parameter at 32.

RTL freeze
----------

The RTL was frozen at commit bb5d575, with ``NUM_BATCHES`` 16. The last
changes before it came from the top's routing and its first whole
sign-off runs. The configuration read lane gained a register in each
column, because the lane from slice 3 into the west cap missed setup by
19.3 ps in layout run 12. Both scan-mode reset bypasses became kit cells,
because the crossings check of sign-off run 16 found that synthesis had
written the core's as a gate with a consensus term, which carried the raw
reset past its synchroniser. A later change to ``rtl/`` needs a reason
from a sign-off or run report, a review finding or a failing test, named
in its commit.

After the freeze, ``NUM_BATCHES`` went from 16 to 32 (commit af0bdd2),
since 16 left the design further from its planned size, and the outlines
became the slice's 191.808 x 95.85 um and the top's 855.792 x 331.83 um,
within the outline goals of 18,450 and 287,000 um2.
