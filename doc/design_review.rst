Design review
=============

Before design work the plan was read against the requirements alone, in
three separate readings, one on ordinary operation, one on limits, errors
and mode changes, and one on the budgets. Concrete cases were worked
through it step by step (area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards), and its budgets were recomputed. A second reading later worked
further cases through the plan and the requirements, and the protocol
models found two more faults.

Each finding below is a fault shown by a failing case, with its severity
and its fix, or the reason for none. The last column names the testbench
run (``+test=NAME`` of ``swq_tb``), protocol model (``make model``), layout
run or sign-off run that covers it, and says where that run covers only
part of it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 127 descriptors held, bank 0 full, two reads in a row from bank 0:
       the second accepted write had only the bank being read and was
       lost or overwrote a live slot.
     - high
     - A store write always wins its bank. When its only free slot is in
       the bank being read, the scheduler's read waits one cycle.
       Admission counts reserved slots.
     - ``admission`` (128 slots held with the engines stalled, one
       descriptor let go and 128 again, then a write every cycle while
       the store stays nearly full); admission model
   * - R2
     - Lines returned back to back filled the two-entry output queue
       before the first grant and went through the single-ported staging
       buffer: about 515 descriptors per 1,000 cycles.
     - high
     - The read register tells the arbiter which slice each beat is for,
       and the arbiter grants a lane timed to meet the line, which passes
       the staging buffer. The buffer absorbs lines while dispatch
       stalls or while the slice's output queue holds descriptors, which
       a line must not pass.
     - ``workload`` (``batch_expand_permille``); ``batch`` (engine stall
       in mid-batch); ``batch_order`` (a line behind a descriptor that
       its queue accepted before the batch); ``beat_path`` (a line takes
       the straight path while another slice holds descriptors), with
       ``make bench-probe``
   * - R3
     - A second batch at the head of another queue of a slice blocked the
       first batch's lines or left as a plain descriptor, and its
       completion never came.
     - high
     - A queue whose head is a batch is eligible only while the batch
       unit is free.
     - ``batch`` (two batches in one slice); admission model
   * - R4
     - A retry storm on a full queue filled the completion table with
       cancelled entries; a disabled queue's batch was never done. Every
       batch was then retried.
     - high
     - Entries are allocated only on accept (now by tag, see S1).
       Disabling a queue stops admission and still dispatches what it
       holds.
     - ``completion`` (retry storm, disabled queue with a batch);
       protocol model
   * - R5
     - A core reset alone lost the W beat of an accepted AW, and stale
       read beats were taken as the next batch's lines.
     - high
     - The AXI4 ports share ``core_rst_n`` with their interconnect, drive
       no valid or ready in reset, and AW and W leave from one register.
     - ``core_reset`` (read burst outstanding and AW without W at reset)
   * - R6
     - Macro power was counted twice (Liberty plus requirement figure),
       giving about 4% drop against a 1.6% share.
     - high
     - Macro power for IR is the requirement's figure alone, from a view
       with no internal power; shares 0.6% slice and 1.8% top.
     - slice: sign-off ir and power, sign-off run 22 (23.7 mW, 0.46%
       against 0.6%) and sign-off run 32 on the current outline (23.71 mW,
       0.41%); top: sign-off ir with the bumps as sources, sign-off run 25
       on layout run 23 (1.67% on VSS and 1.22% on VDD against 1.8%), and
       sign-off run 39 on layout run 34 (1.59% on VDD and 1.25% on VSS,
       *Sign-off runs 38 and 39*) and sign-off run 45 on layout run 43,
       the present layout (1.60% and 1.25%, *Layout run 43 and sign-off
       runs 44 and 45*).
   * - R7
     - MBIST_START during traffic let BIST own the macros while writes
       were accepted, and left the lists pointing at zeroed slots.
     - medium
     - MBIST_START holds ingress, waits for the slices and AXI to drain,
       and the slices return to their reset state at the end.
     - ``mbist`` (start under traffic; start with a completion record
       held at the write port, a late write response and a slow read
       burst, each of which must hold the run back)
   * - R8
     - A second request during the crossing handshake overwrote the held
       data or was dropped.
     - medium
     - A busy stop leaves requests on the ring to come round again.
     - ``ring`` (back-to-back ring writes, a table load)
   * - R9
     - A 96 um short side could not hold a stacked bank with halos, and
       side data for 128 slots needed 4,224 flops.
     - medium
     - Outline about 196 x 98 um; side data in the descriptor header.
     - the slice's first placement at commit b055fa8, utilisation by the
       floorplan check (*First placement of both levels*, section Slice)
   * - R10
     - TDO launched on the falling edge and captured on the next rising
       edge left nothing inside a 10 ns budget.
     - medium
     - The TAP is embedded and its TDO is captured on the network's
       falling edge; the budget counts against the falling edge.
     - the top's sign-off slack check, whose endpoints include
       ``tap_tdo``, passed in every mode at every corner in sign-off runs
       21 and 25 (layouts of runs 21 and 23), in sign-off run 39 on
       layout run 34, and in sign-off run 45 on layout run 43
   * - R11
     - A spare spine register made the grant loop longer than a
       four-entry queue covers, and popping on the registered ready
       transferred a descriptor twice.
     - medium
     - Output queue depth is the loop plus one, recomputed with any new
       stage; the port register advances on the raw ready.
     - ``dispatch`` (ready toggling every cycle)
   * - R12
     - A chain ending on a slice's exit lockup could not meet a 40%
       output budget at 1.176 ns.
     - medium
     - Each top chain ends in top registers near its ``scan_out`` pin.
     - the top's sign-off slack check in the functional modes, whose
       endpoints include ``scan_out``, passed in sign-off runs 21 and 25
       (layouts of runs 21 and 23), in sign-off run 39 on layout run 34,
       and in sign-off run 45 on layout run 43
   * - L1
     - The slice has 1,620 macro inputs, not 1,584.
     - low
     - Count corrected; the clock advance covers all of them.
     - slice clock tree: macro clock advance 37.7 to 60.7 ps at FF and
       hold +7.4 ps at FF in the slice's first sign-off run (*First
       sign-off run of the slice*); SRAM clock lead 49.9 ps at FF in
       layout run 30 and hold +7.4 ps at FF in sign-off run 32
   * - L2
     - Slice origins off the 0.144 um and 0.27 um grids miss the top's
       tracks.
     - low
     - Outline and origins snap to both grids.
     - floorplan check
   * - L3
     - AXI read bursts could cross a 4 KB boundary.
     - low
     - The batch unit splits bursts at 4 KB.
     - ``batch`` (array across a 4 KB boundary, checked in the AXI model)
   * - L4
     - A slice could report two done records in one cycle.
     - low
     - All done records now come from the batch unit, one at a time (see
       S4).
     - ``completion``
   * - L5
     - The first write after reset met a slice in its first cycle out of
       reset.
     - low
     - ``ing_ready`` rises three cycles after the reset ends, after every
       slice's local reset.
     - ``core_reset`` (write in the first cycle after)
   * - L6
     - The macro clock advance must be measured where it is smallest.
     - low
     - Measured at the fast corner.
     - slice clock tree: macro clock advance 37.7 to 60.7 ps at FF and
       hold +7.4 ps at FF in the slice's first sign-off run (*First
       sign-off run of the slice*); SRAM clock lead 49.9 ps at FF in
       layout run 30 and hold +7.4 ps at FF in sign-off run 32
   * - L7
     - Gated registers need timing in shift.
     - low
     - The flow's constraints leave ``scan_en`` free.
     - the shift mode of the slice's sign-off run 32 and of the flat
       timing of layout runs 34 and 43, all passing; the flow's constraints
       (mode ``flow``) leave ``scan_en`` free for hold repair

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Batch A to a full queue and batch B to another slice a cycle later:
       B's slice stores a predicted completion entry, A is retried, B is
       allocated A's entry and marks the wrong one done. In-order release
       then stops for good.
     - high
     - At edge 0 a batch takes a numbered tag from a free list and carries
       it to the slice. Accept pushes the tag into an order FIFO, retry
       frees it, and done records mark their tag.
     - ``completion``; protocol model
   * - S2
     - A batch's array in memory holds another process's ID, privilege 1
       and a chosen context, and the engine ran line 0 with them.
     - high
     - The batch unit writes the batch's own process ID, privilege and
       context into every fetched line.
     - ``batch`` (forged headers)
   * - S3
     - All ring slots hold requests to the busy stop while its answer
       waits for an empty slot: the ring hangs.
     - high
     - An answer also leaves in a slot that holds a request to the stop,
       which the stop takes in the same cycle.
     - ``ring`` (every slot a request to the stop)
   * - S4
     - Sixteen batches with an unloaded process ID to one slice, one per
       cycle, while seven slices share the done lane: a small done queue
       overflowed and a lost record stopped all completions.
     - high
     - A missed batch is stored with an error flag and completes through
       the batch unit without fetching. That unit can wait for the done
       lane, so no record is lost.
     - ``completion`` (sixteen missed batches)
   * - S5
     - Writes taken just before a core reset lost their answers, and the
       mesh lost the credits.
     - high
     - The response delay line runs through a core reset and answers
       retry for every write still in it.
     - ``core_reset``
   * - S6
     - A batch line returned with DECERR was dispatched as a descriptor,
       or dropped after the arbiter had counted it.
     - high
     - An errored beat is never dispatched and sets the batch's status to
       read error. The arbiter's beat tag is qualified by RRESP, so such
       a beat earns no grant.
     - ``batch`` (read error beat)

Model checks
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Admission forwarded the scheduler's chosen read, but that read
       waits when the pending write's only free slot is in its bank. A
       write was accepted against a read that never happened, and the
       queue and the store were over-committed (eight cycles in the
       admission model).
     - high
     - The forward uses the read actually issued, after the wait
       decision. In the RTL the wait is part of queue eligibility, so the
       issued read is the only one forwarded.
     - admission model (fault 1 of ``make model-faults``); the bench run
       ``admission`` does not force the trace's cycle, so the case rests
       on the model (*Protocol model checks*, section Directed tests from
       the counterexamples)
   * - M2
     - With a reservation count and entries allocated on accept, a
       retried batch shifted a later batch's predicted entry number (nine
       steps in the protocol model).
     - high
     - Numbered tags taken at edge 0 (S1).
     - protocol model (fault 4 of ``make model-faults``)

Closure findings
----------------

The findings below were raised after the first full pass, from the
records, scripts and pictures of that pass. Each finding that held is
below. A
finding is closed where a run or a test is named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - F1
     - The slice's short side kept a 2 um halo above the stacked banks,
       against the die edge, where it keeps no cell away from anything.
       The outline of 196.128 x 98.01 um held the cells at 51.8%.
     - medium
     - Banks and staging pair stand against the north edge with only the
       halo that faces the core. The outline is 191.808 x 95.85 um.
     - layout run 30 (55.4% routed); slice sign-off runs 32, 35 and 37,
       and run 42 under the release bars (*Release runs 41 and 42*)
   * - F2
     - ``NUM_BATCHES`` 16 was chosen on a count that left the placement
       out. Run 25 counted 222,071 cells at all levels with 16, and the
       planned 32 comes nearer 226,000.
     - medium
     - ``NUM_BATCHES`` is 32. Sign-off counts 225,314 cells at all levels
       at 32, against 222,071 at 16.
     - the counts of sign-off runs 25 and 39 (*Sign-off runs 38 and 39*,
       section Size parameter at 32)
   * - F3
     - The top was drawn for the old slice width.
     - medium
     - Columns at 191.808 um with 6.05 um channels, spine 140.13 um,
       caps of 40 and 30 um. The outline is 855.792 x 331.83 um, and the
       bumps and M8 and M9 grid follow it.
     - layout runs 31 and 34; whole sign-off run 39 of layout run 34
       ended in SIGNOFF PASS, with IR drop 1.59% on VDD and 1.25% on VSS
       at the bumps (*Sign-off runs 38 and 39*), and again under the
       release bars in run 41 (*Release runs 41 and 42*); layout run 43
       keeps the outline, and its sign-off run 45 passed with the record.
       Sign-off run 33 of layout run 31 had failed ``electrical`` on one
       port buffer, which layout runs 34 and 43 keep.
   * - F4
     - A note said that the FF Liberty has no A to Y arcs on XOR2x1,
       XOR2x2 and XNOR2x2, which would leave hold through them untimed
       at the fast corner.
     - low
     - The note was wrong. The FF files hold arcs with a when condition
       and a plain non-unate arc for each input. Timed one corner at a
       time, as sign-off does, every XOR and XNOR instance of both
       levels has a hold path in shift and capture. In func and bist,
       483 XOR2x2 and 57 XNOR2x2 of the slice are held off by
       ``scan_mode`` at the SRAM bypass mux, and all of them are timed
       once that constant is lifted. With both corners loaded, as in
       the flow's repair, the timer passes by the FF file's plain arc,
       which the SS cell lacks, and keeps the conditional arcs.
     - ``make xor-hold`` on layout run 34, with its bad case (a library
       without the XOR2x2 arcs)
   * - F5
     - Six mutants survived: four at the slice, whose ports the top's
       bench cannot reach, and two in the top's control draw. The later
       draw of sign-off run 38 (*Sign-off runs 38 and 39*) names a fifth at the slice,
       ``swq_disp_out.sv:199``, which the slice's bench catches too.
     - medium
     - A bench at the slice's own ports (``swq_slice_tb``) checks the
       port rules that the interface now states: write answers, outputs
       in reset, the BIST run length and the idle status. At the top,
       ``swq_cmpl_table.sv:151`` is proved equal to the design at the
       table's ports by the equivalence tool. ``swq_store_ctrl.sv:226``
       stays open: its proof was undecided after 2,186 s.
     - ``make mutant-proofs`` (one proof passes, one undecided; a proof
       at the store controller's ports cannot stand in, since the mutant
       differs there while the controller is in reset); the
       slice's sign-off checks design, bench and mutants at commit
       4d9bc6b (all 30 of 30, control 20 of 20), in *Closure at the
       outline goals*, section Surviving mutants
   * - F6
     - The scan-capture run relied on details that the interface did not
       state (the SRAM image, the slot a batch takes), and the TAP run
       stopped ``ring_clk`` in the middle of a ring request.
     - low
     - The interface's scan test section states the SRAM bypass image
       bit by bit, the process-ID table's and the staging buffer's write
       data in capture, the control byte of a table lookup and of a
       store read, and the reset bypass. Its memory BIST section
       states that BIST through the TAP needs only ``core_clk`` and
       ``tap_tck``, and what becomes of a ring request caught by a
       stopped ring clock. The scan-capture run no longer depends on the
       store slot that a batch takes.
     - ``scan``, ``tap`` and ``bist_ring_stop`` runs of ``swq_tb``
   * - F7
     - The specification planned the top at 18,000 cells; it holds
       44,273.
     - low
     - The specification gives the size as synthesised, with its
       registers by unit and the cost of a tag.
     - *Shared work-queue submission engine*, section Design levels
   * - F8
     - No report gave ``core_clk`` insertion delay and skew over the
       whole hierarchy.
     - low
     - Flat timing reports insertion and skew of the top's and slices'
       registers together, in every mode at SS and FF, and fails on a
       register clock pin without an arrival.
     - flat timing of layout runs 31 and 34, with its bad case (``make
       flat-clock-case``)

Release reading
---------------

For the release, each decision that the protocol models rest on was read
against the RTL, and the specification now states them (*Shared
work-queue submission engine*, section Rules the protocol models rely
on). Three findings came of it. No run was made for them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - Queue at its limit minus one, a plain write whose process ID
       misses, then a write to the queue every cycle: the interface said
       the write two cycles after the miss is accepted, but the RTL
       releases the miss from a registered flag and retries it.
     - low
     - The interface and the specification state the RTL's behaviour:
       a discarded write counts for the writes of the next two cycles.
       The answer stays a legal retry, and the RTL is unchanged.
     - none: the bench's reference model allows a pipeline's slack on
       this decision, and no run checks the exact cycle; listed in the
       README
   * - X2
     - A tag returns to the free list one cycle after its record leaves
       the completion table, before its AW and W are taken; the
       completion model frees it only after both, so tag reuse while a
       record waits at the write port is outside the model.
     - low
     - The specification states the RTL's rule; the record carries
       copies of its fields, so reuse of the tag cannot change it.
     - none that targets it: the ``completion`` bench run checks each
       record's own fields, but whether it reuses a tag while a record
       waits at the write port was not measured; not model-checked
   * - X3
     - The completion model enables a queue only when it is empty; the
       design allows it at any time, and the directed bench runs read for
       this enable a queue only when it is empty.
     - low
     - Stated as a limit of the model's coverage.
     - none; listed in the README
