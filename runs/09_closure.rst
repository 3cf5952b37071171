Closure at the outline goals
============================

The outline goals joined the limits at RTL freeze: at most 18,450 um2 for
the slice and 287,000 um2 for the top. Runs 22 to 28 had the slice at
196.128 x 98.01 um (19,223 um2) and the top at 873.072 x 336.15 um
(293,483 um2), and ``NUM_BATCHES`` at 16. This record covers the size
parameter, the new outlines, their layout (runs 30 and 31), and the
sign-off runs on them.

Size parameter
--------------

Sign-off counts placed cells at all levels (``all_levels_cells``): eight
times the slice's and the top's. At ``NUM_BATCHES`` 16 run 25 counted
222,071, 3,929 short of 226,000. At 32 the top synthesises 3,239 cells
more (41,034 and 44,273 from the synthesis logs of runs 23 and 31), of
which 1,505 registers in the completion table and 128 in the tag pool.
``NUM_BATCHES`` is 32, the planned value, since it comes nearer 226,000.
The count that sign-off made at 32 is under the top's sign-off below.

Slice outline
-------------

The stacked banks and the staging pair now stand against the north edge.
A halo there kept no cell away from anything, so the stack keeps only its
halo towards the core and the short side is 355 rows (95.85 um). The
banks stand on the 48 nm M4 pitch, the stack's top 42 nm below the north
edge, and the long side is twice the short one, 191.808 um. Nothing else
in the slice's flow changed. The first layout at this outline (run 30,
commit 3408f5f) met every target, so no second attempt was needed.

=============================== ================ ================
figure (layout targets)         run 22           run 30
=============================== ================ ================
outline                         196.128 x 98.01  191.808 x 95.85
die area                        19,223 um2       18,385 um2
utilisation, routed             51.8%            55.4% (4,392 of
                                                 7,931 um2)
SLVT share                      0.6%             1.2%
scan chains                     4 x 1,422        4 x 1,422
longest scan hop                15.9 um          16.3 um
SRAM clock lead at FF           50 ps            49.9 ps
flow setup, SS / hold, FF       \+24.8 / +7.4 ps  +40.1 / +8.8 ps
=============================== ================ ================

Slice sign-off run 32 (commit cbf1c0b, ``--record``, eight threads, 23
minutes)::

    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed   drop/VDD 0.329 %, drop/VSS 0.409 % (at most 0.6)
    PASS  mutants      2 of 2 items passed   all 28 of 30, control 17 of 20
    PASS  goals        1 of 1 items passed   die_area_um2 18385 (at most 18450)
    SIGNOFF PASS swq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +44.7 ps at SS. Hold is +7.4 ps at FF and +1.5 ps at SS, the
latter on the input port ``sub_desc[443]`` against its budget, which
flat timing reads at +26.2 ps inside the slice (below). Power is 23.71 mW
at TT. Run 30, an earlier whole run of the same layout with ``-j 4``,
failed only on the pending row of its outline goal, which the new
outline had met.

Top on the new slice
--------------------

The top's floorplan takes the slice's size from its abstract, so columns
stand every 197.856 um from 40.032 um with 6.05 um channels, the spine is
140.13 um high as before, and the caps keep 40 and 30 um. The outline is
855.792 x 331.83 um (283,977 um2). The caps were not narrowed: in run 23
the west cap's cells took 3,532 of 13,457 um2 and the east cap's 4,234 of
10,109, and the 16 more tags add about 660 um2 of synthesised area to the
west cap, but the cap widths carry the fabric and engine buses to their
pins. The bump grid is 7 rows of 17 (``make bump-sources``).

The first layout at this outline (run 30 of the top) stopped in the ECO
stage on ``wr_axi_wdata[99]``, an output port over the slew limit. The
constant outputs of the write port come from a tie cell through a buffer
for each port. Neither had a driver with a placement region, so global
placement left a tie and its buffers in the spine, 130 um from their
west-edge ports. The floorplan now puts those buffers in the cap on their
port's side and the ties with their loads, and the ECO stage buffers a
port that misses the slew limit, as it does a cell pin. Run 31 routed
clean:

============================ ============ ============
stage (flow's own timing)    setup, SS    hold, FF
============================ ============ ============
clock tree                   -460.1 ps    +7.4 ps
global route, repaired       +31.3 ps     +6.7 ps
ECO (142 slew buffers)       +49.2 ps     +10.6 ps
final                        +47.4 ps     +10.6 ps
============================ ============ ============

Port buffers and layout run 34
------------------------------

Sign-off run 33 of layout run 31 failed ``electrical`` on one item::

    FAIL  electrical   24 of 25 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

Placement had given ``ring_rst_n`` its buffer, but the setup repair after
the clock tree took it out, which left the port on the ring reset mux and
a delay cell. The clock tree stage now marks the port buffers so that no
later repair removes them, and layout run 34 repeated the top from the
clock tree on. Every top port then meets a buffer or a delay cell. The
ECO stage left one pin at 301.9 ps, over its own limit of 300 ps and
under the specification's 320.

============================ ============ ============
stage (flow's own timing)    setup, SS    hold, FF
============================ ============ ============
clock tree                   -429.3 ps    +7.4 ps
global route, repaired       +33.5 ps     +5.7 ps
ECO (148 slew buffers)       +46.5 ps     +10.1 ps
final                        +44.2 ps     +10.1 ps
============================ ============ ============

Flat timing
-----------

``make flat-timing`` on layout run 34 (the top's netlist with eight slice
netlists, each with its own parasitics) passed in all 24 sessions. The
worst figures in any mode:

============== ========= ========= ==============================================
check          flat      alone     worst flat path
============== ========= ========= ==============================================
setup, SS      +41.7 ps  +46.6 ps  ``ing_desc[3]`` to ``u_ingress.sub_valid[1]``
hold, SS       +25.3 ps  +25.3 ps  completion table, head pointer to scan input
hold, FF       +8.8 ps   +10.1 ps  ``u_slice_7`` free slots to ``s2_body[259]`` scan input
============== ========= ========= ==============================================

``core_clk`` insertion and skew in ps, at every register and SRAM clock
pin of the flat design, func mode (bist, shift and capture read the same,
with the TAP's registers added in the test modes)::

    corner  group      sinks  min    max    mean   skew
    SS      registers  58676  525.6  570.9  547.0  45.3
    SS      top        13172  536.7  565.0  543.7  28.3
    SS      srams      56     430.1  488.3  464.2  58.2
    FF      registers  58676  311.9  352.6  329.5  40.7
    FF      top        13172  324.2  344.9  330.9  20.7
    FF      srams      56     262.0  300.6  278.9  38.6

The SRAM clock pins lead their registers on purpose, for the macros'
input hold. The check fails on a register clock pin without an arrival
(``make flat-clock-case`` cuts the clock pin of one slice register, and
the session fails on its eight copies). Layout run 31 read +46.5 ps of
setup and +8.8 ps of hold flat, with 50.8 and 45.4 ps of register skew.

Hold through XOR and XNOR cells
-------------------------------

``make xor-hold`` times each level as sign-off does, one mode and corner a
session. On layout run 34, every XOR and XNOR instance of both levels has
a timed hold path in shift and capture, at FF and SS. In func and bist,
483 of the slice's 509 XOR2x2 and 57 of its 64 XNOR2x2 have none: each
input is held off by ``scan_mode`` at the SRAM wrapper's output mux, and
all of them are timed once that constant is lifted. The worst hold
through such a cell is +56.0 ps at FF. The FF Liberty holds a plain
non-unate arc for each input besides the two with a when condition; with
both corners loaded, as in the flow's repair sessions, the timer passes
by the plain arc (the SS cell has none) and keeps the others. A copy of
the library without the XOR2x2 arcs fails the check
(``make xor-hold-case``).

Surviving mutants
-----------------

The four slice mutants that survived runs 27 and 32 change nothing that
the top's bench can see, since the top answers every slice write with
zero data and never holds exactly 32 descriptors in an idle slice. A
bench at the slice's own ports (``swq_slice_tb``, an extra bench of the
slice's sign-off configuration) now checks the port rules that the
interface states for them:

=============================== ============================================
mutant                          caught by
=============================== ============================================
``swq_slice_regs.sv:209``       ``+test=config``: a write is answered with
                                zero data
``swq_slice.sv:362``            ``+test=idle``: 32 descriptors held behind
                                a batch in progress, ``bist_idle`` low
``swq_slice.sv:360``            ``+test=config``: outputs in reset
``swq_mbist.sv:111``            ``+test=bist``: the exact run length, clean
                                and with a fault in each macro
``swq_disp_out.sv:199``         ``+test=reset``
=============================== ============================================

With it the slice's draw is all 30 of 30 and control 20 of 20
(``--only design,bench,mutants`` at commit 4d9bc6b). The two survivors
of the top's control draw are the same at ``NUM_BATCHES`` 32 (run 33).
``swq_cmpl_table.sv:151`` is proved equal to the design at the
completion table's ports by the equivalence tool, which implies the
top's (``make mutant-proof-cmpl_table_151``, 8 to 12 minutes). The proof
of ``swq_store_ctrl.sv:226`` at the slice's ports, with resets of two
cycles or more and BIST started only while the slice is idle, stayed
undecided after 2,186 s, and an open-tool attempt gave no answer either,
so ``make mutant-proofs`` fails on it and it stays open. Each proof has a
mutant of the same line that does differ as a case that must be refused
(``make mutant-proofs-cases``).
