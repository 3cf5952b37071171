Interface of the shared work-queue submission engine
=====================================================

The engine has one core clock domain (``core_clk``), one register ring
domain (``ring_clk``) and one test access domain (``tap_tck``). All
signals are active high unless their name ends in ``_n``. Every transfer
on a valid/ready pair happens at a rising edge of the port's clock on
which both are high. Bit 0 of a vector is its least significant bit, and
byte 0 of a descriptor is ``ing_desc[7:0]``.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ===================================================
port           dir width description
============== === ===== ===================================================
core_clk       in  1     core clock, 850 MHz (100 MHz in scan shift and capture)
core_rst_n     in  1     core reset, active low, asynchronous to the clock
ring_clk       in  1     register ring clock, 200 MHz
ring_rst_n     in  1     ring reset, active low
tap_tck        in  1     test clock, 50 MHz at most
tap_trst_n     in  1     test reset, active low, asynchronous
scan_mode      in  1     test mode: test clock mux, SRAM bypass, reset bypass
scan_en        in  1     scan shift enable
scan_in        in  16    scan chain inputs
scan_out       out 16    scan chain outputs
============== === ===== ===================================================

``scan_mode`` and ``scan_en`` are 0 in functional operation and during
memory BIST.

Ingress and response (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ===================================================
port           dir width description
============== === ===== ===================================================
ing_valid      in  1     a submission is offered
ing_ready      out 1     the engine takes a submission at this edge
ing_desc       in  512   the 64-byte descriptor
ing_pasid      in  20    process address space ID of the submitter
ing_wq         in  6     work queue: ``[5:3]`` slice, ``[2:0]`` queue in the slice
ing_tag        in  8     the mesh's tag, returned with the answer
ing_resp_valid out 1     an answer is present (no ready: the mesh always takes it)
ing_resp_retry out 1     1 = retry, 0 = accept
ing_resp_tag   out 8     ``ing_tag`` of the write that is answered
============== === ===== ===================================================

AXI4 read manager (``core_clk``, descriptor array fetch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ===================================================
port           dir width description
============== === ===== ===================================================
rd_axi_arvalid out 1
rd_axi_arready in  1
rd_axi_arid    out 4     ``{1'b0, slice}``
rd_axi_araddr  out 48    64-byte aligned
rd_axi_arlen   out 8     beats minus one, at most 63
rd_axi_arsize  out 3     always 3'b110 (64 bytes)
rd_axi_arburst out 2     always 2'b01 (INCR)
rd_axi_rvalid  in  1
rd_axi_rready  out 1     1 whenever the core is out of reset
rd_axi_rid     in  4
rd_axi_rdata   in  512   one descriptor a beat
rd_axi_rresp   in  2     anything but OKAY (2'b00) is an error
rd_axi_rlast   in  1     not used
============== === ===== ===================================================

AXI4 write manager (``core_clk``, batch completion records)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ===================================================
port           dir width description
============== === ===== ===================================================
wr_axi_awvalid out 1
wr_axi_awready in  1
wr_axi_awid    out 4     always 0
wr_axi_awaddr  out 48    32-byte aligned
wr_axi_awlen   out 8     always 0
wr_axi_awsize  out 3     always 3'b101 (32 bytes)
wr_axi_awburst out 2     always 2'b01 (INCR)
wr_axi_wvalid  out 1
wr_axi_wready  in  1
wr_axi_wdata   out 256   the completion record
wr_axi_wstrb   out 32    all ones
wr_axi_wlast   out 1     always 1
wr_axi_bvalid  in  1
wr_axi_bready  out 1     1 whenever the core is out of reset
wr_axi_bid     in  4     not used
wr_axi_bresp   in  2     anything but OKAY is logged as an error
============== === ===== ===================================================

Engine dispatch, ports 0 and 1 (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``engN`` stands for ``eng0`` and ``eng1``.

============== === ===== ===================================================
port           dir width description
============== === ===== ===================================================
engN_valid     out 1
engN_ready     in  1
engN_desc      out 512   the descriptor, header fields rewritten
engN_pasid     out 20    equal to header bits ``[35:16]``
engN_priv      out 1     equal to header bit ``[36]``
engN_ctx       out 12    equal to header bits ``[48:37]``
engN_wq        out 6     the work queue that held the descriptor or, for a
                         fetched line, its batch
============== === ===== ===================================================

Register ring (``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ===================================================
port           dir width description
============== === ===== ===================================================
ring_in_valid  in  1     the incoming slot holds a packet
ring_in_data   in  64    the packet
ring_out_valid out 1     the outgoing slot holds a packet
ring_out_data  out 64
============== === ===== ===================================================

Test access port (``tap_tck``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ===================================================
port           dir width description
============== === ===== ===================================================
tap_tms        in  1     sampled on the rising edge
tap_tdi        in  1     sampled on the rising edge
tap_tdo        out 1     changes on the falling edge; 0 when not shifting
============== === ===== ===================================================

The TAP is embedded. ``tap_tdo`` has no enable, and the processor's TAP
network captures it on its falling edge.

Submission and answer
---------------------

A write is taken in the cycle in which ``ing_valid`` and ``ing_ready``
are both high. Its answer appears on ``ing_resp_*`` exactly four cycles
later: a write taken in cycle *t* is answered in cycle *t* + 4, for one
cycle, so the mesh samples the answer at the fourth rising edge after the
one that took the write. Answers therefore come in write order, and the
accept latency is 4 cycles against a limit of 6.

A write is accepted when all of these hold, and retried otherwise:

- its queue is enabled;
- the queue's occupancy is below the queue's limit;
- fewer than 128 descriptors are held or reserved in its slice;
- for a batch descriptor, a completion tag is free in the top.

A batch write answered retry in cycle *t* + 4 frees its tag for batch
writes taken from *t* + 5, and a record's tag is free for batch writes
taken from the first cycle in which its AW is offered, at the latest.

The occupancy that a write sees includes every write to the queue that
was accepted in an earlier cycle, and excludes every descriptor of the
queue that the slice read out of its store in an earlier cycle or in the
same cycle. Back-to-back writes to one queue therefore fill it exactly to
its limit, and a write that meets a dispatch from its queue in the same
cycle sees the lower count.

A retried write leaves no state behind. The process-ID table is not
consulted for the decision: a write whose process ID misses the table is
accepted, then discarded (see `Errors`_). A discarded write still counts
in its queue's occupancy and in the slice's 128 slots for the decisions
on the writes of the next two cycles, and no longer after that.

``ing_ready`` is low:

- while the core is in reset, and until every slice's local reset has
  ended;
- for one cycle before each process-ID table access from the ring, to
  give the slice a free admission cycle;
- from an MBIST_START until the BIST run has ended (see
  `Memory BIST`_).

Otherwise ``ing_ready`` is high, and back-pressure is given by retry.

Descriptor format
-----------------

A descriptor is 64 bytes. Its first 8 bytes are the header. The engine
rewrites header bits ``[55:16]`` of every descriptor that it dispatches,
including each descriptor fetched by a batch:

========= ============== ====================================================
bits      field          value at dispatch
========= ============== ====================================================
7:0       opcode         as written; 8'h01 is a batch
15:8      flags          as written
35:16     pasid          the submitter's ``ing_pasid``
36        priv           from the process-ID table
48:37     ctx            translation context, from the process-ID table
55:49     (reserved)     0
63:56     (reserved)     as written
511:64    body           as written
========= ============== ====================================================

For a descriptor fetched by a batch, ``pasid``, ``priv`` and ``ctx`` are
the batch descriptor's own values, whatever the fetched line holds. The
engine never takes them from memory.

A batch descriptor (opcode 8'h01) has these fields:

========= ======================== ==========================================
bits      field                    notes
========= ======================== ==========================================
111:64    array address            bits ``[69:64]`` are ignored (64-byte lines)
134:128   count                    1 to 64 descriptors
239:192   completion address       bits ``[196:192]`` are ignored (32 bytes)
========= ======================== ==========================================

All other bits of a batch descriptor are ignored. A batch descriptor is
never dispatched itself. A descriptor fetched by a batch whose opcode is
8'h01 is dispatched like any other; the engines treat it as invalid.

Batch processing
----------------

A slice expands one batch at a time. It reads the descriptor array over
the AXI4 read port in bursts of at most 64 beats that never cross a
4 KB boundary, one descriptor a beat, and dispatches each line that
returns with OKAY. A line that returns with any other response is not
dispatched and sets the batch's status to read error. When every line
has returned and every good line has entered the slice's output queue or
output register, the slice reports the batch done, so its record can be
written while lines still wait for an engine port.

A batch whose count is 0 or above 64 fetches nothing and completes with
status invalid count. A batch whose process ID missed the table fetches
nothing and completes with status process-ID miss.

Completion records are written in the order in which their batches were
accepted, across all slices, one AXI4 write each. A record waits for
every batch accepted before it.

Completion record (``wr_axi_wdata``):

========= ======================== ==========================================
bits      field                    value
========= ======================== ==========================================
7:0       status                   8'h01 success, 8'h02 process-ID miss,
                                   8'h03 read error, 8'h04 invalid count
22:16     dispatched               number of descriptors dispatched, 0 to 64
51:32     pasid                    the batch's submitter
57:52     wq                       the batch's queue
others    (reserved)               0
========= ======================== ==========================================

The record goes to the batch's completion address. AW and W of one
record are offered in the same cycle and held until each is taken.
A write response with an error sets ``AXI_ERR`` bit 1 and has no other
effect.

Dispatch
--------

Each engine port is a valid/ready port with no limit on how long
``engN_ready`` may stay low. The two ports are equal: which of them
carries a descriptor is free. Descriptors of one work queue leave in the
order in which they were accepted, across both ports (a later one never
leaves in an earlier cycle). The order between queues is free, and so is
the order within one batch. The lines fetched by a batch are not ordered
against the descriptors that its queue accepted after the batch.

A disabled queue takes no new write, and every descriptor that it holds
is still dispatched.

Errors
------

============================== ============================================
event                          outcome
============================== ============================================
plain descriptor, process-ID   accepted, then discarded; ``ERR_STATUS``
miss                           bit 0 and ``ERR_INFO`` are set in the slice
batch, process-ID miss         accepted, stored, completes with status
                               8'h02 without fetching; ``ERR_STATUS`` bit 1
batch, count 0 or above 64     accepted, completes with status 8'h04;
                               ``ERR_STATUS`` bit 3
batch, process-ID miss and     accepted, completes with status 8'h02;
count 0 or above 64            ``ERR_STATUS`` bit 1 only
read beat with an error        not dispatched, batch status 8'h03;
                               ``ERR_STATUS`` bit 2, ``AXI_ERR`` bit 0
write response with an error   ``AXI_ERR`` bit 1
============================== ============================================

``ERR_STATUS`` bits 1 to 3 are set for a batch at the latest when the
batch's record is offered on AW.

A process-ID table entry ``i`` serves the process IDs whose low six bits
are ``i``. It hits when its valid bit is set and its tag equals
``pasid[19:6]``.

Register ring
-------------

The ring carries one slot per ``ring_clk`` cycle. The stop forwards
every slot to ``ring_out_*`` one cycle after it arrives, except that it
may take a request addressed to it, and may put an answer into a slot.

Packet format (``ring_in_data``, ``ring_out_data``):

========= ========= ==========================================================
bits      field     meaning
========= ========= ==========================================================
63        request   1 = request, 0 = answer
62        write     1 = write, 0 = read
61:56     dst       destination node
55:50     src       source node
49:48     status    answers only: 0 OKAY, 1 SLVERR, 2 DECERR
47:32     address   byte address of a 32-bit register; bits ``[1:0]`` ignored
31:0      data      write data, or read data in an answer
========= ========= ==========================================================

The stop's node number is the top's parameter ``RING_NODE`` (default 1).
It takes one request addressed to it at a time. An answer has ``dst``
equal to the request's ``src``, ``src`` equal to ``RING_NODE``, the
request's address and write bit, and read data (0 for a write).

- A request to the stop that arrives while the stop is busy is forwarded
  unchanged, and comes round again.
- An answer leaves in the first slot that is empty, or in the first
  slot that holds a request to the stop. In the second case the stop
  takes that request in the same cycle, so the ring can never fill with
  requests that the stop has to pass on while its answer waits.
- The stop judges a request when it takes it: one taken from 20 ns
  after ``core_rst_n`` falls until it rises is answered SLVERR with no
  effect, one taken in the 30 ns after it rises is answered SLVERR with
  no effect or served, and one that it holds when ``core_rst_n`` falls
  is answered SLVERR or served and may have taken effect. While a BIST
  run is in progress, requests to slice registers
  are answered with SLVERR and have no effect, and the top's registers
  answer as usual.
- ``ring_rst_n`` must be held low for at least three ``ring_clk``
  cycles.
- An address with no register is answered with DECERR; a read returns 0.

Register map
~~~~~~~~~~~~

Addresses with bit 15 clear are the top's. Addresses with bit 15 set
belong to slice ``address[14:12]``, at offset ``address[11:0]``. A
register is 32 bits. Unlisted bits read 0 and ignore writes. A write to
an RO register is answered OKAY and changes nothing. ``ERR_STATUS``,
``ERR_INFO``, ``AXI_ERR``, ``BIST_STATUS`` and ``BIST_ADDR`` reset to 0.

Top registers:

======== ============ ==== ===================================================
address  name         type contents
======== ============ ==== ===================================================
0x0000   ID           RO   32'h5357_0001
0x0004   STATUS       RO   [0] ingress open, [1] BIST running, [2] BIST done
0x0008   CMPL_FREE    RO   [6:0] free completion tags
0x000C   AXI_ERR      W1C  [0] read error response, [1] write error response
0x0010   NUM_BATCHES  RO   [6:0] completion tags (``NUM_BATCHES``)
======== ============ ==== ===================================================

Slice registers (offsets):

============== ============ ==== ============================================
offset         name         type contents
============== ============ ==== ============================================
0x000 + 4q     WQ_CFG[q]    RW   [0] enable, [15:8] limit (0 to 128; above
                                 128 acts as 128); q = 0 to 7; reset 0
0x020 + 4q     WQ_OCC[q]    RO   [7:0] descriptors accepted by queue q
                                 and not yet read out of the store
0x040          STORE_USED   RO   [7:0] store slots held or reserved
0x044          ERR_STATUS   W1C  [0] plain miss, [1] batch miss, [2] read
                                 error, [3] invalid count
0x048          ERR_INFO     RO   last error: [19:0] pasid, [26:24] queue,
                                 [31:28] code (bit number in ERR_STATUS + 1)
0x050          BIST_STATUS  RO   [0] done, [1] busy, [14:8] fail, one bit a
                                 macro (m0 to m6)
0x060 + 4m     BIST_ADDR[m] RO   [5:0] first failing address, [31] failed;
                                 m = 0 to 6
0x400 + 4i     PID[i]       RW   [27] valid, [26] priv, [25:12] tag
                                 (``pasid[19:6]``), [11:0] ctx; i = 0 to 63
============== ============ ==== ============================================

The macros of a slice are numbered m0 and m1 (store bank 0, low and high
half of the slot), m2 and m3 (bank 1), m4 and m5 (staging buffer, low and
high half) and m6 (process-ID table).

A process-ID table access and an admission lookup meet at the table's
single port. The top gives each table access a cycle in which no write
enters the slices, so a write taken after the access's answer has left
the stop sees the new entry, and a write taken before it sees the old
one. A write taken in between may see either.

Test access port
----------------

IEEE 1149.1 controller with a 4-bit instruction register. The
instruction register captures 4'b0001. Test-Logic-Reset selects IDCODE.

======== ============= ======= ===============================================
code     instruction   length  data register
======== ============= ======= ===============================================
4'b0001  IDCODE        32      the top's parameter ``IDCODE``
                               (default 32'h1573_0001)
4'b1000  MBIST_START   1       bypass bit; entering Run-Test/Idle with this
                               instruction starts a BIST run
4'b1001  MBIST_RESULT  400     captures the BIST results (below)
4'b1111  BYPASS        1       bypass bit, captures 0
others   BYPASS        1       as BYPASS
======== ============= ======= ===============================================

MBIST_RESULT, shifted out bit 0 first:

==================== =========================================================
bits                 contents
==================== =========================================================
7:0                  run done, bit *s* for slice *s*
8 + 7k + 5 : 8 + 7k  first failing address of macro *k* = 7 *s* + *m* (slice
                     *s*, macro *m*)
8 + 7k + 6           macro *k* failed
==================== =========================================================

The first failing address of a macro is the address of the first read,
in March C- order, that returned a wrong bit; a macro that passed reports
address 0. MBIST_RESULT captures all zeros until the results of a run
have been gathered, and again after a core reset, so bits 7:0 can be
polled for all ones.

Memory BIST
-----------

MBIST_START holds ``ing_ready`` low, from at most 200 core cycles after
the ``tap_tck`` edge that enters Run-Test/Idle with that instruction
(five in this design: a two-stage synchroniser, the start edge and the
ready register), then waits until every slice holds
no descriptor and has no batch, fetch or done record pending, every
completion record has been written and answered, and both engine output
queues are empty. It then starts March C- on all 56 macros at once.
When every slice reports done, the top reads the results into the
MBIST_RESULT register, and the slices return to their reset state, apart
from their BIST results. Queue settings and the process-ID table must be
written again. ``ing_ready`` then rises.

A run is in progress from the fall of ``ing_ready`` to its rise, the
drain wait included. A TAP reset during a run does not stop it. An entry
to Run-Test/Idle with MBIST_START while ``core_rst_n`` is low may start
no run; enter it again once ``ing_ready`` is high.

A run started and read through the TAP needs only ``core_clk`` and
``tap_tck``. ``ring_clk`` may stop at any time, also while a ring request
is in the stop's crossing. The request then waits, and BIST runs and
result reads go ahead, as does a core reset. With no core reset in
between, the request is answered once the clock runs again. After a core
reset, it is either answered or lost once the clock runs again and
``ring_rst_n`` has been applied.

Scan test
---------

In scan mode (``scan_mode`` high) the ring and TAP registers take
``core_clk``, ``core_rst_n`` bypasses its synchroniser, and each of the 56
SRAM wrappers drives an image of its macro's inputs onto its read data in
place of the macro's output. With ``scan_en`` high the registers on the 16
chains shift from ``scan_in`` to ``scan_out``; with ``scan_en`` low they
capture as in functional operation. The chain lists are delivered with the
netlists. ``scan_mode`` changes only while the ring is idle.

In scan mode the core reset acts at the first rising edge of ``core_clk``
that samples ``core_rst_n`` low, so ``ing_ready`` is low after that edge.
``ing_ready`` rises at the third edge that samples ``core_rst_n`` high
again.

Read data bit *i* of a wrapper in scan mode is bit *i* of the macro's
write-data input XORed with bit *i* mod 8 of the control byte
{``we``, ``ce``, ``addr[5:0]``} of the same cycle (``we`` is bit 7). The
inputs are those at the macro's pins, after the BIST input select, and the
image follows them within the cycle. Every byte of a read is thus the same
byte off the write data. In capture, with BIST idle, the write-data inputs
hold:

========================= =====================================================
macros                    write-data input
========================= =====================================================
m0 to m3 (store)          the slice's last accepted write, with its header as
                          stored: bits 35:16, 36 and 48:37 as at dispatch,
                          54:49 the completion tag of a batch (else 0), 55 set
                          when the process-ID lookup missed
m4, m5 (staging buffer)   the last read beat that the slice took
m6 (process-ID table)     bits 27:0 of the data field of the last ring request
                          that the stop handed to the core, whatever its
                          address
========================= =====================================================

A process-ID lookup compares the table's read data in the cycle after the
write entered the slice. When the slice takes no other write in that cycle
the table's port is idle, with ``ce`` and ``we`` low and the address of the
lookup, so entry *i* reads as the image with the control byte {0, 0, *i*}.
For a store bank, that is the control byte on its port in the cycle after
the read. That port is not always free: in that cycle the bank can make
its next access, a read (``ce`` high) or a write (``ce`` and ``we``
high), and the slot that an access addresses is not part of this
interface. The byte of a store image is therefore not given here; every
byte of the read carries the same one.
The valid bits are flops and keep their values in scan mode. A dispatched
descriptor read from the store carries header bits 55:49 as 0, and a line
drained from the staging buffer carries the batch's own bits 48:16, as in
functional operation.

Resets
------

``core_rst_n``
   Every slice and the top's core logic return to their reset state. No
   descriptor, batch or completion record survives. Every write taken
   before the reset whose answer is still due is answered retry at its
   normal cycle. The reset acts at the third rising edge of ``core_clk``
   at which ``core_rst_n`` is low (the fourth if the synchroniser misses
   the first); from the next edge ``ing_ready``, every AXI4 valid and
   ready and ``engN_valid`` are low, and every answer is retry.
   ``ing_ready`` stays low until three cycles after the synchronised
   reset ends. ``core_rst_n`` must be held low for at least
   eight core cycles, at power-up too. The AXI4 ports share this reset with their interconnect:
   in reset they drive no valid and no ready, and nothing is outstanding
   after it. The ring stop answers requests to core registers with
   SLVERR while the core is in reset.

``ring_rst_n``
   The stop and its crossing return to idle. In reset the stop empties
   the outgoing slot of every packet except a request addressed to it,
   which it passes on unchanged and can take once the reset has ended. A
   request that had already crossed to the core may still take
   effect, and its answer is lost. The core logic is not affected.

``tap_trst_n``
   The TAP controller goes to Test-Logic-Reset and selects IDCODE. A BIST
   run in progress continues, and its results can be read afterwards.

Slice ports
-----------

The slice ``swq_slice`` has only ``core_clk``. Every input and output is
registered at the slice's edge, except ``disp_grant`` and
``disp_grant_beat``, which enable the slice's output register directly.
Inputs from the top are driven by top registers, so a value on a slice
input is seen by the slice's input register at the next edge.

=============== === ===== =================================================
port            dir width description
=============== === ===== =================================================
core_clk        in  1
core_rst_n      in  1     synchronised core reset from the top
sub_valid       in  1     a write for this slice
sub_desc        in  512
sub_pasid       in  20
sub_wq          in  3     queue in the slice
sub_tag         in  6     completion tag of a batch
resp_valid      out 1     answer, two cycles after ``sub_valid``
resp_accept     out 1
fetch_valid     out 1     a burst read request is held
fetch_addr      out 48
fetch_len       out 6     beats minus one
fetch_grant     in  1     the top takes the request
fetch_rvalid    in  1     a read beat for this slice
fetch_rdata     in  512
fetch_rerr      in  1     the beat's response was not OKAY
done_valid      out 1     a batch done record is held
done_tag        out 6
done_status     out 8
done_count      out 7
done_grant      in  1     the top takes the record
disp_push       out 1     one more descriptor entered the output queue
disp_grant      in  1     load the output queue's head into the output register
disp_grant_beat in  1     load the beat in the input register into the output register
disp_valid      out 1     the output register holds a granted descriptor
disp_desc       out 512
disp_pasid      out 20
disp_priv       out 1
disp_ctx        out 12
disp_wq         out 3
cfg_valid       in  1     configuration access for this slice
cfg_write       in  1
cfg_addr        in  12    offset
cfg_wdata       in  32
cfg_rvalid      out 1     three cycles after ``cfg_valid``
cfg_rdata       out 32    0 when ``cfg_rvalid`` is low
bist_start      in  1     one-cycle pulse
bist_busy       out 1
bist_done       out 1     level, until the next start or reset
bist_idle       out 1     the slice holds nothing (rules below)
scan_mode       in  1
scan_en         in  1
scan_in         in  4
scan_out        out 4
=============== === ===== =================================================

Slice timing rules, which the top keeps. A cycle here is the cycle in
which a value is on the slice's pins:

- ``sub_valid`` in cycle *t* is answered on ``resp_valid`` and
  ``resp_accept`` in cycle *t* + 2.
- A request held on ``fetch_*`` or ``done_*`` is taken by the top in the
  cycle *g* in which ``fetch_grant`` or ``done_grant`` is high. The slice
  still holds it in *g* + 1 and has changed it by *g* + 2, so the top
  never grants one slice in two consecutive cycles.
- ``disp_push`` is a one-cycle pulse for each descriptor that enters the
  slice's two-entry output queue. The top counts them, and drives
  ``disp_grant`` only while its count for the slice is above zero.
  ``disp_grant`` in cycle *g* loads the queue's head into the output
  register, and ``disp_valid`` is high in cycle *g* + 1.
- A read beat on ``fetch_rvalid`` in cycle *m* is dispatched when
  ``disp_grant_beat`` is high in cycle *m* + 1; ``disp_valid`` is then
  high in cycle *m* + 2. Otherwise the slice keeps the beat in its
  staging buffer, and it reaches the output queue later, with a
  ``disp_push`` of its own. The top drives ``disp_grant_beat`` only for
  beats whose response was OKAY, only while its count for the slice is
  zero, and never together with ``disp_grant``.
- A beat with ``fetch_rerr`` set is dropped by the slice.
- ``cfg_valid`` in cycle *n* is answered on ``cfg_rvalid`` in cycle
  *n* + 3, for reads and writes alike. A write answers with zero data,
  whatever the register holds. The top sends a process-ID table access
  only in a cycle in which ``sub_valid`` is low for every slice, and the
  slice makes the table access in the admission slot that ``sub_valid``
  would have used.
- ``bist_start`` in cycle *s* starts a run. ``bist_busy`` is high and
  ``bist_done`` low in cycles *s* + 3 to *s* + 645, and ``bist_done`` is
  high from cycle *s* + 646. The run takes these 646 cycles whether it
  finds faults or not, and ``BIST_STATUS`` and ``BIST_ADDR`` hold its
  final results once ``bist_done`` is high. It leaves the slice's
  settings, descriptors and batches cleared, as a reset does. The top
  sends ``bist_start`` only while ``bist_idle`` is high.
- ``bist_idle`` is low in the cycle after each cycle in which the slice
  holds a descriptor. A write is held from the cycle of its accepted
  answer to the cycle in which it leaves on ``disp_valid``, or in the
  cycle of its answer alone when it misses the process-ID table. A batch
  is held from the cycle of its accepted answer to the cycle of its
  ``done_grant``. Outside a reset, ``bist_idle`` is high from the third
  cycle after the last cycle in which the slice held a descriptor or
  ``sub_valid`` was high.
- The slice's local reset is ``core_rst_n`` re-timed by two registers.
  When ``core_rst_n`` is low in cycles *t* to *u* - 1, the outputs
  ``resp_valid``, ``resp_accept``, ``fetch_valid``, ``done_valid``,
  ``disp_push``, ``disp_valid``, ``cfg_rvalid``, ``cfg_rdata``,
  ``bist_busy``, ``bist_done`` and ``bist_idle`` are low in cycles
  *t* + 3 to *u* + 2, and ``bist_idle`` is high in cycle *u* + 3. The
  reset clears every setting, descriptor and batch.
- The top holds ``core_rst_n`` low for at least seven consecutive cycles,
  because its own port is held low for eight and passes a two-stage
  synchroniser. It keeps ``sub_valid``, ``cfg_valid`` and every grant low
  in reset and in cycles *u* to *u* + 2, so the first access comes in
  cycle *u* + 3 at the earliest.
