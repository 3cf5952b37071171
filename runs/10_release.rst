Release build and sign-off runs 35 to 37
========================================

This record covers the release build: both levels rebuilt from a clean
clone, the project's own checks on that build, the slice's sign-off runs
with ``--record`` and under the release bars, and the top's whole run
with ``--record``.

Rebuild from a clean clone
--------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 10 --record --release"`` ran in
a clean clone of commit 8407fb9 with an empty ``build/``. Every stage ran
from the committed files:

======================= ===================== =====================
stage                   slice (s)             top (s)
======================= ===================== =====================
synthesis               4                     15
floorplan, grid         2                     6
global placement        8                     268
detailed placement      4                     12
clock tree              42                    95
global route, repairs   21                    27
fill, detailed route    12                    104
ECO                     (none)                71
final files             6                     27
GDS                     39                    358
======================= ===================== =====================

The layouts are those of layout runs 30 and 34. The final timing of the
flow gives the same slack (slice +40.1 ps at SS, top +44.2 ps at SS and
+10.1 ps at FF), and the abstracts and the timing views at SS, TT and FF
equal the committed hand-off views apart from the tool stamp on their
first line (``make handoff-check`` and each level's ``rebuilt`` check).
The two GDS files differ from earlier streams only in their time stamps.

The sign-off command refused both runs at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with ``runs/signoff.csv``, so the record
has to be written by a run of its own first. The project's own parts of
``make signoff`` ran on the rebuilt layouts and passed, with one
exception:

======================================= ============================================
part                                    result
======================================= ============================================
flat timing, every mode, SS and FF      PASS in all 24 sessions; setup +41.7 ps,
                                        hold +8.8 ps at FF, as on layout run 34
clock insertion and its bad case        SS registers 525.6 to 570.9 ps (skew
                                        45.3 ps); the cut clock pin refused
XOR and XNOR hold and its bad case      PASS; worst +56.0 ps at FF; the library
                                        without XOR2x2 arcs refused
layout targets                          slice PASS; top failed on one unread
                                        figure, the accept latency, which comes
                                        from the top's sign-off report and had
                                        none yet (below)
scan shift, slice and top               PASS, 1,574 and 3,857 shifts
TAP and BIST at gate level              PASS; IDCODE 15730001, BIST 1,308 core
                                        cycles, 56 of 56 macros
four-state reset                        PASS
bump feed points, GDS stream case       PASS, and both bad cases refused
hand-off manifests and their case       PASS, and the changed view refused
======================================= ============================================

The bad cases of the gate-level checks are not parts of ``make signoff``.
``make gls-cases`` on the same layouts (in the working checkout, whose final
DEF, netlists and parasitics equal those of the clean clone byte for byte)
refused each one with its own message: a register taken off the slice's chain 2, the slice's
first lockup latch taken out, a stuck bit in macro 27 (BIST reports macro
27 failing at address 37), and an unknown ``ing_valid`` after reset.

Slice, run 35
-------------

A whole run of the slice with ``--record`` on the rebuilt layout (commit
8407fb9, six cores, 37 minutes, beside the project's own parts for its
first 20 minutes)::

    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 40 of the die's 200 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS swq_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================== ============================================
figure                         run 35
============================== ============================================
setup, SS                      +44.7 ps
hold, FF                       +7.4 ps
hold, SS                       +1.5 ps (input port ``sub_desc[443]``)
shift and capture setup, SS    +830.8 ps
IR drop                        0.409% (2.86 mV) on VSS, at most 0.6%
power, workload at TT          23.71 mW, of which 18.46 mW in the SRAMs
die area                       18,385 um2, at most 18,450
synthesised cells              22,744
placed cells                   30,773
mutants, all and control       30 of 30 and 20 of 20 with the slice's
                               own bench; 93.3% and 85.0% by the top's
                               bench alone
lines and branches covered     99.6% and 99.1%
============================== ============================================

The timing, IR drop, power and area figures are those of run 32 on the
same layout; run 32 caught 28 of 30 and 17 of 20 mutants, by the top's
bench alone. Commit f623159
holds them in ``runs/signoff.csv``.

Slice under the release bars, run 37
------------------------------------

A whole run with ``--release`` at commit f623159, which holds the record
of run 35 (six cores, 33 minutes, beside the top's first record attempt
below)::

    PASS  mutants      2 of 2 items passed
            note: survivor 6 (all): rtl/swq_slice_regs.sv:209: u_regs.access_write stuck at 0 in '!access_write', in the logic of u_regs.answer_read
            note: survivor 8 (all): rtl/swq_slice.sv:362: u_admission.store_used[5] stuck at 0 in 'store_used == 8'd0', in the logic of bist_idle (Yosys's $logic_not, pin A, bit 5 of 8)
            note: survivor 100 (control): rtl/swq_slice.sv:360: the value after 'bist_idle <= 1'b0;' stuck at 1, in the logic of bist_idle
    PASS  record       21 of 21 items passed
    SIGNOFF PASS swq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

A release counts only the design's own bench, so the slice's mutants are
judged by the top's bench alone (28 of 30 and 17 of 20, within the bars).
The run leaves five survivors; the excerpt above was cut to three, and
*Sign-off runs 38 and 39*, section Slice under the release bars, run 38,
quotes all five from the same draw. The slice's own bench catches all of
them (*Closure at the outline goals*, section Surviving mutants). Every
figure lies within 2% of the record.

Top, run 36
-----------

The top's record was first to be written by a run of the checks that
give its figures (lock, design, bench, size, placement, routing, power,
slack, sdc, constrained, exceptions, parasitics, corners, clocks,
electrical, goals), so that the release run could follow in the same
session. Its timing sessions ran one at a time at about 11 GB each, and
after 35 minutes it had reached only placement, so it was stopped, with
no figure recorded. Run 36 is then a whole run with ``--record`` at commit
f623159, on ten cores with nothing else running, with the slice's passing
report of run 37 beside it for the ``levels`` check.

Run 36 started at 05:51 and was stopped at about 09:50, during its IR
check, so it has no verdict and recorded nothing. Every check that had
reported by then passed::

    PASS  rebuilt      9 of 9 items passed, 11 s
    PASS  size         2 of 2 items passed, 153 s
    PASS  bench        17 of 17 items passed, 271 s
    PASS  coverage     3 of 3 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  rtl          6 of 6 items passed, 305 s
    PASS  placement    4 of 4 items passed, 443 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  mutants      2 of 2 items passed, 1021 s
            note: survivor 98 (control): rtl/swq_store_ctrl.sv:226: u_slice_1.u_admission.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_slice_1.u_store_ctrl.read_valid
            note: survivor 110 (control): rtl/swq_cmpl_table.sv:151: u_cmpl_table.head_valid stuck at 1 in 'head_valid && head_done', in the logic of u_cmpl_table.release_valid
    PASS  crossings    14 of 14 items passed, 1022 s
    PASS  lvs          7 of 7 items passed, 2004 s
    PASS  grid         7 of 7 items passed, 2452 s
    PASS  drc          3 of 3 items passed, 4388 s
            note: the deck ran on 585 of the die's 2924 windows; --seed draws others
            note: 428266 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  macros       7 of 7 items passed, 4707 s
    PASS  parasitics   3 of 3 items passed, 8523 s
    PASS  electrical   25 of 25 items passed, 8523 s
    PASS  slack        78 of 78 items passed, 8529 s
    PASS  corners      17 of 17 items passed, 8529 s
    PASS  power        5 of 5 items passed, 8987 s
    PASS  exceptions   3 of 3 items passed, 14165 s

The last line came at 09:47, when the IR check was running, and the run
was stopped soon after. These twenty checks passed, and ``electrical``
passed on the port buffers that sign-off run 33 had failed. Not reported
were the constraint checks ``sdc``, ``constrained`` and ``clocks``, whose
timing sessions took about 21 minutes each, one mode at a time, then
routing, IR drop, levels, goals and the record. The run's timing
reports, read in its folder, give these worst paths:

=================== ============= ==================================================
check               slack         path
=================== ============= ==================================================
setup, func, SS     +51.0 ps      ``ing_desc[3]`` to ``u_ingress.sub_valid[1]``
hold, func, FF      +8.4 ps       ``u_ingress.sub_desc[35]`` to ``sub_desc[2]``
hold, shift, FF     +7.6 ps       ``ring_in_data[45]`` to the ring stop
setup, shift, SS    +707.5 ps     ``scan_lockup_15_414`` to the ring stop
=================== ============= ==================================================

A whole run of the top therefore takes well over the 199 minutes of run
25: after three hours and a quarter the audits of one mode at a time were
still going. The next whole run needs about four and a half hours with
the machine to itself, and the run under the release bars as long again.

Mutant proof at the store controller's ports
--------------------------------------------

The proof of ``swq_store_ctrl.sv:226`` at the slice's ports stays
undecided (*Closure at the outline goals*, section Surviving mutants). A
smaller proof at the store controller's own ports was tried, with the
same equivalence job and an environment that holds every reset low for
two cycles or more. The equivalence check found the two different within
a few seconds, at the register ``read_valid`` in cycle 12 of its trace.

``read_valid`` is an output of the controller. In the mutant it takes
``pick_valid`` in the first cycle of a reset instead of 0, so it is high
for one cycle inside any reset that starts while a queue holds an entry.
In the slice it feeds the admission's store counts, the dispatch output
and the batch unit, which take the same reset, so the difference cannot
leave the reset there, and the proof has to be made at the slice's
ports. That attempt was not kept, and the mutant stays open.
