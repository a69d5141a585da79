Change 3 on the new base
========================

Release 1.5 laid the base out again (record `placement guides <2026-12-25-placement-guides.rst>`_),
and change 3 was placed again in metal on the new change 2. Its release run missed setup at ss by
0.043 ns and left 43 pins over the 0.75 ns slew limit. This record follows three placements of the
same patch on that layout and finds the cause in the spare pool beside the rounding registers. The
slew limit stays missed, and the miss is listed in ``tb/pending``.

Each attempt ran ``make eco3`` on change 2's layout of release run 1.5 (the same layout that
commit 4e641a6 builds), then ``signoff run signoff/demod_eco3.toml --only slack,electrical``.
Attempts a and b ran in the working tree on the tool of 8ab05c6 and of 3e3e08a respectively.
Attempt a's layout also had a whole sign-off run: SIGNOFF FAIL with 25 checks passed, electrical
failed, record failed (``runs/signoff.csv`` still held the release run's setup of -0.043 ns), and
the locked bench's runs open as on every level.

Failing pins
------------

Release run 1.5, ss, both modes (``timing/func/ss_100C_1v60/max_slew.rpt``)::

    spare_eq_4_a22oi_0/B1                   0.750000    1.016324   -0.266324 (VIOLATED)
    u_eq.s4_u_r[7]$_DFF_P_/Q                0.750000    1.016213   -0.266213 (VIOLATED)
    spare_eq_5_nor2_1/A                     0.750000    0.958851   -0.208851 (VIOLATED)
    u_eq.s4_u_i[2]$_DFF_P_/Q                0.750000    0.849689   -0.099689 (VIOLATED)
    u_eq.s4_u_i[8]$_DFF_P_/Q                0.750000    0.810768   -0.060768 (VIOLATED)
    u_eq.s4_u_i[7]$_DFF_P_/Q                0.750000    0.756397   -0.006397 (VIOLATED)

The worst nets are the outputs of the rounding stage's registers ``u_eq.s4_u_r`` and
``u_eq.s4_u_i``. Ten of the fourteen registers that the change reads are ``sdfxtp_1``, whose output
reaches 0.75 ns at about 50 fF at ss. Before the change their nets carry 22 to 27 fF (pins and
extracted wire of change 2), so about 25 fF is left: one spare input about 50 um away, or two
inside one group. The old inverters that the patch taps (``inv_1``, about 60 fF at the limit) have
24 to 35 fF left.

The setup miss runs through the select: ``u_eq.qam_at[4]`` reaches the change through three
existing repeaters and then two spare ``buf_4`` that drive 120 fF and 112 fF (0.81 ns and 0.75 ns),
and a ``mux2_2`` select input at 0.49 ns slew takes 0.94 ns.

Cause
-----

The registers and the 28 moved pins lie within 40 x 90 um at x = 3,011 to 3,050 um. The pool's
groups, from the registers' centre:

===============  ===========
group            distance
===============  ===========
spare_eq_5       20 um
spare_eq_4       113 um
spare_eq_3       186 um
spare_llr_0      236 um
spare_llr_1      256 um
===============  ===========

Only ``spare_eq_5`` (13 cells) lies within reach of the weak nets. In the release run's placement
the repeaters were offered to the nets in name order, and the 23 free ``buf_4`` of the pool went
to the patch's own nets and the first ports by name; the registers ``s4_u_i[7]``, ``s4_u_i[8]``
and ``s4_u_r[7]``, which sort last, got none, and gates in ``spare_eq_3`` and ``spare_eq_4`` read
them directly.

Attempts
--------

a. Offer the repeaters first to the nets whose drivers have the least load to spare (the
   extracted wire and pins that stay on a port, and 4 pins and 40 um of wire for each reader in
   the patch). The select's repeater now comes first, and setup is met. The slew misses move: a
   ``nor2_2`` standing in for an inverter (``u5_r``) routed 78 fF over 87 um of half perimeter,
   three times the estimate, and ``s4_u_i[2]`` is read by a ``mux2_2`` in ``spare_eq_4``.
b. Take each net's wire per um from attempt a's parasitics where the route took more than the
   estimate's 0.30 fF/um (25 nets, up to 0.91), so that the placement knows the detours. The
   placement's own estimate then still has 7 nets over their load, and the route misses both
   slew and setup.
c. As a check of the estimate, 0.45 fF/um on every net (the measured average of the long patch
   nets is 0.33, of the ports' added wire up to 0.49): the estimate finds 20 of 80 nets over their
   load, so no arrangement of this patch on this pool meets the limit by the placement's own count.

==================================  ==========  =========  ==========  ==========
                                    setup, ss   slew pins  worst slew  tt slew
==================================  ==========  =========  ==========  ==========
release run 1.5 (name order)        -0.043 ns   43         1.016 ns    0 pins
a. repeaters by need                +0.184 ns   36         1.441 ns    3 pins
b. wire calibrated from a           -0.102 ns   28         1.425 ns    2 pins
==================================  ==========  =========  ==========  ==========

Slew pins are counted at ss in each mode. Attempt a is kept (8ab05c6); attempt b is taken back
(b12387a).

An arrangement worked out by hand comes to the same answer. The patch's 14 output nets each read
two register bits or their old inverters. Six of them fit inside ``spare_eq_5`` in seven of its
cells (the ``o22ai``, ``a22oi``, ``mux2``, ``a21oi`` and ``o21ai``, and both ``nor2`` for one
ones term), and those gates, of about 30 fF drive, end their nets at the moved pins 20 to 40 um
away. The other eight need eight weak values repeated to the next group, 100 um or more away, by
a cell strong enough for that wire, and ``spare_eq_5`` has five such cells left (``buf_4``, two
``inv_2`` and two ``nand2_2``). That arrangement is three cells short where the change lands.

What stays open
---------------

Change 3 meets setup, hold, equivalence, the frozen checks, routing, DRC and LVS, and misses the
slew limit at 36 pins at ss. The limit can be met only with more spare cells within 50 um of the
rounding registers, which needs a new spare plan in the base and a new base layout, or by an ECO
that may add cells, which change 3's definition (metal alone) excludes. The miss is listed in
``tb/pending`` with its figure.
