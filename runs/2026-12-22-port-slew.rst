Port slew and scan tie cells
============================

Build folder ``build/flow`` of a second checkout of this commit, run with ``make final``, and
sign-off's electrical, slack, clocks, placement, routing and antenna checks on its views in
``build/layout/so_check``. The sign-off figures before come from the full sign-off run on the layout
of the final run record.

Failure
-------

The electrical check failed at every corner in both modes::

    fail slew/func/ss_100C_1v60: 16 pins over; worst llr_first 2.03 ns (at most 0.75), hold11028/X 2.027 ns
    fail capacitance/func/ss_100C_1v60: 7 pins over; worst hold11028/X 110.8 fF (at most 81.49), hold11009/X 108.7 fF

The eight drivers over the limits (``hold10964``, ``hold11009`` to ``hold11011``, ``hold11026`` to
``hold11028`` and ``hold11031``) were ``buf_1`` hold buffers that the flow's own hold repair on
global routes inserted. They are absent from ``4_cts.odb`` and present in ``5_1_grt.odb``. Each one
stood beside its register in the central channel, at y = 762 to 1,001 um, and its only load was an
LLR output port on the north edge at y = 1,264 um, 260 to 500 um of wire away. The flow runs
repair_design on global routes before that hold repair and never after it, so detailed routing took
these nets as they were.

The final netlist also held eight unconnected ``conb_1`` cells, ``demod_1`` to ``demod_8``. The
floorplan gives each tie load a tie cell of its own, so every ``scan_out`` port had a ``conb_1`` as
its driver. The scan stitch disconnected that driver before it put in the port buffer, but removed a
tie cell only when it found one on the input of an existing buffer.

Fix
---

``flow/route_repair.tcl`` runs after global routing. It moves the buffer or inverter that drives
each output port next to the port's pin, adding it to the fence there, so that the long wire is
driven by the stage before it. It then runs repair_design with a 20% slew margin and a 20%
capacitance margin on the global-route parasitics, repeats the hold repair, repairs the nets of any
new hold buffers, legalizes and routes the changed nets incrementally. The margins cover sign-off's
extraction rules, about 11% above the flow's estimate. All 76 output ports had a single-stage
driver and were moved. The scan stitch now removes the tie cell that it disconnects from a
``scan_out`` port.

The log of the hook::

    Route repair: moved 76 output port drivers to their pins
    [INFO RSZ-0034] Found 63 slew violations.
    [INFO RSZ-0036] Found 28 capacitance violations.
    [INFO RSZ-0038] Inserted 43 buffers in 41 nets.
    [INFO RSZ-0032] Inserted 29 hold buffers.
    worst slack max 0.88
    worst slack min 0.15

Results
-------

==========================================  ==================  ==================
figure                                      before              after
==========================================  ==================  ==================
sign-off slew over 0.75 ns (ss)             16 pins, 2.03 ns    0
sign-off capacitance over Liberty (ss)      7 pins, 110.8 fF    0
sign-off electrical items                   11 of 19            19 of 19
flow max slew slack (``6_finish.rpt``)      -1.14 ns            +0.13 ns
flow max capacitance slack                  -21 fF              +11 fF
unconnected ``conb_1`` in ``6_final.v``     8                   0
setup at ss, func (sign-off)                +0.86 ns            +0.88 ns
hold at ff, func (sign-off)                 +0.11 ns            +0.13 ns
setup at ss (flow)                          +0.78 ns            +0.82 ns
hold at ff, clk (flow)                      +0.11 ns            +0.14 ns
global-route overflow (derated capacity)    30                  47
detailed route DRC                          0                   0
antenna violations                          0 (89 diodes)       0 (86 diodes)
standard cells                              30,724              31,094
cell area (um2)                             337,158             338,004
routed wire length (um)                     2,168,921           2,159,997
==========================================  ==================  ==================

Overflow is from the first global route, before any repair. It rose with the placement, which
changed with the eight tie cells, and every gcell edge over the derated capacity still has free
tracks. Placement, clocks, routing and antenna passed in sign-off.

Not passed or not run
---------------------

Sign-off's slack check fails in shift mode on recovery from ``rst_n``, by 21.2 ns at ss
(``rst_n`` to ``u_llr.head[3]``). The shift constraints give ``rst_n`` an input delay of 20 ns and
a maximum delay of 11.198 ns, which no layout can meet. The layout before fails the same check with
these constraints (-21.31 ns at ss), so the constraints need a change. The other
sign-off checks, the DRC and LVS decks, the scan flush and the equivalence check were not run on
this layout.
