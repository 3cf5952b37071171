Runs
====

Each run that decided something has a record here; the first column
names the record, and the second the run. Timing is at SS with 5% OCV
for setup and at FF for hold, in the functional mode.

====== ======================================== =========== ============ ========== ========== =========== ========= ==============
record what                                     stage       WNS (ps)     TNS (ps)   hold (ps)  overflow    DRC       cells
====== ======================================== =========== ============ ========== ========== =========== ========= ==============
01     first synthesis, both levels             synthesis   (estimate)   (estimate) (none)     (none)      (none)    22,371 / 48,923
02     first placement, slice                   placement   -13.6        -52.3      (none)     (none)      (none)    24,424
02     first placement, top                     placement   -46.5        -46.5      (none)     (none)      (none)    112,797
02     top with spine repeater stations         placement   +48.5        0          (none)     (none)      (none)    73,459
03     slice end to end, first sign-off         signoff     +24.8        0          +7.4       0           0         30,831
04     top routed, run 12                       final       -19.3        -19.3      +4.8       5,073       0         68,984
05     gate-level and four-state simulations    simulation  (none)       (none)     (none)     (none)      (none)    (none)
06     top, run 16, whole run stopped in DRC    signoff     +29.0        0          +4.6       (not kept)  (none)    74,298
06     top, run 21, with the ECO stage          signoff     +12.9        0          +7.7       5,020       0         75,423
06     top, run 23, chains and ECO margin       final       +28.7        0          +9.9       4,263       (none)    75,669
07     slice, runs 22 and 24                    signoff     +24.8        0          +7.4       (none)      0         30,831
08     top, run 25, first whole run             signoff     +22.1        0          +7.5       (none)      0         75,669
09     slice at 191.808 x 95.85 um, run 30      final       +40.1        0          +8.8       (none)      0         30,773
09     slice, run 32, whole run                 signoff     +44.7        0          +7.4       (none)      0         30,773
09     top at NUM_BATCHES 32, run 31            final       +47.4        0          +10.6      (none)      0         (not read)
09     top, run 34, port buffers kept           final       +44.2        0          +10.1      (none)      0         80,050    
09     flat timing of run 34                    flat        +41.7        0          +8.8       (none)      (none)    (none)
10     both levels rebuilt from a clean clone   final       +44.2        0          +10.1      (none)      0         30,773 / 80,050
10     slice, run 35, whole, record             signoff     +44.7        0          +7.4       (none)      0         30,773
10     slice, run 37, release bars              signoff     +44.7        0          +7.4       (none)      0         30,773
10     top, run 36, whole, unfinished           signoff     +51.0        0          +8.4       (none)      0         (not read)
11     both levels rebuilt again, c19859a       final       +44.2        0          +10.1      (none)      0         30,773 / 80,050
11     slice, run 38, release bars              signoff     +44.7        0          +7.4       (none)      0         30,773
11     top, run 39, whole, record: PASS         signoff     +51.0        0          +8.4       (none)      0         80,050
11     slice, run 40, release bars, 112c790     signoff     +44.7        0          +7.4       (none)      0         30,773
12     top, run 41, release bars: PASS          signoff     +51.0        0          +8.4       (none)      0         80,050
12     slice, run 42, release bars: PASS        signoff     +44.7        0          +7.4       (none)      0         30,773
13     top, layout run 43, dispatch and BIST    final       +46.6        0          +6.0       (none)      0         81,243
13     flat timing of layout run 43             flat        +35.3        0          +5.4       (none)      (none)    (none)
13     slice, run 44, release bars: PASS        signoff     +44.7        0          +7.4       (none)      0         30,773
13     top, run 45, whole, record: PASS         signoff     +58.4        0          +8.0       (none)      0         81,243
14     slice, run 48, release bars: PASS        signoff     +44.7        0          +7.4       (none)      0         30,773
14     top, run 49, release bars: PASS          signoff     +58.4        0          +8.0       (none)      0         81,243
====== ======================================== =========== ============ ========== ========== =========== ========= ==============

Cells are placed instances without fill and taps where the stage has them,
and synthesised cells at synthesis (slice / top).

Records, in the order of their numbers:

- *First synthesis and the size parameter*: cell counts, and the size parameter
- *First placement of both levels*: first placement of both levels, the top's repeaters
- *First sign-off run of the slice*: the slice end to end, and its first sign-off run
- *Routing of the top*: the top's routing
- *Gate-level and four-state simulations*: scan shift, TAP and BIST at gate level, four-state reset
- *Sign-off of the top*: the top's whole sign-off runs, the ECO stage and flat timing
- *Sign-off of the slice*: the slice's whole sign-off runs
- *Whole sign-off run of the top*: the top's first whole sign-off run, and the bench after it
- *Closure at the outline goals*: the outlines at their goals, the size parameter, the top's
  port buffers, flat timing with clock insertion, hold through XOR cells, and the
  mutants
- *Release build and sign-off runs 35 to 37*: the release build from a clean clone, the slice's sign-off
  runs with the record and under the release bars, and the top's whole run 36
- *Sign-off runs 38 and 39*: a rebuild from a clean clone, the slice under the
  release bars, and the top's whole run 39 with the record
- *Release runs 41 and 42*: both levels under the release bars at commit
  f2ff6f8, a third attempt at the store controller's mutant proof, and the
  documents read again for the release
- *Layout run 43 and sign-off runs 44 and 45*: the mends of the dispatch
  arbiter and the configuration master, their bench runs, the top laid
  out again, the project's own checks, the slice under the release bars
  and the top's whole run with the record
- *Release runs 48 and 49*: ``make signoff`` as one command in a clean
  clone, with both levels under the release bars on layout runs 30 and
  43 (release 1.1), the project's own checks after them, and the bench
  probe of the beat grant
