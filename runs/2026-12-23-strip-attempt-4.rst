Strip attempt 4: the 3.85 mm2 strip
===================================

The fourth attempt took the released flow of commit 9e8574a (RTL of 83bec0f) to the largest
strip within the goal: a core of 3,646.42 x 1,041.76 um and a die of 3,657.46 x 1,052.64 um
(3,849,988 um2), with a central channel of 167.28 um, outer channels of 20.7 um, a 30 um west
and a 20 um east channel and vertical channels of 45.2 um. Each run went from the floorplan
through global routing (``make route FLOW_DIR=... FLOORPLAN_CHANNELS="west 30 vertical 40 east 20
south 20.7 central 167.2 north 20.7"``). The changes to the scripts that some runs needed (named
vertical-channel widths, mirrored columns, a setup margin and a slew repair after the tree, soft
blockages over the vertical channels) were local copies at first. Those of the run that routed,
S, were then made the flow's settings; the others were not kept.

Cause and fixes
---------------

At the flow's density of 0.55 the first global route left 3,341 gcell edges over their tracks,
with the tightest area at the north mouth of V2. A higher target density kept the working banks'
logic together and lowered that count to 152 at 0.70 (run F). The overflow that remained lay in
the central channel over column 2, where the butterflies sit, and in the south half of V2, which
carried the sample ports, the write bus of ``u_est0`` and the write words of ``u_work2``.

The estimate banks of a row share one write bus, but each bank's port 0 faces the vertical
channel to its west, so the bus went down V2, V3 and V4 alike. Mirroring column 3 (``u_est0`` MY,
``u_est3`` R180) turns its port 0 towards column 4, so that one copy of the bus in V3 serves two
banks and V2 keeps only the port 1 addresses. With that and a density of 0.65 the first global
route passed for the first time at this outline (run M2, 3 edges over their free tracks). Global
routing then timed the write words of bank 0 at -1.57 ns, where the repair after the tree had
left every path at +0.93 ns or better, and the repairs on global routes inserted about 2,000
cells in the crowded channel. A setup margin of 0.6 ns in the repair
after the tree (run P) and a slew repair there (runs R, R2) moved that work ahead of routing, but
every run up to R2 still stopped in the incremental route after the repairs::

    [WARNING GRT-1285] 1263 nets must cross the edge of the area from (765.9, 338.1) to
    (1656.0, 614.1) um, but at these settings the router counts 1169 tracks across it, so the
    route can't finish.
    [ERROR GRT-0232] Routing congestion too high.

The shortfall that remained after the repairs, 127 to 247 gcell edges, is less than one track in
each crowded gcell (the router's own figure is 0.6 to 0.7 tracks). Run S took R2's settings and
let global routing finish with it (``-allow_congestion``). Detailed routing then ended with 436
violations after its first pass and none after the fifth, in 82 s, and the routed repair, antenna
repair and fill left none.

===  ====================================================  =======  ========  ======  ======================  =============
run  change                                                density  overflow  short   tightest area           after repairs
===  ====================================================  =======  ========  ======  ======================  =============
A    none                                                  0.55     13,876    3,341   V2 north mouth, 427%    --
D    placement without timing                              0.55     28,915    9,135   V2 north mouth, 371%    --
C    none                                                  0.65     10,038    416     V2 north mouth, 207%    --
F    none                                                  0.70     9,173     152     V2 south half, 217%     --
E    none                                                  0.75     11,714    491     V2 south half, 177%     --
H    working banks in columns 2 and 3, sample ports below  0.65     42,529    13,828  south edge at V2, 337%  --
I    sample ports at the south mouth of V1                 0.70     34,165    14,422  V2 north mouth, 345%    --
J    V2 58 um, the other vertical channels 41.0 um         0.70     12,146    2,114   V3 north mouth, 300%    --
L    soft blockages over the vertical channels             0.70     16,407    2,649   west channel, 375%      --
L2   as L                                                  0.65     12,484    2,960   west channel, 305%      --
M    column 3 mirrored                                     0.70     14,531    5,224   V2 north mouth, 387%    --
M2   column 3 mirrored                                     0.65     9,304     3       V2 north mouth, 140%    165
N    columns 2 and 3 mirrored                              0.65     18,095    3,208   V2 north mouth, 301%    --
N3   column 3 mirrored                                     0.60     12,615    2,765   V1 south mouth, 216%    --
P    M2 and a 0.6 ns setup margin after the tree           0.65     9,332     2       V2 south mouth, 139%    247
Q    P and a hold margin of 0.05 ns                        0.65     9,115     2       V2 north mouth, 137%    221
R    P, a hold margin of 0.08 ns and a 25% slew repair     0.65     9,450     1       V2 north mouth, 139%    184
R2   P and a 25% slew repair                               0.65     9,366     1       column 2, north, 140%   127
S    R2 and global routing allowed to finish               0.65     9,366     1       column 2, north, 140%   173, routed
===  ====================================================  =======  ========  ======  ======================  =============

Overflow is the first global route's total over the capacity derated by 20%. Short counts the
gcell edges over their physical tracks in the router's last GRT-9038 line of that route, or,
where the route passed (M2 to S), the edges over their free tracks in its GRT-9016 line. After
repairs gives the edges short of free tracks after the repairs on global routes, where every such
run up to R2 stopped with GRT-0232. The strip outline's base layout, at a 205 um channel, ended its first
global route with 8,407 and none over its free tracks.

.. image:: 2026-12-23-strip-attempt-4-congestion.png

The picture (run P, after the timing repair on global routes) shows the overflow in the central
channel over column 2 and at both mouths of V2. The central channel east of column 3 stays nearly
empty, because the logic that it would take there is joined to the working banks.

Result
------

Run S routed at the 3.85 mm2 outline and became the flow (commit of this record). Its layout is
byte for byte the one that ``make final`` builds from the committed scripts. The whole sign-off
run on it passed every check except two that follow from the new outline and were then brought up
to date: the goals check, because the die-area row in ``tb/pending`` no longer failed, and the
record check, whose figures were those of the old outline::

    fail pending/die_area_um2: nothing fails under the pending row demod*:goals:die_area_um2: remove the row
    figures: die_area_um2=3.85e+06 core_area_um2=3.7987e+06 ... setup_slack_ns=0.077219 hold_slack_ns=0.12361

=======================================  ======================  ======================
figure                                   strip outline           3.85 mm2 strip (S)
=======================================  ======================  ======================
die                                      3,790.86 x 1,090.72 um  3,657.46 x 1,052.64 um
die area                                 4,134,767 um2           3,849,989 um2
central / vertical channels              205.36 / 78.58 um       167.28 / 45.23 um
first global route, derated overflow     8,407                   9,366
edges over free tracks before detailed   0                       173
router violations                        0                       0
setup slack, func, ss (sign-off)         +0.161 ns               +0.077 ns
hold slack, ff (sign-off)                +0.129 ns               +0.124 ns
wire length                              2,815,510 um            2,318,100 um
power, workload                          92.50 mW                88.94 mW
=======================================  ======================  ======================

The goal has 11 um2 to spare, so the outline can't grow by one row or one site column. Runs M2 to
R2 did not reach detailed routing, and no run before S was timed after the first global route.
