Whole sign-off run of the top
=============================

Run 25 is the first whole sign-off run of the top to finish. It judged
the layout of run 23 (flow commit a34baa4, record 06) with the
configuration of commit cea5099, with the slice's passing report of run 24
beside it, on eight cores and with nothing else running on the machine.
It took 199 minutes (11,924 s). The sign-off process itself grew to
29.7 GB in its power check and the machine peaked at 35 GB in use, which
is why runs 21 and 21c, each beside other work, were stopped by the
memory.

Verdict::

    SIGNOFF FAIL swq_top (not signed off): 28 passed; failed: ir, record;
        not applicable: frozen, antenna, rebuilt, faults
    FAIL  ir           2 of 3 items passed, 7218 s
            fail pending/*: nothing fails under the pending row swq_top:ir: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row swq_top:record: remove the row

Both failures are the pending list's: the IR drop and the record passed
under their rows, which were written while no run had reached them. Both
rows leave the list at commit 316fc5e, which leaves it empty. A whole run
of the top at that commit or later has not been made yet, so the top is
not signed off.

Figures
-------

============================== ============================================
figure                         run 25
============================== ============================================
setup, SS, func                +22.1 ps (``u_slice_1/scan_out[0]`` to
                               ``u_slice_5/scan_in[0]``)
hold, FF, func                 +9.4 ps (completion table, scan input)
hold, FF, shift and capture    +7.5 ps (``ring_rst_n`` to the ring stop)
IR drop, VSS                   1.67% (11.7 mV, in ``u_slice_5``), at most
                               1.8%
IR drop, VDD                   1.22% (8.56 mV, in ``u_slice_7``)
power, workload at TT          229.3 mW, of which 190.0 mW in the SRAMs
clock slew, TT                 24.7 ps, at most 60
core_clk port skew, SS         15.3 ps, at most 58.8
slew, worst pin                0.302 ns at a spine station, at most 0.32
DRC                            0 on 599 of 2,992 windows; 440,152 markers
                               in the 16 rules that stock blocks break
synthesised cells              41,026
all levels, placed cells       222,071
wire length                    3,392 mm
mutants, all and control       26 of 30, 18 of 20
lines and branches covered     1,323 of 1,337 and 580 of 590
============================== ============================================

The figures stand in ``runs/signoff.csv``, written by the run's record
check.

Bench after run 25
------------------

Run 25's mutants left six survivors. Two bench changes answer four of
them and a fifth:

- The scan-capture run now checks the SRAM images of all eight slices
  exactly, over two rounds with complementary table data, and no longer
  accepts unchanged SRAM data. In scan mode it also checks that the core
  reset acts on the first edge that sees ``core_rst_n`` low (the bypass of
  the synchroniser).
- The TAP run starts BIST with the ring clock stopped in the middle of a
  ring request, then restarts the clock and resets the ring.
- The MBIST run starts BIST with a completion record held at the write
  port, with a late write response and with a slow read burst. The run
  must hold back for each, and nothing may be outstanding when the
  ingress reopens.

Checks run on them (``--only``, layout of run 23):

================================ ========== ==================================
check                            commit     result
================================ ========== ==================================
bench, gatesim                   118731e    17 of 17, 24 of 24
coverage, mutants                118731e    all 29 of 30, control 18 of 20
whole run of the slice (run 27)  316fc5e    SIGNOFF PASS, 27 passed
bench, gatesim (run 28)          a8215e1    17 of 17, 24 of 24
coverage, mutants (run 28)       a8215e1    all 30 of 30, control 18 of 20
================================ ========== ==================================

Run 27, the slice's whole run with both bench changes, caught 28 of 30
mutants in the draw of all and 17 of 20 in control, covered 555 of 557
lines, and passed its gate-level runs (24 of 24). Its four survivors are
those of record 07 less ``swq_disp_out.sv:199``.

The MBIST cases of commit 93b9479 were also seen to fail on a copy of
the RTL with the drain status mutated by hand (``swq_ingress.sv:104``,
the one survivor of the draw of all at 118731e), and run 28 caught it.
The two control survivors change nothing at the ports:

- ``swq_store_ctrl.sv:226`` (no reset on ``read_valid``): it differs only
  in the first cycle of reset, when every reader of it is in reset too,
  and the store's ``filled`` flags are clear from the next cycle.
- ``swq_cmpl_table.sv:151`` (``head_valid`` taken as 1 in the release):
  ``head_done`` is loaded only together with ``head_valid``, so the term
  equals ``head_done`` alone.

Picture: ``runs/swq_top_final.png`` (the layout that run 25 judged,
after the ECO stage of run 23; ``make build/swq_top/eco.png``).

What was not run
----------------

- A whole run of the top with the empty pending list and the bench of
  commit 93b9479 (about 200 minutes alone on the machine).
