Macro clock balance
===================

Build folder ``build/flow`` of a second checkout of this commit, run with ``make final`` and
``make check-clocks``, and sign-off's slack, clocks, electrical, placement, routing, antenna and
constrained checks on its views in ``build/so_clock``. The figures before come from the layout of
the sign-off pass record, built again from the same flow.

Failure
-------

The own clock report kept the skew over registers and SRAM clock pins open::

    Clock report: clk   slow   ss_100C_1v60  registers   5330    3.881    4.297    4.038    0.416
    Clock report: clk   slow   ss_100C_1v60  macros        20    2.400    3.680    2.751    1.280
    Clock report: clk   slow   ss_100C_1v60  both        5350    2.400    4.297    4.034    1.897
    Clock report: OPEN, clk skew 1.897 ns at the slow corner exceeds the limit of 1.120 ns (10% of the 11.198 ns period), listed in signoff/pending

The tree builder hung the 20 bank clock gates high in the tree, on nets with one to three loads
and no registers, where the clock arrives 2.2 to 3.5 ns after the port at ss. The registers sit
below leaf buffers, up to 21 levels deep. Each gate drives its macro pin alone, so nothing below
the gate makes up the difference. Without ``-max_skew`` the tree builder accepts that spread, and
its log gave it::

    [INFO CTS-0901]  Latency 2720.0 - 4574.3 ps, skew 1854.2 ps, largest slew at a register 163.6 ps

Fix
---

``flow/cts.tcl`` now balances the macro pins after the tree and before timing repair. It takes the
registers' mean clock arrival at ss on placement parasitics and puts a ``clkbuf_4`` between each
gate and its macro pin. It then adds ``clkdlybuf4s25_1`` cells ahead of that buffer, one a pin in
each round, until every pin arrives within 0.25 ns of the mean. The delay goes after the gate, so
the gates' enable timing is unchanged. The ``clkbuf_4`` is there because a delay cell that drives
the macro pin itself gave edges of 0.36 to 0.39 ns at ss, against 0.16 ns from the gate. The 64 new
cells are set dont_touch, so repair leaves them alone. The step took 44 delay cells, zero to three
a pin. The three pins that got none (both of ``u_est2`` and the ``u_est5`` write port) were
already late::

    Clock: registers' mean clock arrival 4.624 ns at ss; 44 delay cells on 20 macro clock pins

The clock_skew row is gone from ``signoff/pending``, and the clock report passes.

A tree built with ``-max_skew 0.8`` alone was also tried. It reached 0.84 ns of skew at ss,
within the limit, but still clocked the macros 0.57 ns before the registers (3.30 against
3.87 ns), and the flow's final setup slack fell to +0.65 ns, against +0.82 ns. It was not kept.

The macro read path lost 0.72 ns of slack at ss. The worst one, timed with sign-off's parasitics,
now runs through three delay cells and the buffer::

    0.320    8.309 v u_est_ports.u_est3.u_read_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_2)
    0.478    8.787 v macro_clock_delay9092/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
    0.485    9.271 v macro_clock_delay9109/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
    0.475    9.746 v macro_clock_delay9124/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
    0.260   10.006 v macro_clock_buffer9074/X (sky130_fd_sc_hd__clkbuf_4)
    0.429   10.436 v u_est_ports.u_est3.u_macro/dout1[0] (sky130_sram_2kbyte_1rw1r_32x512_8)
            3.195   slack (MET)

Results
-------

==========================================  ==================  ==================
figure                                      before              after
==========================================  ==================  ==================
clk skew over both, ss (own report)         1.897 ns            0.573 ns
clk skew over both, ff (own report)         0.744 ns            0.307 ns
macro pin mean, ss and ff                   2.751, 1.117 ns     4.011, 1.551 ns
register mean, ss and ff                    4.038, 1.634 ns     4.040, 1.635 ns
macro pin range, ss                         2.400 to 3.680 ns   3.733 to 4.176 ns
setup at ss, func (sign-off)                +0.881 ns           +0.915 ns
hold at ff, func (sign-off)                 +0.131 ns           +0.136 ns
macro read setup at ss (sign-off SPEF)      +3.911 ns           +3.195 ns
macro input hold at ff (sign-off SPEF)      +0.525 ns           +0.198 ns
clock latency and register skew, ss         4.24, 0.51 ns       4.25, 0.52 ns
port register skew                          0.167 ns            0.159 ns
clock slew at tt                            106 ps              107 ps
hold buffers after the tree                 497                 504
global-route overflow (derated capacity)    47                  36
detailed route DRC, antenna violations      0, 0                0, 0
placed cells                                31,094              31,524
cell area (um2)                             338,004             339,642
==========================================  ==================  ==================

Overflow is from the first global route. Every gcell edge over the derated capacity still has
free tracks, so none is over the physical tracks. The seven sign-off checks passed. The macro
read and input figures are the worst paths through ``dout1`` and into the macro inputs, timed by
hand in OpenROAD on sign-off's final database and parasitics, one corner at a time.

Not run
-------

The whole sign-off was not run on this layout: DRC and LVS decks, gate simulation, equivalence,
power and IR drop, and the record check, whose figures in ``runs/signoff.csv`` have moved
(setup slack, cell count and area). The scan flush and the four-state simulation were not run
either. Every figure that involves the SRAMs rests on their typical-only view, so it is an
estimate.
