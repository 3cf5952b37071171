Release runs 48 and 49
======================

This record covers the release of the mended top: ``make signoff`` as one
command in a clean clone of commit abe7b55, which rebuilt both layouts
(the slice's layout run 30 and the top's layout run 43) and the hand-off,
ran the slice (run 48) and the top (run 49) under the release bars, and
then the project's own checks; and the bench probe of the beat grant.
Commit abe7b55 holds the records of both levels (the slice's of run 35,
the top's of run 45 in ``runs/signoff.csv``); the commits after run 45
add the bench run ``beat_path``, the bench probe, documents and run
records.

Runs 46 and 47 were the same two runs at commit c8a4c8a: the slice's
(run 46) passed, and the top's (run 47) was cut off when the machine
shut down, after its ``crossings`` check. Their reports went with the
build folder, so no figure here comes from them.

One command
-----------

In a clean clone of abe7b55 with an empty ``build/``, on fifteen cores::

    make signoff SIGNOFF_ARGS="--release -j 14" SLICE_RUN=30 TOP_RUN=43 THREADS=8

started at 21:45. The project's CI (``.ci/run`` in another clean
clone of abe7b55, with an empty home folder and six sign-off jobs) ran
beside it from 21:46 to 22:07 and passed 13 of 13 steps. The layouts, their GDS, views and the
hand-off were built by 22:02 (16 minutes); each run's ``rebuilt`` check
(9 of 9) compared the views it builds with the committed ones of layout
runs 30 and 43.

Slice under the release bars, run 48
------------------------------------

From 22:02 to 22:15 (12 minutes, the CI beside it for its first five)::

    PASS  rebuilt      9 of 9 items passed, 10 s
    PASS  slack        72 of 72 items passed, 120 s
    PASS  drc          3 of 3 items passed, 491 s
            note: the deck ran on 40 of the die's 200 windows; --seed draws others
            note: 24967 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  bench        15 of 15 items passed, 455 s
    PASS  gatesim      24 of 24 items passed, 589 s
    PASS  mutants      2 of 2 items passed, 667 s
    PASS  power        3 of 3 items passed, 669 s
    PASS  ir           2 of 2 items passed, 729 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS swq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of run 44: setup +44.7 ps and hold +1.5 ps at
the slow corner, 23.745 mW, 22,744 synthesised cells, 54,612 timed
endpoints, 8,939 bench cycles, and the five known survivors of the
slice's draw (6, 8, 100, 104, 105), within the bars, which the slice's
own bench catches (*Closure at the outline goals*, section Surviving
mutants).

Top under the release bars, run 49
----------------------------------

From 22:15 to 01:31 (11,774 s, 3 hours 16 minutes), with nothing else
running but the bench probe's 11 s (below), the slice's passing report of run 48 beside it for the
``levels`` check::

    PASS  rebuilt      9 of 9 items passed, 9 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  bench        17 of 17 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  gatesim      24 of 24 items passed, 360 s
    PASS  mutants      2 of 2 items passed, 742 s
            note: survivor 98 (control): rtl/swq_store_ctrl.sv:226: u_slice_1.u_admission.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_slice_1.u_store_ctrl.read_valid
            note: survivor 110 (control): rtl/swq_cmpl_table.sv:151: u_cmpl_table.head_valid stuck at 1 in 'head_valid && head_done', in the logic of u_cmpl_table.release_valid
    PASS  lvs          7 of 7 items passed, 1042 s
    PASS  drc          3 of 3 items passed, 2149 s
            note: the deck ran on 585 of the die's 2924 windows; --seed draws others
            note: 428572 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  crossings    14 of 14 items passed, 4068 s
    PASS  electrical   25 of 25 items passed, 4982 s
    PASS  slack        78 of 78 items passed, 4985 s
    PASS  corners      17 of 17 items passed, 4985 s
    PASS  power        5 of 5 items passed, 6764 s
            note: each swq_slice counts with the 23.75 mW of its own run
    PASS  exceptions   3 of 3 items passed, 9719 s
    PASS  sdc          44 of 44 items passed, 9730 s
    PASS  ir           2 of 2 items passed, 10726 s
    PASS  routing      6 of 6 items passed, 11771 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS swq_top: 31 passed; not applicable: frozen, antenna, faults

Every recorded figure equals run 45's (``record`` 22 of 22): setup
+58.4 ps (func and bist, SS, ``eng0_ready`` to a port register of the
engine 0 queue), hold +8.0 ps (func and bist, FF, ``scan_in[14]`` to the
configuration master) and +36.9 ps at SS, IR drop 1.597% on VDD
(11.2 mV) and 1.249% on VSS (8.74 mV), power 230.155 mW, die area
283,977 um2, 44,786 synthesised cells, 225,844 at all levels, 149,908
timed endpoints, 0 DRC violations on 585 of 2,924 windows. The bench
passed 17 of 17 items with ``beat_path`` in the ``dispatch`` run, at
accept latency 4 cycles and 1,000 accepted writes, 2,000 dispatched and
1,000 batch lines per 1,000 cycles, and gate level passed from three
random starts and from all ones. The mutants: 30 of 30 of the full draw
caught and 18 of 20 of the control draw, with the two known survivors
(run 45, started before ``beat_path`` was in the bench, had 29 of 30);
lines 1,322 of 1,334 and branches 580 of 590 covered.

The bench run ``mbist`` took 5.33 s in run 48 (beside the CI) and 4.13 s
in run 49, as the simulator's logs in the runs' bench folders give it,
against the 5 s per run that the design file gives; both passed.

Project's own checks
--------------------

After run 49, from 01:31 to 01:38, ``make signoff`` ran the project's own
checks on the same build, and each passed, with its bad-input case
refused as it must be; the command's last line reads ``SIGN-OFF PARTS
RAN`` with no part failed:

- flat timing, the top with eight slices, every mode at SS and FF: setup
  +35.3 ps and hold +26.2 ps at SS, hold +7.7 ps at FF in func and bist
  and +5.4 ps in shift and capture; ``core_clk`` insertion over the
  registers of both levels 514 to 576 ps at SS and 297 to 358 ps at FF
  (skew 62.2 and 60.5 ps), the SRAM clock pins, fed early by design,
  from 418.5 and 247.2 ps; both cases (slice parasitics cut short, a clock
  pin cut) refused;
- hold through XOR and XNOR cells of both levels, every mode, FF and SS,
  with its case refused;
- the layout targets of both levels: SLVT 1.2% of the slice and 3.7% of
  top and slices, utilisation 55.4%, channels at most 6.048 um, chains
  within 0.00% (slice) and 0.08% (top), longest hop 16.3 um, accept
  latency 4 cycles from run 49's report;
- scan shift of both levels, TAP and BIST at gate level (the BIST run
  ended 1,308 core cycles after Run-Test/Idle, 56 of 56 macros passed),
  and the four-state reset check, on the routed netlists;
- the bump feed points against the sign-off configuration, the GDS case,
  and the hand-off manifests (built and committed alike, 14 and 17
  entries, no fault), each with its case refused.

This is the first time ``make signoff`` ran as one command on layout run
43; the layouts and views it built equal the committed ones, as above.
Both levels passed under the release bars at commit abe7b55, which is
release 1.1.

Bench probe of the beat grant
-----------------------------

The mutant check of *Layout run 43 and sign-off runs 44 and 45* drew
``beat_onehot[7]`` stuck at 1 in the term of the beat grant that keeps a
line off the straight path while its slice holds descriptors, and
``beat_path`` caught it. ``make bench-probe`` makes the same fault on
each of bits 0 to 7 from the sed scripts in ``tests/probes/``, runs the
simulator on each copy with the bench run ``beat_path`` alone, after a
control run of the unchanged RTL that must pass, and fails on a
survivor, a run that can't start or a control that fails. In the working
checkout at commit abe7b55 it took 11 s::

    control: pass in 1 s (exit 0, last line BENCH PASS), log build/bench_probe/control/sim.log
    beat_onehot_0: caught in 0 s (exit 1, ERROR: cycle 1821: line 0 of slice 5's batch left port 1 76 cycles after its read beat, beyond the 7 of the straight path with 3 of slack, while slice 0 held descriptors for stalled port 0)
    ...
    beat_onehot_7: caught in 1 s (exit 1, ERROR: cycle 3242: line 0 of slice 4's batch left port 0 76 cycles after its read beat, beyond the 7 of the straight path with 3 of slack, while slice 7 held descriptors for stalled port 1)
    bench probe: PASS, control passed, 8 caught, 0 survived, 0 not run, of 8 mutants

Each bit fails the run in the round where its slice holds descriptors.
``make bench-probe-case`` runs the probe on a mutant that ORs zero into
the term and so changes nothing; it survives, and the probe fails as it
must::

    beat_onehot_or_zero: survived in 0 s (exit 0, last line BENCH PASS)
    bench probe: FAIL, control passed, 0 caught, 1 survived, 0 not run, of 1 mutants
    beat_onehot_or_zero: the probe failed on the surviving mutant, as it must

Both targets are a CI step (``bench_probe``, 12 s in the CI run above).

Not run
-------

- ``swq_store_ctrl.sv:226`` was not tried again: its proof stays
  undecided after three attempts (*Release runs 41 and 42*).
- The cases X1 and X3 of *Design review*, section Release reading, and
  the three counterexample cases that rest on the protocol models alone,
  have no run.
