First placement of both levels
==============================

Both levels were taken through floorplan, power grid, scan swap, global
placement with chains stitched by location, repair and detailed placement.
Timing is at SS with 5% OCV and 35 ps setup uncertainty, in the
functional mode with ``scan_en`` held at 0 (the flow leaves ``scan_en``
free only for hold repair after the clock tree, since no sign-off mode
times it at 1.176 ns).

Slice
-----

The slice placed in under a minute (``make slice-place``, commit b055fa8).
The outline is 196.128 x 98.01 um, at the macro bound. Utilisation is
45.2% against the 56% target, because the cells need about 920 um2 less
than that outline holds at 56%; the short side is fixed by the stacked
banks. The four chains hold 1,409 to 1,410 registers, with a longest hop of
15.2 um and a lockup latch at each exit.

The first placed run missed by -13.6 ps, only on the four exit lockup to
``scan_out`` paths, which the first constraints budgeted at 40% of the
functional period. Those ports carry no data in the functional modes, and
the slice's own budgets now give them 20% there and 40% in shift and
capture. Two RTL paths were then shortened while it was cheap:

=========================================== ================ =================
path                                        before (placed)  after (placed)
=========================================== ================ =================
raw ``fetch_rvalid`` into the staging count -105 ps (gplace) +222 ps
queue pick into the queue length counters   +83 ps, 25 cells +345 ps, 12 cells
slice functional WNS                        +78.6 ps         +84.6 ps
=========================================== ================ =================

Top
---

The first placed top (commit b055fa8) had 112,797 instances, 67,463 of
them buffers and inverters, and a WNS of -46.5 ps, on the TAP reset's
recovery check alone (``tap_trst_n`` is now an asynchronous input with a
maximum delay). Reading the placed design gave three causes for the
repeaters:

- the ingress and read-data broadcasts (1,024 nets of fanout 8 and about
  800 um) carried about 20 repeaters each;
- flat synthesis merged the lane gates of different columns, so slice
  outputs ran 400 um and more before meeting their lane;
- the repair cut every long net about every 73 um.

The fixes, in order, with their figures after placement:

=================================================== ========= ======== ============== ======
step                                                WNS (ps)  cells    buffers + inv. SLVT
=================================================== ========= ======== ============== ======
first placement                                     -119.8    99,290   64,800         18.0%
regions for the caps, kept through placement        -2906     101,142  65,459         15.7%
regions released after global placement             +66.3     99,497   66,424         28.9%
planned repeater stations on the spine nets         -138.8    67,156   33,926         16.8%
a first station where each driver meets the spine   +48.5     73,459   41,074         11.0%
=================================================== ========= ======== ============== ======

Regions kept through placement locked every repair buffer inside them,
also on nets that leave the cap, which is why that step went badly
negative. The last run meets the -59 ps placement target at both levels.

The lanes were then rebuilt in the RTL as a chain through the columns
(commit 2e42526), which halves the lane nets crossing the middle of the
spine and removes a netlist rewrite that the flow had used meanwhile.

Pictures: ``runs/swq_slice_placed.png`` and ``runs/swq_top_placed.png``.
