Protocol model checks
=====================

Two Murphi models check the parts of the engine that keep protocol state
across many cycles: the completion tags and in-order completion records
between the top and the slices, and the slice's admission and descriptor
store, which reads queue state and writes it back a cycle later. Both were
written from the specification and the interface specification before the
RTL. They are small on purpose, at the smallest size at which requests
collide.

``make model`` generates each checker with rumur, compiles it with
``cc -std=c11 -O2 -mcx16`` and runs it on two threads. It fails on any
error, deadlock, failed liveness property or cover that is never hit. It
runs outside CI. ``make model-faults`` runs each model again with one known
fault switched on (the ``MUTANT`` constant) and passes only when the
expected check fires, so that every check is seen to fail once.

Completion protocol model
-------------------------

``model/swq_protocol.m`` has the top and two slices exchanging messages.
Every rule is one event, and any order of events is explored.

================== ==========================================================
part               state
================== ==========================================================
ingress            up to two writes between edge 0 and the answer at edge 3,
                   each with its slice, queue, kind, tag and answer
completion table   two tags, each free, taken, queued, done or writing, with
                   the batch's slice, queue and acceptance number
order FIFO         the accepted tags in acceptance order
record register    the tag being written, AW taken, W taken
slice queue        one queue per slice, limit 2, enable, stored descriptors
batch unit         idle, fetching (lines asked, returned, staged, burst held)
                   or holding its done record
AXI4 read          beats outstanding for each slice
================== ==========================================================

A batch has two lines and is fetched in one burst or two. A read beat
returns OKAY or an error. A batch whose process ID misses completes without
fetching. A batch with a count of 0 or above 64 takes the same path and is
not modelled apart.

The model checks:

- Ownership. A free tag is held by nobody, and a taken or queued tag by
  exactly one batch (a write in flight, a stored descriptor or the batch
  unit). A done tag sits once in the order FIFO, and a writing tag is in the
  record register.
- Data. A done record must name a queued tag whose entry holds the same
  slice, queue and acceptance number as the batch that the unit completed.
- Order. Records leave in acceptance order.
- Unexpected messages are errors. These are an answer for a tag that is not
  taken, an accept with no stored descriptor, a batch descriptor for a busy
  batch unit, a read beat for a slice with no batch or beyond its request,
  and a done record for a tag that is not waiting for one.
- Deadlock. No state is without a move, and from every reachable state a
  state with every tag free, no write in flight and every batch unit idle can
  be reached. This is a liveness property, which is as far as Murphi goes on
  fairness.

Covers confirm that the collisions happen: the last free tag taken, a batch
retried, a batch fetched in two bursts, a batch waiting at a queue head for
the fetching unit, a done record ahead of an older batch, a batch of a
disabled queue completing, and a record leaving after a younger batch was
done.

Left out: core reset, BIST drain, the ring and process-ID table writes, the
dispatch crossbar (descriptors and fetched lines leave whenever a rule fires),
the B channel (it frees nothing), the cycle rules of the done and fetch grants
(never the same slice twice running), and the top's own retry when no tag is
free, because it changes no state.

Admission and store model
-------------------------

``model/swq_admission.m`` is the slice from its submission register to its
output queue, one rule firing per core cycle. The rule's parameters are the
cycle's inputs: a submission, a grant of the output queue's head, a line from
the staging buffer, and the batch unit finishing.

================== ==========================================================
part               state
================== ==========================================================
submission         edge 1 register: queue, kind, process-ID result
admission result   edge 2 register: the accepted write waiting for its slot
queue tables       limit, occupancy, list head and tail, for two queues
store              two banks of two slots, free map, slot contents, next
                   pointers
used count         slots held, for the 128-slot check (4 here)
scheduler          round-robin pointer, batch eligibility, output queue room
read path          two stages from read to output queue, output queue count
batch unit         free, claimed by a read in flight, or busy
================== ==========================================================

Queue 0 takes plain descriptors, some of which miss the process-ID table.
Queue 1 takes plain and batch descriptors. The limit of queue 0 is 1, 2 or 3
(one start state each) and that of queue 1 is 3, so the four slots can fill
from both queues.

In each cycle the model does what the specification states, and no more:

- The scheduler picks a queue round-robin. A plain head needs room in the
  output queue, counting reads in flight. A batch head needs a free batch
  unit.
- The write accepted in the previous cycle takes a slot in the bank that the
  read does not use. When its only free slot is in the read's bank, the read
  waits and the round-robin pointer stays.
- Admission compares the queue's occupancy, plus the previous cycle's accept
  and less this cycle's issued read, with the limit, and the used count,
  forwarded alike, with the store size.
- A read frees its slot and lowers the occupancy in the cycle it is issued.

The model checks that no slot is written while live, that no bank has a read
and a write in one cycle, that every accepted descriptor is read exactly once
and in queue order (each carries its queue's acceptance number), that the
occupancy plus the reserved write never exceeds the limit, that the used
count plus the reserved write never exceeds the four slots, that the counters
equal the live slots, and that every queue can drain from every state
(liveness). Covers confirm the read waiting for the write, a write meeting
that wait on its own queue, a write meeting a full store, back-to-back writes
at the limit, the last descriptor of a list read as the next is appended, and
a batch head waiting for the batch unit.

Left out: queue enable and limit writes (the protocol model covers
disabling), process-ID table writes (they use an admission cycle with no
submission, which the model already has), the fetch path and staging buffer
(the batch unit only pushes lines and finishes), reset and BIST. With two
slots a bank, a read waits at most one cycle. At full size a read can wait
once for each write that needs its bank while the other bank is full, so up
to 63 cycles in a row, which costs dispatch rate but not correctness.

Results
-------

=============== ========== ============= ======= ============================
model           states     rules fired   time    result
=============== ========== ============= ======= ============================
swq_protocol    3,523,037  23,112,804    128 s   no error, all covers hit
swq_admission   820,555    11,114,975    126 s   no error, all covers hit
=============== ========== ============= ======= ============================

The figures are those of ``make model`` on the models of commit 4b85d5e,
which have not changed since. Times are with two threads and include the
liveness pass. About half of each run is that pass.

Finding: the forwarded read can be a read that waits
----------------------------------------------------

Admission forwards the same cycle's read, and the store makes that read wait
when the pending write's only free slot is in its bank. If the forward takes
the scheduler's choice before the wait, a write is accepted against a read
that does not happen. The checker found this in 8 cycles, with queue 0 at
limit 1 and queue 1 at limit 3 (fault 1 below):

===== ============ ======= ==================================== =============
cycle submission   answer  store                                held after
===== ============ ======= ==================================== =============
1     \-                   \-                                   \-
2     A (queue 0)  accept  \-                                   \-
3     B (queue 1)  accept  A written to slot 0 (bank 0)         A
4     C (queue 1)  accept  B to slot 2, A read                  B
5     D (queue 1)  accept  C to slot 0, B read                  C
6     E (queue 0)  accept  D to slot 1, no read (two reads in   C D
                           flight fill the output queue)
7     F (queue 1)  accept  E to slot 2, no read, one            C D E
                           descriptor granted
8     G (queue 0)  accept  F needs slot 3, the only free slot,  C D E F
                           in bank 1, where E is about to be
                           read, so the read of E waits
===== ============ ======= ==================================== =============

In cycle 8, G sees queue 0 at 1 less E's read, and the store at 3 plus F less
E's read, so it is accepted. E's read waits, so queue 0 holds E with G
reserved (2 against a limit of 1) and the store has four slots held with G
still to be written.

Fix: the forward takes the read after the wait decision. The wait depends
only on registers (a write is pending, and which banks have a free slot) and
on the scheduler's choice, never on this cycle's admission, so there is no
loop, and it adds about two gate levels ahead of the compare. *Interface of
the shared work-queue submission engine*, section Submission and answer,
already says that a write sees the count less the descriptors read out of
the store, and a read that waits has read nothing. The model above has the
fix, and passes.

Decisions made for the models
-----------------------------

These hold in the models. *Shared work-queue submission engine*, section
Rules the protocol models rely on, states them as rules of the design,
from a reading of the RTL against each; three differ from the models as
noted below.

- The read that admission forwards is the issued read, after the wait.
- The 128-slot check forwards the same reads and accepts as the occupancy: a
  slot read in the same cycle does not count as held. This is safe because
  the write takes its slot a cycle later, when the read has freed it.
- Output queue room comes from registers only. A grant in the same cycle does
  not make room for a read.
- The batch unit is claimed when a batch descriptor's read is issued, two
  cycles before it arrives, and is free again only when its done record has
  been granted.
- When a queue's only descriptor is read in the cycle a new one is appended,
  the new one becomes the head.
- The process-ID table answers one cycle after admission. A plain descriptor
  that misses therefore still counts in the occupancy seen by the write one
  cycle after it, and still makes that cycle's read wait if it would have
  needed the read's bank. It takes no slot. In the RTL it leaves the count
  from a registered miss, so the write two cycles after it sees it too;
  the model releases it a cycle sooner, which makes the model the less
  conservative of the two.
- A stored descriptor can be read only after the top has taken its answer at
  edge 3. In the RTL this holds by timing, because the store's port
  registers take the descriptor at edge 3, the bank writes it at edge 4,
  and a done record marks its tag at edge 12 at the earliest. No assertion
  in the RTL or the bench checks that no done record names a tag whose
  answer is still in its delay line.
- A tag is freed only when both AW and W of its record have been taken.
  The RTL frees it one cycle after the record leaves the completion table
  for the write port's record queue, with copies of its fields, so the
  reuse of a tag while its record waits for AW and W is outside the
  model's coverage.
- In the protocol model software enables a queue again only once it is
  empty, so that the drain check never depends on software. The design
  allows it at any time.

Known faults
------------

Each fault is a value of the model's ``MUTANT`` constant, and
``make model-faults`` requires its check to fire. The last column is the
length of the shortest trace, from ``make model-faults`` with one thread
on the same models. The liveness trace of protocol fault 3 ends in a loop
and has no shortest length.

============ ======================================== ============================= ======
model, fault change                                   check that fires              steps
============ ======================================== ============================= ======
admission 1  forward of the read before the wait      occupancy or capacity         8
admission 2  no forward of the previous accept        occupancy                     3
admission 3  capacity counts held slots only          capacity                      7
admission 4  the read never waits                     read and write in one bank    8
admission 5  no list bypass on read and append        read of an undefined pointer  4
admission 6  batch unit busy only on arrival          batch reaches a busy unit     7
protocol 1   records leave as soon as they are done   acceptance order              9
protocol 2   batch head read while the unit is busy   batch reaches a busy unit     8
protocol 3   a disabled queue stops dispatching       liveness                      \-
protocol 4   earlier scheme: reservation count,       done record for a tag not     9
             entry allocated at accept, predicted     waiting for one
             entry stored by the slice
protocol 5   a retried batch keeps its tag            ownership                     4
============ ======================================== ============================= ======

Protocol fault 4 is why tags are taken at edge 0. Its shortest trace: batch A
goes to slice 0 and batch B, which misses the process-ID table, to slice 1
behind it, so B's slice stores entry 1. Slice 1 accepts B, slice 0's queue is
disabled and A is retried. At edge 3 A's reservation is returned and B is
allocated entry 0. B completes at once and its done record marks entry 1,
which belongs to no batch.

Directed tests from the counterexamples
---------------------------------------

Nine of the traces are repeated at full size by runs of the top's
testbench ``swq_tb``. Where the bench sets a case up differently from the
trace, the setup below is the bench's.

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - case
     - setup
     - expected
     - bench run
   * - read wait at the limit
     - engines stalled, 128 slots held in one slice, one descriptor let
       go and the store filled to 128 again, then the engines released
       with a write every cycle while the store stays nearly full
     - ``STORE_USED`` at 127 and 128 where the bench reads it, every
       descriptor out once and in order
     - ``+test=admission``
   * - back-to-back at the limit
     - writes every cycle to one empty queue of limit 5, engines stalled
     - exactly the limit accepted
     - ``+test=admission``
   * - store full
     - eight empty queues of limit 128 in one slice, 200 writes, engines
       stalled
     - exactly 128 accepted, no write accepted after the first retry
     - ``+test=admission``
   * - no bank conflict
     - the read-wait case with a write every cycle
     - no bank has a read and a write in one cycle
     - none
   * - read and append
     - three writes two cycles apart to each empty queue of a slice, so
       that the second is linked in the cycle in which the first is read
     - all dispatched, in order
     - ``+test=admission``
   * - two batches in one slice
     - two batches at the heads of two queues of one slice, plain
       descriptors beside them, and later six batches in one queue
     - one batch fetched at a time in the slice, every record written
     - ``+test=batch``
   * - missed plain descriptor
     - engines stalled, queue at limit minus 1, a plain write that misses,
       then writes to the queue every cycle
     - the writes one and two cycles after the miss are retried, the next
       accepted
     - none
   * - younger batch done first
     - a 32-line batch on slice 0 whose reads return 400 cycles late,
       then a 4-line batch on slice 1
     - the second record waits for the first
     - ``+test=completion``
   * - retried batch ahead
     - a batch to a full queue, retried, then at once batches to other
       slices
     - each later record carries its own address, process ID and queue,
       and every tag is free again when the run is idle
     - ``+test=completion``
   * - retry storm
     - 200 batches to a queue of limit 0 while a long batch runs
       elsewhere
     - every tag is free again when the run is idle
     - ``+test=completion``
   * - disable with a batch
     - a queue disabled while it holds a batch, engines stalled
     - the batch fetched and dispatched, its record written
     - ``+test=completion``
   * - done before answer
     - a batch that misses to an idle slice
     - no done record for a tag waiting for its answer
     - none

The read-wait case of ``+test=admission`` does not force the trace's
cycle, in which a write to a queue at its limit meets a read of that
queue that waits. Neither the slice nor the top has an assertion for the
bank conflict or for a done record ahead of its answer, and no test puts
a write one cycle behind a plain miss at its queue's limit. These three
cases rest on the models alone.

Running
-------

The checks need Debian's ``rumur`` package (version 2025.02.02 was used).
``make model`` takes about four minutes and ``make model-faults`` about four
more (protocol fault 3 explores the whole space before its liveness check
fails). Both write under ``build/model`` unless ``MODEL_BUILD`` says
otherwise, and set the thread count with ``MODEL_THREADS``. A run that
passes leaves its checker output in ``build/model/NAME.log``, and one that
fails leaves it in ``NAME.log.out`` with the trace.
