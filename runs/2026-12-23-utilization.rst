Utilization attempt: the strip at the starting utilization
==========================================================

The 3.85 mm2 strip leaves the cells 34.2% of the free core area at placement, against the
starting target of 45% (the floorplan check's tolerance is 3 points). This attempt built the
outline that the target asks for with the released flow and netlist (commit ba6f6db, the scripts
of 69ef8c6, RTL of 83bec0f), to measure whether it routes, in place of the estimate in the
review table (F2).

With ten macros of 683.1 x 416.54 um in two rows of five, the core is
``3,465.5 + 4 V`` um wide and ``874.5 + C`` um tall, where V is a vertical channel and C the
central channel, and 3.5:1 ties the two together. The only way to a smaller free area at 3.5:1 is
to narrow both: 42% needs V of 23.8 um and C of 142.8 um, and 45% needs 19.0 and 137.4, against
45.2 and 167.3 as built. Each run went from the floorplan through the tree and the first global
route, with the flow's own settings otherwise (density 0.65, column 3 mirrored, 0.6 ns setup
margin and 25% slew repair after the tree, ``-allow_congestion``)::

    make FLOW_DIR=build/u43 FLOORPLAN_CHANNELS="west 30 vertical 20 east 20 south 20.7 central 141 north 20.7" \
      build/u43/results/sky130hd/demod/base/4_cts.odb
    make FLOW_DIR=build/u43 FLOORPLAN_CHANNELS="..." --eval 'grt-only: ; $(FLOW) do-5_1_grt' grt-only

and the same for u45 with ``vertical 15`` and ``central 136``. The utilization is the floorplan
check's (``make check-floorplan`` on each run's placement), the routing figures are the global
router's lines after its first route (GRT-9038, GRT-9012, GRT-9011), and slack is the flow's at ss
after the tree and after the repairs on global routes.

===================================  ======================  ======================  ======================
figure                               as built (strip 4, S)   u43                     u45
===================================  ======================  ======================  ======================
die                                  3,657.46 x 1,052.64 um  3,571.90 x 1,028.16 um  3,552.58 x 1,022.72 um
die area                             3,849,989 um2           3,672,485 um2           3,633,295 um2
central / vertical channels          167.28 / 45.23 um       142.80 / 23.84 um       137.36 / 19.01 um
utilization at placement             34.2%                   42.0% (passes)          45.1% (passes)
setup slack after the tree           +0.88 ns                +0.88 ns                +0.72 ns
first global route, derated          9,366                   46,338                  58,217
edges short of free tracks           1                       15,278                  20,934
tightest area                        140%, column 2          477%, V2 at the centre  349%, V1 at north end
edges short after the repairs        151                     34,866                  71,129
setup slack after the repairs        -0.12 ns                -7.56 ns                -11.38 ns
===================================  ======================  ======================  ======================

.. image:: 2026-12-23-utilization-congestion.png

The picture (run u43, the router's congestion report after its first route, drawn by
``scripts/congestion_picture.py``) shows the central channel over its tracks from column 1 to
column 4, and V1, V2 and V4 over their tracks from end to end. A vertical channel of 23.8 um
keeps 13.8 um for cells between the macros' 5 um keep-outs, yet the estimate banks' write buses,
the bank ports' address and data nets and the nets of the south and north pins still cross it.
At the built 45.2 um the first route left one edge short.

Result
------

Both outlines pass the utilization check and fail global routing: their first routes left 15,278
and 20,934 gcell edges short of free tracks against 1 as built, and 34,866 and 71,129 after the
repairs against 151, with setup 7.6 and 11.4 ns short, so neither went on to detailed routing. With this
netlist (244,000 um2 synthesized, half the plan's figure) the starting utilization and the 3.5:1
strip cannot both hold: the channels that carry the wires set the free area, not the cells. The
utilization stays open in ``tb/pending`` with the built figure of 34.2%, and the release goes on
from the 3.85 mm2 layout. Neither run's settings were kept.
