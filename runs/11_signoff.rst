Sign-off runs 38 and 39
=======================

This record covers a rebuild of both levels from a clean clone of commit
c19859a, the slice's whole run 38 under the release bars, the top's
whole run 39 with ``--record``, and the slice's run 40 under the release
bars at the commit that holds both records.

Rebuild from a clean clone
--------------------------

In a clean clone of commit c19859a with an empty ``build/``, ``make
slice-route slice-gds slice-views macro-views THREADS=8`` took 4 minutes,
and ``make top-route top-gds top-views THREADS=8`` 19 minutes beside the
slice's sign-off run; ``make handoff SLICE_RUN=30 TOP_RUN=34`` then wrote
the hand-off folders in a minute.

======================= ===================== =====================
stage                   slice (s)             top (s)
======================= ===================== =====================
synthesis               6                     10
floorplan, grid         2                     5
global placement        10                    213
detailed placement      5                     13
clock tree              50                    95
global route, repairs   24                    30
fill, detailed route    13                    91
ECO                     (none)                67
final files             6                     23
GDS                     42                    373
======================= ===================== =====================

The top's final DEF has the same SHA-256 as in the earlier rebuild
(``e47a4c6a...``), so the layouts are again those of layout runs 30 and
34. Every abstract, timing view at SS, TT and FF, constraint file of the
four modes and scan chain list in ``build/handoff`` equals the committed
one in ``handoff/`` byte for byte. The two manifests differ from the
committed ones only in the commit they name, their time stamp and the
hash of each GDS, whose stream carries its own time stamp.

Slice under the release bars, run 38
------------------------------------

A whole run with ``--release`` at commit c19859a (seven cores, 30
minutes, beside the top's layout for its first 20 minutes), which holds
the slice's record of run 35::

    PASS  rebuilt      9 of 9 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 40 of the die's 200 windows; --seed draws others
            note: 24967 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 6 (all): rtl/swq_slice_regs.sv:209: u_regs.access_write stuck at 0 in '!access_write', in the logic of u_regs.answer_read
            note: survivor 8 (all): rtl/swq_slice.sv:362: u_admission.store_used[5] stuck at 0 in 'store_used == 8'd0', in the logic of bist_idle (Yosys's $logic_not, pin A, bit 5 of 8)
            note: survivor 100 (control): rtl/swq_slice.sv:360: the value after 'bist_idle <= 1'b0;' stuck at 1, in the logic of bist_idle
            note: survivor 104 (control): rtl/swq_mbist.sv:111: '!bist_cmp' stuck at 1, in the logic of u_mbist.finish
            note: survivor 105 (control): rtl/swq_disp_out.sv:199: u_disp_out.disp_valid stuck at 0 in '!disp_valid', in the logic of u_disp_out.idle
    PASS  record       21 of 21 items passed
    SIGNOFF PASS swq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of runs 35 and 37: setup +44.7 ps and hold
+1.5 ps at the slow corner, 23.709 mW, 18,385 um2 of die, 22,744
synthesised cells, 54,612 timed endpoints.

A release counts the design's own bench alone, which for the slice is the
top's bench: 28 of 30 mutants and 17 of 20 of the control draw caught,
within the bars of 85% and 70%. The run names five survivors. The excerpt
of run 37 in *Release build and sign-off runs 35 to 37* shows three of
them. Run 37's full list was not kept; it drew the same mutants from the
same design files and caught as many, so it very likely left the same
five, but that was not read. With the slice's own bench, whole run 35 caught all
30 and all 20.

Top, run 39
-----------

A whole run of the top with ``--record`` at commit c19859a, on twelve
cores, started at 11:49 with the slice's passing report of run 38 beside
it for the ``levels`` check. The project's CI ran beside it for its first
40 minutes, and an equivalence job on two cores from 13:37 to 14:50
(below); nothing else ran. It ended at 16:21, after 16,289 s (4 hours 31 minutes)::

    PASS  rebuilt      9 of 9 items passed, 11 s
    PASS  size         2 of 2 items passed, 138 s
    PASS  bench        17 of 17 items passed, 240 s
    PASS  gatesim      24 of 24 items passed, 516 s
    PASS  mutants      2 of 2 items passed, 900 s
            note: survivor 98 (control): rtl/swq_store_ctrl.sv:226: u_slice_1.u_admission.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_slice_1.u_store_ctrl.read_valid
            note: survivor 110 (control): rtl/swq_cmpl_table.sv:151: u_cmpl_table.head_valid stuck at 1 in 'head_valid && head_done', in the logic of u_cmpl_table.release_valid
    PASS  drc          3 of 3 items passed, 3540 s
            note: the deck ran on 585 of the die's 2924 windows; --seed draws others
            note: 428266 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 4527 s
    PASS  crossings    14 of 14 items passed, 6329 s
    PASS  grid         7 of 7 items passed, 7876 s
    PASS  electrical   25 of 25 items passed, 8577 s
    PASS  slack        78 of 78 items passed, 8584 s
    PASS  corners      17 of 17 items passed, 8584 s
    PASS  power        5 of 5 items passed, 10590 s
            note: each swq_slice counts with the 23.71 mW of its own run
    PASS  exceptions   3 of 3 items passed, 14512 s
    PASS  clocks       32 of 32 items passed, 14513 s
    PASS  constrained  33 of 33 items passed, 14513 s
    PASS  sdc          44 of 44 items passed, 14516 s
    PASS  ir           2 of 2 items passed, 15280 s
            note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 177 points of power.sources
    PASS  routing      6 of 6 items passed, 16289 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swq_top: 30 passed; not applicable: frozen, antenna, faults, record

The run's timing sessions went one at a time, and the constraint audit of
each mode at SS took 17 to 25 minutes (bist 14:13 to 14:38, func 14:45
to 15:05, capture 15:06 to 15:23, shift 15:35 to 15:50, from the times
of their files), so the constraint checks reported four hours into the
run. The IR check took about ten minutes a rail, and the routing check's
last tiles ran after it.

The top is signed off on layout run 34. Its figures, which commit b55414a
holds in ``runs/signoff.csv``:

============================== ============================================
figure                         run 39
============================== ============================================
setup, SS                      +51.0 ps in func and bist; +707.5 ps in
                               shift and capture
hold, FF                       +7.6 ps (shift and capture); +8.4 ps (func
                               and bist)
hold, SS                       +23.6 ps
core_clk arrival and skew      551 ps at SS, 339 ps at FF; skew 36.6 ps
clock slew, TT                 28.2 ps
IR drop, VDD                   1.59% (11.1 mV, in ``u_slice_1``), at most
                               1.8%
IR drop, VSS                   1.25% (8.73 mV, in ``u_slice_6``), at most
                               1.8%
power, workload at TT          229.8 mW, of which 189.7 mW in the eight
                               slices at the 23.71 mW of their own run
die area                       283,977 um2 (855.792 x 331.83 um), at most
                               287,000
synthesised cells              44,265
placed cells, top              80,050
cells at all levels            225,314 (sign-off's count, buffers and
                               ties aside)
timed endpoints                149,936
DRC                            0 on 585 of 2,924 windows; 428,266 markers
                               in the 16 rules that stock blocks break
mutants, all and control       30 of 30; 18 of 20, with two others
                               that sign-off proved equivalent (of the
                               two survivors, the project's proofs show
                               ``swq_cmpl_table.sv:151`` equal and leave
                               ``swq_store_ctrl.sv:226`` undecided)
lines and branches covered     1,325 of 1,337 and 581 of 590
============================== ============================================

``make layout-targets`` on the same build, with the accept latency read
from run 39's report, passed at both levels: the top's SLVT share 11.1%
(3.7% with the slices), channels of 6.048 um, 16 chains of 3,701 to
3,705 registers, and an accept latency of 4 cycles. ``make ir-map`` drew
the top's drop from run 39's IR check (``runs/swq_top_ir.png``).

Size parameter at 32
--------------------

Sign-off counts 225,314 cells at all levels with ``NUM_BATCHES`` 32
(run 39's ``all_levels_cells``): eight slices of 22,688 and the top's
43,810, each as the size check counts them, buffers and ties aside. That
is 686 short of 226,000. At 16, run 25 counted 222,071 by the same
measure, 3,929 short, so 32 stays the value. *Whole sign-off run of the
top* and *Closure at the outline goals* call that count placed cells; it
is the size check's count of the synthesised cells.

Slice under the release bars again, run 40
------------------------------------------

A whole run of the slice with ``--release`` at commit 112c790, which
holds the records of both levels (eight cores, about 30 minutes, beside
the project's CI), ended as run 38 did::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS swq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

with the same figures and the same five survivors of the top's bench.
The project's CI on a clean clone of the same commit passed its 12 steps.

Proof of ``swq_store_ctrl.sv:226`` with a longer budget
-------------------------------------------------------

``make mutant-proof-store_ctrl_226 PROOF_EQUIV_BUDGET_S=10000`` ran
beside run 39, on the slice at its ports with resets of two cycles or
more. After 4,320 s it had no answer, and it was stopped to leave the
machine to the sign-off run for its last hour. The proof stays
undecided, and the mutant open.
