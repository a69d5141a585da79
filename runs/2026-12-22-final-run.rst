Final run
=========

Build folder ``build/flow``, from the flow of the commit that adds this record: ``make place``,
``make route``, then ``make final``. The same settings in a copy of the checkout with an empty
``build`` folder ran ``make place`` (synthesis, floorplan, global placement, the placement check and
the placed DEF and netlist) in 34 s.

Results
-------

The final report of the flow (``6_finish.rpt``, extracted parasitics)::

    wns max 0.00
    worst slack max 0.78                      (ss, setup)
    Path Group: clk   Corner: fast   0.11   slack (MET)   (hold)
    Design area 3225038 um^2 59% utilization.

=============================  ====================================
figure                         value
=============================  ====================================
setup at ss                    +0.78 ns worst, TNS 0
hold at ff                     +0.11 ns (clk), +0.15 ns (hclk)
detailed route DRC             0
antenna violations             0 (89 diodes)
routed wire length             2,168,921 um, 259,101 vias
standard cells                 30,724, 337,158 um2 (fill and taps left out)
utilization                    12.7% of the area the macros leave free
=============================  ====================================

The flow's 59% counts the macros. The 45% target is missed because the netlist is half the
planned size while the channels are sized by their east-west wires.

The placement check (``make check-place``) passed on ``3_3_place_gp.odb``: no pattern of the
constraints matches nothing, no endpoint is unconstrained, the ten macros are legal, and every
supply pin is on its net. It was seen to fail on a copy of the constraints with a missing port
delay and a query of a port that does not exist, and on a copy of the database with a macro moved
off the grid into its neighbour's halo and a cell's supply pins disconnected. The grid connectivity
part of the check (``check_power_grid``) was not seen to fail.

Not run: the sign-off command, the early sign-off run on the placed DEF, the DRC and LVS decks on
the GDS, and the equivalence check of the placed netlist.

Pictures
--------

``2026-12-22-fifo-placement-placed.png`` shows the placement (macros, fences and met5 straps; at
this scale the cells are too small to see). ``2026-12-22-fifo-placement-congestion.png`` shows the
29 gcell edges over the derated capacity after global routing, all with free tracks, drawn by
``scripts/congestion_picture.py`` from the router's congestion report. No routed picture was made.
