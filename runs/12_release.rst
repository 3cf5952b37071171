Release runs 41 and 42
======================

This record covers the release runs: whole sign-off runs of the top (run
41) and of the slice (run 42) with ``--release`` at commit f2ff6f8, which
holds the records of both levels (slice run 35, top run 39), a third
attempt at the proof of ``swq_store_ctrl.sv:226``, and the reading of the
documents made for the release.

Build
-----

Both runs read the build of *Sign-off runs 38 and 39*, section Rebuild
from a clean clone: both levels rebuilt from a clean clone of commit
c19859a, with layouts equal to layout runs 30 and 34 and hand-off views
equal to the committed ones byte for byte. Commits c19859a to f2ff6f8
change only documents, run records, the pictures in ``runs/`` and the
recorded figures in ``runs/signoff.csv`` (the top's of run 39), and each
run's ``rebuilt`` check compared the views it builds with the committed
ones.
The runs were made in a clean clone of f2ff6f8.

Top under the release bars, run 41
----------------------------------

A whole run of the top with ``--release`` in a clean clone of commit
f2ff6f8, on twelve cores, started at 17:13 with the slice's passing
report of run 40 (under the release bars at commit 112c790, on the same
GDS and RTL) beside it for the ``levels`` check. An equivalence job on
three cores ran beside it for its first 75 minutes (below) and the
project's CI from 19:57 to 20:35. It ended at 21:26, after 14,978 s (4
hours 10 minutes)::

    PASS  rebuilt      9 of 9 items passed, 15 s
    PASS  size         2 of 2 items passed, 158 s
    PASS  bench        17 of 17 items passed, 282 s
    PASS  gatesim      24 of 24 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 1016 s
            note: survivor 98 (control): rtl/swq_store_ctrl.sv:226: u_slice_1.u_admission.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_slice_1.u_store_ctrl.read_valid
            note: survivor 110 (control): rtl/swq_cmpl_table.sv:151: u_cmpl_table.head_valid stuck at 1 in 'head_valid && head_done', in the logic of u_cmpl_table.release_valid
    PASS  power        5 of 5 items passed, 7052 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each swq_slice counts with the 23.71 mW of its own run
    PASS  lvs          7 of 7 items passed, 7254 s
    PASS  ir           2 of 2 items passed, 8892 s
            note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 177 points of power.sources
    PASS  drc          3 of 3 items passed, 9021 s
            note: the deck ran on 585 of the die's 2924 windows; --seed draws others
            note: 428266 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  electrical   25 of 25 items passed, 9290 s
    PASS  corners      17 of 17 items passed, 9295 s
    PASS  slack        78 of 78 items passed, 9295 s
    PASS  exceptions   3 of 3 items passed, 14028 s
    PASS  sdc          44 of 44 items passed, 14032 s
    PASS  routing      6 of 6 items passed, 14978 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS swq_top: 31 passed; not applicable: frozen, antenna, faults

Every figure equals the record of run 39 (``record`` 22 of 22: the
figures of ``runs/signoff.csv`` and ``max_delays_ns``): setup +51.0 ps
(func and bist, SS, ``ing_desc[3]`` to ``u_ingress.sub_valid[1]``), hold
+7.6 ps (shift and capture, FF, ``ring_in_data[45]`` to the ring stop)
and +8.4 ps (func and bist, FF), IR drop 1.59% on VDD (11.1 mV, in
``u_slice_1``) and 1.25% on VSS (8.73 mV, in ``u_slice_6``), power
229.8 mW, die area 283,977 um2, 44,265 synthesised cells, 225,314 at all
levels, 149,936 timed endpoints, 0 DRC violations on 585 of 2,924
windows. The mutants of the control draw are the same two survivors as
in run 39, 18 of 20 caught with two more that sign-off proved
equivalent; lines 1,325 of 1,337 and branches 581 of 590 were covered.


Slice under the release bars, run 42
------------------------------------

A whole run of the slice with ``--release`` in the same clean clone of
commit f2ff6f8, on twelve cores with nothing else running, started at
21:26, as soon as run 41 had ended, and ended at 21:37 (about 10
minutes)::

    PASS  rebuilt      9 of 9 items passed, 10 s
    PASS  slack        72 of 72 items passed, 150 s
    PASS  drc          3 of 3 items passed, 509 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram7_64x28
            note: the deck ran on 40 of the die's 200 windows; --seed draws others
            note: 24967 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 582 s
            note: static, with ideal supplies: VDD over its 54 pin shapes on M6; VSS over its 54 pin shapes on M6
    PASS  mutants      2 of 2 items passed, 633 s
            note: survivor 6 (all): rtl/swq_slice_regs.sv:209: u_regs.access_write stuck at 0 in '!access_write', in the logic of u_regs.answer_read
            note: survivor 8 (all): rtl/swq_slice.sv:362: u_admission.store_used[5] stuck at 0 in 'store_used == 8'd0', in the logic of bist_idle (Yosys's $logic_not, pin A, bit 5 of 8)
            note: survivor 100 (control): rtl/swq_slice.sv:360: the value after 'bist_idle <= 1'b0;' stuck at 1, in the logic of bist_idle
            note: survivor 104 (control): rtl/swq_mbist.sv:111: '!bist_cmp' stuck at 1, in the logic of u_mbist.finish
            note: survivor 105 (control): rtl/swq_disp_out.sv:199: u_disp_out.disp_valid stuck at 0 in '!disp_valid', in the logic of u_disp_out.idle
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS swq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the record of run 35 and those of runs 38 and 40:
setup +44.7 ps and hold +1.5 ps at the slow corner (+7.4 ps at FF),
23.709 mW, IR drop 0.409% on VSS (2.86 mV) and 0.329% on VDD (2.30 mV),
18,385 um2 of die, 22,744 synthesised cells, 30,773 placed, 54,612 timed
endpoints. A release counts the design's own bench alone, which for the
slice is the top's: 28 of 30 mutants and 17 of 20 of the control draw
caught, within the bars of 85% and 70%, with the same five survivors as
run 38. The slice's own bench catches all five (*Closure at the outline
goals*, section Surviving mutants).

Both levels therefore passed under the release bars at commit f2ff6f8,
which is release 1.0.


Proof of ``swq_store_ctrl.sv:226`` on three threads
---------------------------------------------------

``make mutant-proof-store_ctrl_226 PROOF_EQUIV_BUDGET_S=13000
PROOF_EQUIV_THREADS=3`` ran beside run 41, with the same job as before
but three threads. After 4,521 s, well inside its budget, the
equivalence check ended without an answer: it found no relation between
the registers of the design and of the mutant, and named the mutant's
``read_valid`` register as the point where the two differ during reset.
The proof stays undecided, and the mutant open; it is the third attempt
(2,186 s in *Closure at the outline goals*, 4,320 s in *Sign-off runs 38
and 39*).

Documents
---------

The documents were read once more as the integrating team would read
them. The corrections are in the commits after f2ff6f8, which touch no
file that the build or sign-off reads:

- integration notes: the bump chequer keeps its phase in every
  orientation, since the site grid is odd in both directions and
  centred (the earlier text said MY and R180 swap the rails); a section
  on the views; clock uncertainty and OCV; ``tap_trst_n``'s own budget;
  TAP chaining without a TDO enable; leakage, and the corners at which
  power was not computed;
- interface: the three test points that the test notes had left open,
  and the window in which a discarded write counts (two cycles, as the
  RTL does, not one);
- specification: the rules the protocol models rely on, each read against
  the RTL, and the top's register counts by unit from the synthesised
  netlist of layout run 34;
- design review: the release reading (X1 to X3), and rows that now name
  sign-off run 39;
- records 10 and 11: run 36's stop and its twenty checks, the five slice
  survivors, and one of the top's two survivors proved, not both.
