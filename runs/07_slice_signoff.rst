Sign-off of the slice
=====================

The slice's layout is that of run 03 (*First sign-off run of the slice*);
the flow has not changed it since, and ``make layout`` leaves it in place.
What changed is the bench (a scan-capture run and directed cases for the
mutants that survived run 03), the fault package that plants the BIST
faults at gate level, and the configuration. Run 22 is a whole run with
``--record`` at commit dfacc37; it took 27 minutes on eight threads.

Verdict of run 22: 27 checks passed, and only ``record`` failed, on the
pending row that said no run had been recorded yet::

    PASS  slack        72 of 72 items passed
    PASS  electrical   25 of 25 items passed
    PASS  drc          3 of 3 items passed   (40 of 200 windows, 0 violations)
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed   drop/VDD 0.305 %, drop/VSS 0.457 % (at most 0.6)
    PASS  mutants      2 of 2 items passed   all 28 of 30, control 17 of 20
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed   lines 555 of 557, branches 219 of 221
    FAIL  record       fail pending/*: nothing fails under the pending row swq_slice:record

The row went, and ``runs/signoff.csv`` now holds the 19 figures that run
recorded. Run 24 is the whole run again without ``--record``, at commit
79e6cde.

Verdict of run 24 (28 minutes)::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS swq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures of run 24 equal those of run 22.

Figures of run 22:

=============================== ==========================================
figure                          value
=============================== ==========================================
setup, SS, extracted            +24.8 ps (functional and BIST modes)
hold, FF, extracted             +7.4 ps (every mode)
power at the workload           23.7 mW, of which 18.5 mW in the SRAMs
IR drop                         0.46% (VSS), 0.31% (VDD), share 0.6%
clock latency and skew at SS    267 ps, 26 ps
cells                           22,744 synthesised, 30,831 placed
wire length                     463 mm, 384,784 vias
=============================== ==========================================

Mutants that survive, each with the reason that no test of the bench
reaches it:

- ``swq_slice_regs.sv:209`` (a write answered as a read): the top's
  configuration master answers every write with zero data, so the slice's
  write-answer data never reaches a port of the top, through which the
  slice is tested.
- ``swq_slice.sv:362`` (bit 5 of ``store_used`` in ``bist_idle``): it
  matters only when exactly 32 descriptors are held and the slice is
  otherwise idle; with plain descriptors held a store read always
  follows, and batch heads held behind a busy batch unit hold a tag.
- ``swq_slice.sv:360`` (reset value of ``bist_idle``): differs only while
  the slice's local reset is low, when the BIST sequencer cannot start.
- ``swq_mbist.sv:111`` (finish one cycle early): the fail flags are still
  written before the results can be read, and only ``ing_ready`` rises a
  cycle earlier; the interface fixes no BIST run length.
- ``swq_disp_out.sv:199`` (``disp_valid`` in ``idle``): the arbiter's
  in-flight registers cover the cycle in which the output register is
  valid, so the drain is not idle then anyway.

The scan-capture run relies on details of the RTL that the interface does
not state (the byte order of the XOR image, the table's image being the
configuration data, the batch landing in slot 0), and it also accepts
unmodified data; the number of images it saw is printed (137 of 144) but
not required.
