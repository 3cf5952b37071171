Layout run 43 and sign-off runs 44 and 45
=========================================

Two defects of the top in release 1.0 were mended together, so that the
top is laid out once: a batch line could leave ahead of a descriptor that
its queue accepted before the batch, and a BIST run through the TAP never
ended when ``ring_clk`` stopped after the core had acknowledged a ring
access. This record covers the mends, the bench runs that show them, the
new layout of the top (layout run 43), the project's own checks on it,
and the sign-off runs of both levels at commit 2460b94.

Cause and mend
--------------

The dispatch arbiter (``swq_disp_arb``) granted a read beat its lane ahead
of every queue grant, and the beat went from the slice's input register
straight into its output register, past the slice's two-entry output
queue. That queue can hold descriptors of the batch's own queue read
before the batch. The arbiter now grants a beat only while it counts
nothing held in that slice's output queue. Otherwise the line is written
into the staging buffer and drains behind the descriptors. A descriptor
between the store and the output queue cannot be passed either: it is
read before the batch, and the arbiter counts it two cycles after it
enters the queue, while the batch's first beat still has to pass the
batch unit, the fetch arbiter, an AR handshake and the west cap's
register, several cycles more at any read latency. That reasoning is not
proved. The reference model's
order check, which now covers every bench run, is what checks it.

The configuration master (``swq_cfg_master``) stayed in its acknowledge
state until the synchronised ring request fell, which needs ``ring_clk``,
and BIST result reads start only from idle. The acknowledge is now a
register of its own. The bus returns to idle at once, no new ring request
is taken until the acknowledge has fallen, and only a ring access loads
the answer held for the stop. No other wait of the core side depends on
the ring handshake: the ring stop and its synchronisers are the only
logic on ``ring_clk``, and the configuration master's other waits
(process-ID slot, slice answer) are on ``core_clk``.

Bench
-----

Two directed runs were added to the top's bench, written from the
interface without the mend in view. Sign-off takes at most twelve bench
runs, so a run may now name several tests: ``batch`` and ``completion``
share one, as do ``core_reset`` and ``ring_reset``.

=================== ================================================= =========
run                 on the released RTL                               mended
=================== ================================================= =========
``batch_order``     ``queue 36 order broken, line 8 of batch write 26 pass
                    left before write 25, accepted earlier``
``bist_ring_stop``  ``the BIST run did not end within 2000 core       pass
                    cycles of MBIST_START with the ring clock stopped
                    after an acknowledged ring read``
=================== ================================================= =========

Every other run passed on both RTLs, so no earlier run caught either
defect. In the top's run 45 below, the gatesim check ran both new tests
on the top's synthesised and final netlists (the slices from RTL), from
three random starts and from all ones, and every run passed. The workload figures are unchanged: accept latency 4 cycles,
1,000 accepted writes, 2,000 dispatched and 1,000 batch lines per 1,000
cycles. Only ``bench_cycles`` moved, from 9,069 to 8,939, since lines
that meet a held descriptor now take the staging buffer.

The mutant check on the mended RTL (``--only
lock,design,bench,mutants``) left one new survivor besides the two known
ones: ``beat_onehot[7]`` stuck at 1 in the new term of the beat grant,
which sends every slice's beats to the staging buffer while slice 7 holds
descriptors. The run ``beat_path``, added to the
``dispatch`` run's entry (commit 368e814), holds each slice in turn with
ten descriptors behind its stalled engine port while slice *s* + 5
streams a 64-line batch on the other port, and requires every line to
leave within 10 cycles of its read beat (7 on the straight path, which
the run measures, and 3 of slack). With the mutant it fails::

    ERROR: cycle 22269: line 0 of slice 4's batch left port 0 76 cycles after its read beat, beyond the 7 of the straight path with 3 of slack, while slice 7 held descriptors for stalled port 1

A mutant check with ``beat_path`` in the bench then caught 30 of 30 and
18 of 20, with the two known survivors (``swq_store_ctrl.sv:226`` and
``swq_cmpl_table.sv:151``). Only the drawn bit 7 was tried; the run holds
every slice once, so the same fault on the other bits should fail it too,
which was not run. The top's run 45 below was started before
``beat_path`` was added and reports the survivor.

Layout run 43
-------------

The slice was rebuilt from an empty build folder (``make slice-route
slice-gds slice-views macro-views THREADS=8``), and its abstract, timing
views, constraints and chain list equal the committed ones of layout run
30 byte for byte. The top was laid out again from the mended RTL with
the same scripts and settings (``make top-route top-gds top-views
THREADS=8``, 12 minutes):

======================= ============= =============
figure                  layout 34     layout 43
======================= ============= =============
setup, SS, flow's view  +44.2 ps      +46.6 ps
hold, FF, flow's view   +10.1 ps      +6.0 ps
placed cells            80,050        81,243
SLVT share, top alone   11.1%         11.3%
flat setup, SS          +41.7 ps      +35.3 ps
flat hold, FF           +8.8 ps       +5.4 ps
======================= ============= =============

The ECO stage added 127 buffers for slew and one delay cell for hold,
953 cells on 1,887 nets, and the router left no violation. Flat timing
passed in every mode at SS and FF; its worst setup end is the engine
port queue behind ``eng0_ready``, and its worst hold ``scan_in[14]`` in
shift. The ``core_clk`` registers of the top and the eight slices see
514.1 to 576.3 ps at SS (skew 62.2 ps) and 297.1 to 357.6 ps at FF
(skew 60.5 ps).

.. image:: swq_top_run43.png
   :width: 640

*The routed top of layout run 43, after its ECO stage.*

The project's own checks
------------------------

The parts of ``make signoff`` other than the sign-off runs, on layouts
43 and 30, in the working checkout:

=================================== ==========================================
part                                result
=================================== ==========================================
flat timing, clock and bad cases    PASS; setup +35.3 ps, hold +5.4 ps
hold through XOR and XNOR, case     PASS
scan shift, slice and top           PASS, 1,574 and 3,856 shifts
TAP and BIST at gate level          PASS; BIST 1,308 core cycles, 56 of 56
                                    macros
four-state reset and its case       PASS
bump feed points, GDS stream case   PASS, and both bad cases refused
hand-off manifests and their case   PASS, and the changed view refused
gate-level bad cases                each refused with its own message
layout targets and their case       PASS, in the clean clone once run 45's
                                    report was there; the far flop refused
=================================== ==========================================

Slice under the release bars, run 44
------------------------------------

A whole run of the slice with ``--release`` in a clean clone of commit
2460b94 (twelve cores, 15 minutes), whose bench is the top's with the two
new runs::

    PASS  bench        15 of 15 items passed, 288 s
    PASS  gatesim      24 of 24 items passed, 664 s
    PASS  mutants      2 of 2 items passed, 773 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS swq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of the slice's record (run 35) but for power,
23.745 mW against 23.709 mW, from the workload's changed activity.

Top with the record, run 45
---------------------------

A whole run of the top with ``--record`` in the same clean clone of
commit 2460b94 (twelve cores, beside the bench and mutant runs of the
working checkout and one CI run on three cores), with the slice's report
of run 44 beside it for the ``levels`` check. It ran from 15:18 to 18:43,
12,320 s::

    PASS  bench        17 of 17 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 778 s
            note: survivor 5 (all): rtl/swq_disp_arb.sv:103: u_dispatch.u_arb.beat_onehot[7] stuck at 1 in 'beat_onehot & waiting', in the logic of u_dispatch.u_arb.beat_go (Yosys's $and, pin A, bit 7 of 8)
    PASS  crossings    14 of 14 items passed, 3909 s
    PASS  slack        78 of 78 items passed, 6100 s
    PASS  drc          3 of 3 items passed, 8413 s
            note: the deck ran on 585 of the die's 2924 windows; --seed draws others
    PASS  exceptions   3 of 3 items passed, 10607 s
    PASS  ir           2 of 2 items passed, 11223 s
    PASS  routing      6 of 6 items passed, 12320 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swq_top: 30 passed; not applicable: frozen, antenna, faults, record

============================== ==================== ====================
figure                         run 39 (layout 34)   run 45 (layout 43)
============================== ==================== ====================
setup, SS                      +51.0 ps             +58.4 ps
hold, FF                       +7.6 ps              +8.0 ps
hold, SS                       +23.6 ps             +36.9 ps
core_clk arrival, SS and FF    551 and 339 ps       537 and 331 ps
IR drop, VDD                   1.59% (11.1 mV)      1.60% (11.2 mV)
IR drop, VSS                   1.25% (8.73 mV)      1.25% (8.74 mV)
power, workload at TT          229.8 mW             230.2 mW
synthesised cells              44,265               44,786
cells at all levels            225,314              225,844
timed endpoints                149,936              149,908
DRC                            0 on 585 windows     0 on 585 windows
lines and branches covered     1,325 of 1,337;      1,322 of 1,334;
                               581 of 590           580 of 590
mutants, all and control       30 of 30; 18 of 20   29 of 30; 18 of 20
============================== ==================== ====================

The uncovered lines new to the top are the configuration master's
default state branch, which no reachable state takes. Commit 2460b94 plus
the record's figures is the state that the top's run under the release
bars must start from; that run has not been made, so the mended top is
not released.

Not run
-------

- The top's and the slice's whole runs under the release bars at the
  commit that holds run 45's record.
- ``make signoff`` as one command; its parts ran as above.
- The mutant check with ``beat_path`` on the other bits of the drawn
  term.
