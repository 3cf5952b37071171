Test of the shared work-queue submission engine
===============================================

The engine is delivered as one hard macro, ``swq_top``, which holds eight
copies of the hardened partition ``swq_slice``. Its test structures are
full mux scan on ``core_clk``, a scan-mode bypass around each of the 56
SRAM macros, and a memory BIST controller in every slice that is started
and read through an IEEE 1149.1 TAP. These notes are for the team that
tests the macro in the uncore. Ports, registers and the TAP instructions
are specified in *Interface of the shared work-queue submission engine*,
and the test architecture in *Shared work-queue submission engine*,
section Test.

No ATPG pattern set is part of this release, and no fault coverage has
been computed. Patterns are to be generated from the final netlists of
both levels with the chain list below.

Scan
----

Modes
~~~~~

``scan_mode`` stays high for the whole scan test, and ``scan_en`` selects
shift or capture.

========= =========== ========= ========= =====================================
mode      core_clk    scan_mode scan_en   what the design does
========= =========== ========= ========= =====================================
shift     100 MHz     1         1         every scan flop takes its chain input
capture   100 MHz     1         0         functional logic, SRAMs bypassed
========= =========== ========= ========= =====================================

Shift and capture both run at 100 MHz (10 ns) on ``core_clk``. The chain
inputs are ``scan_in[15:0]`` and the outputs ``scan_out[15:0]``, all on the
south edge below the west cap. Every clock gate takes ``scan_en`` as its
test enable, so every register shifts.

``scan_mode`` does three things:

- The test clock muxes (``u_ctrl.u_ring_clock_mux`` and
  ``u_ctrl.u_tap_clock_mux``) give the ring stop and the TAP registers
  ``core_clk`` in place of ``ring_clk`` and ``tap_tck``. Those two clock
  ports are then unused, and should be held low.
- The core and ring reset synchronisers are bypassed, and ``tap_trst_n``
  is held inactive inside the macro.
- Every SRAM wrapper drives an image of the macro's inputs onto its read
  data.

Resets in scan mode
~~~~~~~~~~~~~~~~~~~

The registers of the core and the ring stop that have a reset take it
synchronously, since no scan flop of the kit has an asynchronous one. In
scan mode ``core_rst_n`` and ``ring_rst_n`` reach these registers through
the reset muxes without their synchronisers, so each acts as an ordinary
data input of the capture clock. A reset taken low acts on the next
rising edge of ``core_clk`` with ``scan_en`` low, and has no effect on the
chains during shift. Each slice still re-times the core reset by two
registers of its own, which are on the chains.

The six registers of the TAP controller that take ``tap_trst_n``
asynchronously (its four state bits, the BIST request and ``tap_tdo``)
are not scan flops and are on no chain. In scan mode they run on
``core_clk`` with their reset held off. Holding ``tap_tms`` high keeps the
controller in Test-Logic-Reset after five clocks, which keeps the BIST
request low during the test.

SRAM bypass
~~~~~~~~~~~

In ``scan_mode`` each SRAM wrapper (``swq_sram_64x256``,
``swq_sram_64x28``) puts an XOR-compacted image of the macro's address,
enables and write data onto its read data, through one mux level at the
macro output. The logic on both sides of the 56 macros is thus observable
and controllable in capture. *Interface of the shared work-queue
submission engine*, section Scan test, states the image bit by bit and
what each macro's write-data input holds in capture with BIST idle.
ATPG reads the same image from the final netlists.

The macros themselves are still clocked and enabled by the logic around
them in scan mode, so their contents do not survive a scan test. Memory
BIST is a separate test.

Timing of shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift and capture every port of the top has 40% of the 10 ns period
outside the macro (4.0 ns in and out), counted from the mean arrival of
``core_clk`` at the port registers, with inputs driven by a
BUFx4_ASAP7_75t_R and outputs loaded with 10 fF. Both modes were timed
at SS and FF by the slice's sign-off run 32 and by the flat timing of the
top with eight slice netlists:

================================================ =========== ===========
level and run                                    setup, SS   hold, FF
================================================ =========== ===========
``swq_slice``, sign-off run 32 (layout run 30)   +830.8 ps   +7.4 ps
``swq_top``, flat timing of layout run 43        +624.0 ps   +5.4 ps
================================================ =========== ===========

Shift and capture read the same in both. The slice's worst setup end is
``scan_out[1]``, the top's ``tap_tdo``. The worst hold at a top port is
``scan_in[14]`` to the configuration master at FF in shift, +5.4 ps
(flat timing of layout run 43, *Layout run 43 and sign-off runs 44 and
45*).
The kit has extraction rules at the nominal RC only, so the SS and FF
figures use the typical parasitics.

Chains
------

Each of the top's 16 chains starts at a core register of the west cap,
runs through one chain of a north-row slice, then the same chain of the
south-row slice of that column, and ends in a segment of top registers
near its ``scan_out`` pin. Chain *j* uses chain *j* mod 4 of slices
*j* / 4 and *j* / 4 + 4. Each slice has four chains of its own, from its
``scan_in[3:0]`` to its ``scan_out[3:0]``.

.. include:: scan_chains.inc

These tables and the chain list are generated by ``scripts/chain_list.py``
from the scan chain reports of the delivered layouts, layout run 30 of the
slice and layout run 43 of the top (``make chain-list LAYOUT_RUN=43
SLICE_LAYOUT_RUN=30``). The generator stops on a report line that
it cannot read, on a chain count other than 16 and 4, and on a lockup
latch that does not stand where the clock changes, and it writes nothing
then (``make chain-list-cases`` gives it a top report without chain 15
and a slice report with a line cut short).

The chain list itself is ``doc/scan_chains.tsv``, and it is the one for
pattern generation: it holds every element of every chain in shift
order, from ``scan_in`` to ``scan_out``, with its polarity and clock. The
hand-off folders carry a second list per level
(``swq_top.scan_chains.tsv``, ``swq_slice.scan_chains.tsv``) with each
element's placement and hop length, for layout checks; both come from
the same scan chain reports. The columns of the chain list:

=========== ===================================================================
column      contents
=========== ===================================================================
level       ``swq_top`` or ``swq_slice``
chain       chain number, equal to the index of its ``scan_in`` and ``scan_out``
element     position from ``scan_in``, latches and slice chains included
flop        index of the flop from ``scan_in``, so a bit needs *flop* + 1 shifts
            to reach it
polarity    ``true`` where the flop holds the bit that entered at ``scan_in``,
            ``inverted`` where it holds its complement
instance    instance name in the final netlist, without escapes
clock       the register's own clock (``core_clk``, ``ring_clk`` or ``tap_tck``)
note        the reason for each lockup latch, and the flops of a slice chain
=========== ===================================================================

A top row ``u_slice_N/chainC`` stands for chain C of that slice, whose
flops are listed once under level ``swq_slice`` and take the flop indices
that the row gives. Each scan flop passes its bit on inverted (SI to QN),
so a chain with an odd number of flops inverts from ``scan_in`` to
``scan_out``.

Lockup latches
~~~~~~~~~~~~~~

Every lockup latch is a DLLx1, clocked like the register before it. It is
open while the clock is low, so it passes that register's bit on at the
falling edge, half a cycle after the bit was launched. There are two
kinds:

- Each slice chain ends on its own exit latch (``scan_lockup_C`` in the
  slice), because the chain leaves the partition there and the next
  register, in the other slice or in the top, is on another branch of the
  clock tree.
- A top chain has a latch (``scan_lockup_J_P``, chain J, position P)
  wherever it changes between ``core_clk``, ``ring_clk`` and ``tap_tck``
  registers. In scan mode the ring and TAP registers take ``core_clk``
  through the test clock muxes, about 75 ps after the core registers
  (sign-off run 13, before hold repair in the test modes, not measured
  since).
  Layout run 43 has 32 such latches on chains 2 to 12 and 15.

No chain ends on a latch. Every chain of the top begins and ends on a
rising-edge ``core_clk`` register of the top, so a chip-level stitch of
the 16 chains of each copy (64 for four copies) to another copy or block
needs a lockup latch of its own wherever the two ends sit on clock
branches whose skew the shift timing does not cover. The generator takes a register's clock from
its unit (``u_ctrl.u_ring_stop`` and ``u_ctrl.u_ring_rst_sync`` on
``ring_clk``, ``u_ctrl.u_tap`` on ``tap_tck``). The list of layout run 43
holds 165 registers on ``ring_clk`` and 411 on ``tap_tck``. Flat timing of
layout run 43 finds 582 more top registers on ``core_clk`` in shift than
in func (13,754 against 13,172), which are 165 ring and 417 TAP
registers, so only the six TAP controller registers are off the chains.
The netlist trace of the scan shift run checks the same latches against
the clock nets themselves.

Memory BIST
-----------

Each slice holds one March C- controller that runs on all seven of its
macros at once, and MBIST_START runs all eight slices together, so one run
tests all 56 macros. BIST runs on ``core_clk`` at 850 MHz, with
``scan_mode`` and ``scan_en`` low. Its timing is the sign-off mode
``bist``, whose constraints equal those of the functional mode.

==== ===================== =================== ========================
m    instance in a slice   macro               contents
==== ===================== =================== ========================
0    ``u_store0_low``      fakeram7_64x256     store bank 0, low half
1    ``u_store0_high``     fakeram7_64x256     store bank 0, high half
2    ``u_store1_low``      fakeram7_64x256     store bank 1, low half
3    ``u_store1_high``     fakeram7_64x256     store bank 1, high half
4    ``u_staging_low``     fakeram7_64x256     staging buffer, low half
5    ``u_staging_high``    fakeram7_64x256     staging buffer, high half
6    ``u_table``           fakeram7_64x28      process-ID table
==== ===================== =================== ========================

Macro *k* of the result register is macro *m* of slice *s*, with
*k* = 7 *s* + *m*, and its instance is ``u_slice_s/`` followed by the name
above and ``.u_macro``.

The algorithm is March C- over the 64 words of each macro: write 0
upwards, then read 0 and write 1 upwards, read 1 and write 0 upwards,
read 0 and write 1 downwards, read 1 and write 0 downwards, and read 0.
That is 10 x 64 = 640 operations, one a core cycle, on every macro in
parallel. At the slice's ports a run started by ``bist_start`` in cycle
*s* has ``bist_done`` high from cycle *s* + 646, whether it finds faults
or not (*Interface of the shared work-queue submission engine*, section
Slice ports). A whole run through the TAP takes longer, because it first
waits for the engine to drain and afterwards reads every slice's results
over the configuration bus. In the gate-level TAP and BIST run on the
netlists of layout run 43, with an empty engine, ``ing_ready`` rose 1,308
core cycles after the TAP entered Run-Test/Idle.

The first failing address of a macro is the address of the first read,
in March order, that returned a wrong bit. For stuck bits that is the
lowest address with a bit stuck at 1, which the first ascending read of
zeros finds, or else the lowest address with a bit stuck at 0.

Running BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP has a 4-bit instruction register, which captures 4'b0001.
Test-Logic-Reset selects IDCODE. TMS and TDI are sampled on the rising
edge of ``tap_tck`` and ``tap_tdo`` changes on its falling edge, at up to
50 MHz. The instructions are those of *Interface of the shared
work-queue submission engine*, section Test access port:

======== ============= ======= ===============================================
code     instruction   length  data register
======== ============= ======= ===============================================
4'b0001  IDCODE        32      32'h1573_0001
4'b1000  MBIST_START   1       bypass bit; entering Run-Test/Idle starts a run
4'b1001  MBIST_RESULT  400     the BIST results, below
4'b1111  BYPASS        1       bypass bit, captures 0
others   BYPASS        1       as BYPASS
======== ============= ======= ===============================================

The IDCODE value is the default of the top's parameter ``IDCODE``, and it
is fixed in the delivered netlist (version 1, part number 16'h5730,
manufacturer 11'h000, bit 0 set). Another value needs a new netlist of the
top.

A run goes as follows:

#. Run ``core_clk`` at 850 MHz and ``tap_tck`` at up to 50 MHz, with
   ``scan_mode`` and ``scan_en`` low. Hold ``core_rst_n`` low for at least
   eight core cycles and ``ring_rst_n`` for at least three ``ring_clk``
   cycles, and reset the TAP by ``tap_trst_n`` or by five clocks with TMS
   high. Wait until ``ing_ready`` is high, three cycles after the
   synchronised core reset ends.
#. Shift 4'b1000 (MBIST_START) into the instruction register and go to
   Run-Test/Idle. The run starts when the controller enters Run-Test/Idle
   with this instruction. It starts once for each entry, so a second run
   needs the TAP to leave Run-Test/Idle and come back.
#. Wait for the run to end. With nothing held in the engine, allow
   2,000 core cycles (the gate-level TAP and BIST run on layout run 43
   took 1,308).
#. Shift 4'b1001 (MBIST_RESULT) into the instruction register, then shift
   400 bits out of the data register. Bits 7:0 are all ones once the run
   has ended. Until then the register captures all zeros, so it can be
   polled.

The run and the result reads need only ``core_clk`` and ``tap_tck``. After
the resets of step 1, ``ring_clk`` may stop at any time, even with a ring
request in the stop's crossing (*Interface of the shared work-queue
submission engine*, section Memory BIST).

MBIST_RESULT, shifted out bit 0 first (*Interface of the shared
work-queue submission engine*, section Test access port):

==================== =========================================================
bits                 contents
==================== =========================================================
7:0                  run done, bit *s* for slice *s*
8 + 7k + 5 : 8 + 7k  first failing address of macro *k*
8 + 7k + 6           macro *k* failed
==================== =========================================================

The register captures all zeros from MBIST_START until every slice's
results have been gathered, and after a core reset.

The same results can be read over the register ring, from each slice's
``BIST_STATUS`` and ``BIST_ADDR[m]`` registers, and the top's ``STATUS``
shows a run in progress and a run done (*Interface of the shared
work-queue submission engine*, section Register map).

What the engine does during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Interface of the shared work-queue submission engine* states the
following in its sections Memory BIST, Submission and answer, Register
ring and Resets, and the test program must allow for it:

- ``ing_ready`` falls after MBIST_START and stays low until the run has
  ended. Every write taken before it fell is answered as usual.
- The run starts only once every slice is empty, no batch, fetch or done
  record is pending, every completion record has been written and
  answered, and both engine output queues are empty. The engines must
  therefore keep taking descriptors and the AXI4 ports must keep
  answering, or the run never starts. There is no time-out. On a tester
  the engine is empty after the core reset, so the run does not wait.
- Ring requests to slice registers are answered with SLVERR during the
  run, and the top's registers answer as usual.
- At the end the slices return to their reset state, apart from their
  BIST results. Queue settings and the process-ID tables must be written
  again.
- A TAP reset does not stop a run. A core reset ends it, with the rest of
  the core logic.

``ing_ready`` falls within five core cycles of the ``tap_tck`` edge that
enters Run-Test/Idle (a two-stage synchroniser, the start edge and the
ready register). The interface bounds it at 200 core cycles, which the
bench run ``+test=mbist`` checks.

Gate-level runs
---------------

The routed netlists of layout run 43 (the top) and layout run 30 (the
slice) were simulated as below, and the top's RTL at ``NUM_BATCHES`` 32
once in four states, by the project's own checks of ``make signoff`` on
that build (*Layout run 43 and sign-off runs 44 and 45*), whose figures
are given here. Every one of these runs is without delays: the
cells are the kit's models at zero delay and the SRAMs take the
project's behavioural models. They show connectivity and function, not
timing. Timing in shift and capture comes from the runs in the section
above (sign-off run 32 of the slice and the flat timing of layout run
43), and timing of BIST at speed from the same runs in the mode
``bist``.

.. list-table::
   :header-rows: 1
   :widths: 22 28 34 16

   * - run
     - netlists
     - what it shows
     - result
   * - ``make scan-shift-top``
     - the top of layout run 43 and eight copies of the slice of layout
       run 30
     - The chain trace follows every chain through the netlist from
       ``scan_in`` to ``scan_out``, each element taking the output of the
       one before it, with a latch at every change of clock. Then a marked
       pattern is shifted at 100 MHz through all 16 chains, which pass
       through all 32 slice chains. It must appear at ``scan_out`` after
       exactly the listed number of flops, with the chain's polarity and
       no unknown bit.
     - pass: 16 chains of 3,701 to 3,704 flops, 3,856 shifts
   * - ``make scan-shift-slice``
     - the slice of layout run 30 alone
     - The same for the slice's four chains.
     - pass: 4 chains of 1,422 flops, 1,574 shifts
   * - ``make gls-tap-bist``
     - the top of layout run 43 and eight copies of the slice of layout
       run 30
     - IDCODE after Test-Logic-Reset and by instruction, the captured
       instruction 0001, BYPASS (40 bits delayed by one clock), and a BIST
       run started by MBIST_START, after which MBIST_RESULT shows all eight
       done bits and all 56 macros passing.
     - pass: IDCODE 32'h1573_0001, done bits 11111111, 56 of 56 passed,
       run ended 1,308 core cycles after Run-Test/Idle
   * - ``make xprop-check``
     - the top's RTL, whose wrappers hold kit cells, in four states
     - No control output is unknown after reset.
     - pass: none unknown in 500 core cycles
   * - sign-off, bench run ``mbist`` on the final netlist
     - slice: its final netlist (layout run 30) in place of slice 0,
       sign-off runs 32, 35, 37, 38 and 44; top: its final netlist of
       layout run 43 with the slices from RTL, sign-off run 45
     - One stuck bit planted in each of the 56 macros and a second one in
       every third macro, then a stuck bit in the process-ID tables of
       slices 0 and 3. Each macro's fail flag and first failing address
       must match in MBIST_RESULT and in ``BIST_STATUS`` and
       ``BIST_ADDR``. Also BIST under traffic and with a transfer held
       back, which must hold the run back.
     - pass from three random starts and from all ones (the gatesim
       check passed 24 of 24 items at each level: slice run 44, top run
       45, *Layout run 43 and sign-off runs 44 and 45*)

Each of the project's own checks above has a bad case that must make it
fail with its own message. All four cases failed as required on the same
netlists and RTL:

=============================== ==================================================
case                            result
=============================== ==================================================
``make scan-shift-cases``       a register taken off chain 2 of the slice's list:
                                refused (``chain 2: N registers listed``); the
                                exit latch of slice chain 1 taken out of the
                                netlist: refused by the chain trace
``make gls-tap-bist-case``      a stuck-at-1 bit in slice 3's process-ID table at
                                address 37: macro 27 reported failing at
                                address 37
``make xprop-check-case``       ``ing_valid`` unknown after reset:
                                ``ing_resp_valid`` unknown
=============================== ==================================================

At zero delay a simulation cannot show what a lockup latch does, and a
netlist without one still shifts. The chain trace before each shift run
checks instead that every latch stands in the netlist where the list
places it and that no chain changes clock without one. Its bad case
takes a slice's exit latch out of the netlist (``make
scan-shift-cases``).

Points settled in the interface
-------------------------------

The test program needs three points that the interface once left open.
*Interface of the shared work-queue submission engine* now states them,
as the RTL behaves: the first failing address is that of the first
failing read in March C- order, and a passing macro reports 0; MBIST_RESULT
captures zeros until a run's results are gathered and after a core reset
(section Test access port); and ``ing_ready`` falls at most 200 core
cycles after MBIST_START reaches Run-Test/Idle (section Memory BIST).
