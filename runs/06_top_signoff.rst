Sign-off of the top
===================

The top was routed again on the RTL with the configuration read lane
registered in each column, and taken through its first whole sign-off runs
(``signoff run signoff/swq_top.toml``). Each run below is a full
``make top-route top-gds top-views`` on eight threads, about ten minutes,
from the commit named.

============ ======== ============================================================
run          commit   change
============ ======== ============================================================
13           2d04bec  read lane registered in each column (RTL), bumps as supply
                      sources
15           92ee804  slice clock net names, the spine's first gap, hold under test
                      clocking
16           7d3b079  the drop to a lone load in the spine's gaps, reset hold
                      exception taken off in test clocking
19, 20       f083a4c  reset bypass in kit cells (RTL), ECO stage after routing
21           675aae9  a delay cell on the core reset synchroniser's input
============ ======== ============================================================

Figures of the flow's final report (setup at SS, hold at FF, functional
mode, after extraction):

============================= ========== ========== ========== ========== ==========
figure                        run 13     run 15     run 16     run 20     run 21
============================= ========== ========== ========== ========== ==========
setup                         +21.3 ps   +32.5 ps   +29.0 ps   +18.1 ps   +18.1 ps
hold                          +2.7 ps    +3.8 ps    +4.6 ps    +10.4 ps   +10.4 ps
slew and capacitance misses   206 (SS,   183        84         0          0
                              sign-off)
router violations             0          0          0          0          0
cells, all three thresholds   74,203     68,866     74,298     75,422     75,423
SLVT share of the top's cells 13.2%      11.1%      13.2%      13.1%      13.1%
============================= ========== ========== ========== ========== ==========

Run 13: the first whole run
---------------------------

The run was stopped in its DRC, about 15 minutes in, since its GDS was
known to be wrong by then. What it found, and the fixes:

- **Names.** The slice clock chains named a cell and its output net alike
  (``slice_clock_branch``, ``slice_clock_u_slice_3_1``). The sign-off
  netlist reader stopped on it (rtl, equiv, crossings, power, ir), and the
  timer read no parasitics on those 22 nets, so the slices' clocks came
  about 100 ps early at FF and 3,279 hold ends missed by up to 58 ps. The
  nets now end in ``_net``.
- **GDS.** The slice's LEF was named by a relative path, which the DEF
  reader takes from the DEF's folder; it made an empty macro with a
  warning, and the mirrored south row landed 98 um below the die (lvs:
  "u_slice_4 is not at its place in the GDS"). The stream now names every
  LEF in full and refuses a block outside the die (``make gds-case``).
- **Slew.** 162 to 206 pins over 0.32 ns. Spine trunks began with the
  climb from the driver's row to the trunk's height, up to 350 um with
  the first gap (0.49 ns at a station's input).
- **Test-mode hold.** In shift and capture the ring and TAP registers take
  ``core_clk`` through the test clock muxes about 75 ps after the core's
  registers, and their inputs missed hold by up to 44 ps at SS. The clock
  tree stage now repairs hold a second time with the constraints in a
  ``flow_test`` mode, with the reset ports' functional hold exception
  taken off.

Run 16: the second whole run
----------------------------

The run was stopped in its DRC (599 windows of 10 um, about 100 done),
with every other check judged::

    FAIL  structure    3 of 6 items passed
            fail latch: 26 latches not listed ...: scan_lockup_10_414, ...
            fail constant_output: 275 constant outputs not listed ...: rd_axi_arburst[0], ...
            fail unread_input: 5 unread inputs not listed ...: rd_axi_rlast, wr_axi_bid[0], ...
    FAIL  crossings    3 of 6 items passed
            fail unlisted/func: 1642 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
                 to u_tag_pool.write_at[9] (core_clk), ...
    OPEN  gatesim      0 of 22 items passed
            fail synth/test=workload: ... Assertion failed in swq_tb.dut.u_u_slice_6.u_batch_unit
    FAIL  equiv        5 of 6 items passed
            fail macros: 32 of 8920 macro inputs differ ...: u_slice_7/scan_in[0], ...
    FAIL  electrical   13 of 25 items passed
            fail slew/func/SS: 67 pins over; worst u_slice_5/sub_desc[417] 0.3011 ns (at most 0.2099),
                 spine_station1009/A 0.3861 ns (at most 0.32)
    OPEN  slack        72 of 78 items passed
            fail hold/shift/SS: -0.001584 ns ..., core_rst_n to u_core_reset_sync.g_stage[0].u_flop/D
    PASS  lvs, grid, power, corners, macros, placement, size, design, bench, coverage

The causes and fixes:

- **crossings.** The configuration had no crossing entries yet; they are
  listed now, each with its reason. Beyond that, synthesis had written the
  core's scan-mode reset bypass as an OA222 with a consensus term of the
  raw port and the synchroniser's output, so ``core_rst_n`` reached 489
  registers structurally in functional mode. Both reset bypasses are now
  kit cells, like the test clock muxes (RTL change, commit bb5d575).
- **gatesim.** The top's runs simulate the slices from their RTL, from
  random register states, and a slice's reset re-timing could start
  released: a batch-unit assertion fired at 1 ns. The bench now turns the
  design's assertions on when it releases the core reset.
- **equiv, rtl.** The chains rewire the slices' scan inputs; those pins
  are held at 0 in the functional comparison, as ``scan_en`` is.
- **structure.** The lockup latches, the outputs that the interface fixes
  (burst fields, strobes, aligned address bits and the completion record's
  reserved bits) and RLAST and BID, which nothing needs, are listed.
- **slew.** The last segment of a trunk to a lone load at the far side of
  the spine counted only its length along the spine (up to 400 um in
  run 15). The drop now counts too. The misses left are trunk segments of
  about 215 um that the router zigzagged between M4 and M5.
- **ECO.** Stage ``9_eco`` (``flow/swq_top/eco.tcl``) extracts the routed
  layout, puts a buffer halfway along each net that misses the slew limit
  at a load, repairs hold under test clocking where an end misses, puts a
  delay cell on a reset synchroniser's input that keeps under 5 ps,
  legalises the new cells only, and reroutes the nets that they touch. In
  run 21 it added 73 slew buffers, 346 hold buffers and one delay cell,
  and the router left no violation. A hold margin of 3 ps had padded some
  650 ends that met (run 19).

Flat timing
-----------

``make flat-timing`` on run 21 (the top's routed netlist and SPEF with
eight copies of the slice's): FLAT TIMING PASS in every mode at SS and FF.
From ``build/flat/summary.txt``::

    mode     corner  check              flat    failing  alone   failing
    func     SS      setup              19.3    0        18.1    0
    func     SS      hold               25.0    0        25.0    0
    shift    SS      hold               25.0    0        25.0    0
    func     FF      hold               8.8     0        10.4    0
    shift    FF      hold               (run 20: -3.0, 1 end; run 21 passes)

The worst setup path is a scan hop from ``u_slice_1/scan_lockup_0`` into
``u_slice_5``, timed at the functional period. Across the slice pins the
views and the flat design agree within -2.8 to +1.6 ps, apart from the
test modes' port budgets, which count from the mean of all registers in
the flat design.

Gate-level simulation of run 21
-------------------------------

``make scan-shift-top``: SCAN SHIFT PASS, 16 chains of 3,599 to 3,602
registers, 3,754 shifts. ``make gls-tap-bist``: TAP AND BIST PASS (IDCODE,
BYPASS, MBIST_START and MBIST_RESULT on all 56 macros).

Run 21: the whole run
---------------------

The whole run with ``--record`` (commit 95c4bbf's configuration on run
21's layout, flow of commit 675aae9) was killed by the machine's memory
after 94 minutes, once its slack and corners checks had finished; the
sign-off process held 18 GB while a layout run and a second check ran
beside it. It wrote no report.json and no record. What it judged::

    PASS  lock, size, design, placement, parasitics, corners
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row swq_top:drc: remove the row
            note: the deck ran on 599 of the die's 2992 windows
    PASS  slack        78 of 78 items passed   (setup +12.9 ps at SS, hold +7.7 ps at FF)
    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 3 pins over; worst spine_tap11138/A 0.3245 ns (at most 0.32)
    FAIL  gatesim      20 of 22 items passed
            fail synth/test=mbist: ... MBIST_RESULT macro 27 (slice 3 m6): failed 0 at 0, expected failed at 37
    ERROR rtl, equiv   [[inserted]] ports: u_slice_*/scan_in* matches no port of the final netlist

The DRC item is the pending row alone, which went. Beside it, run 21b
(``--only``, commit 1afb08b, the same layout) had the fault package that
plants the BIST fault in flattened netlists and the slice scan inputs held
in the comparison: equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, bench 17 of
17, coverage and mutants pass, and crossings 13 of 14::

    fail synchroniser/u_ctrl.u_ring_stop.cross_req: u_ctrl.u_bist_seq.result_valid to
         u_ctrl.u_tap.u_valid_sync.g_stage[0].u_flop: stage 1 of 2 ... must feed one
         flip-flop of its own clock and nothing else

A scan chain took the synchroniser's first stage on to another register.
Run 21c (``--only`` for the checks that run 21 had not reached, commit
dfacc37) was killed by the memory in its power check as well, after its
size check.

The top's mutant survivors of run 21 (the draws pass their bars): the
scan image of a store macro's output and of the table's write data, the
configuration master's ring flag stuck at 1, the core reset mux's select
stuck at 0, a slice's store read-valid reset, and the completion table's
head-valid term.

Run 23
------

Run 23 takes the last two misses on (commit a34baa4): each synchroniser's
second stage follows its first in the chains, no synchroniser stage leads
a chain (in run 22 a stage pair led chain 12, and the south slice's
half-cycle exit then crossed the spine: -44 ps), and the ECO buffers
every load over 0.30 ns. Flow: setup +28.7 ps, hold +9.9 ps, 198 slew
buffers and 812 new cells in the ECO, 0 router violations. Flat timing
passes in every mode at SS and FF, and the gate-level scan shift (16
chains) and TAP and BIST (56 of 56 macros) pass.

Sign-off checks run on it (``--only``, commit 79e6cde's configuration)::

    PASS  crossings    14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed

Its electrical, slack, routing, parasitics and corners checks were still
running (timing, mode bist at FF) when this record was written, and are
not judged here; the flow's own final report shows no slew or capacitance
miss, and flat timing passes.

Not judged on run 23's layout either: drc, grid, power, ir, clocks, sdc,
constrained, exceptions, macros, levels and record. The top's IR drop
with the bumps as sources has not been judged by any run.
Run 25, a whole run on this layout, judged all of them
(*Whole sign-off run of the top*).

Picture: ``runs/swq_top_routed.png`` (run 21 after detailed routing, before
the ECO's 420 cells).
