Strip attempt 1: the floorplan alone
====================================

Build folders ``build/exp1`` to ``build/exp11``, RTL of commit 83bec0f, each through global
routing (``make route FLOW_DIR=build/expN FLOORPLAN_CHANNELS=...``). The first attempt kept the
RTL and the macro order and shrank the channels to the strip's outline: a core of 3,636.76 x
1,039.04 um (die 3.83 mm2) with a central channel of 144 to 164 um.

Cause and fixes
---------------

The first run stopped in global placement: the macro placer fills every gap narrower than its
notch limit with a soft blockage, which at 30 um took all the rows of the outer fences. The
region script now removes those blockages from every channel (commits 1503155 and 905240a). The estimate rows'
shared write drivers were fenced in the outer channel of the middle column, so their buses ran
along a 20 um channel to the other two columns (242% of the tracks near that fence). They are
now left to placement, which puts them in the central channel, and each bank's bus goes down its
own vertical channel (commit 905240a). One run buffered the link between a synchronizer's two
stages, and the chain stitch stopped on it: that net is now kept a bare wire.

=========  ==================================================  ========  ===========  ==========================
run        floorplan                                           overflow  edges short  hot spot
=========  ==================================================  ========  ===========  ==========================
exp1       central 144, outer 30, exclusive fences             13,231    --           central, columns 1 to 3
exp2       central 164, outer 20, vertical channels open       12,688    --           central, columns 2 and 3
exp3       as exp2, working banks in columns 2 and 3           56,849    --           whole central channel
exp5       as exp2, one region a unit group                    153,216   --           vertical channels
exp8       as exp2, shared estimate drivers free               12,531    1,752        V1
exp10      as exp8, vertical channels closed to logic          14,851    169          V1, north half
exp11      as exp10, exclusive fences                          14,803    219          V1, north half
exp9       as exp8, central 200 (die 4.09 mm2)                 4,014     0            routed, 0 DRC
=========  ==================================================  ========  ===========  ==========================

Overflow is the global router's total over the capacity derated by 20%, and edges short are the
gcell edges whose demand exceeds their physical tracks (the router's GRT-9012 line); a dash means
that line was not yet read. The base layout of commit 83bec0f had 36 and 0.

.. image:: 2026-12-22-strip-attempt-1-congestion.png

The picture (run exp8) shows the overflow in the central channel over column 2 and in V1, the
vertical channel between the two working-bank columns.

Result
------

The attempt missed. At the strip's outline the central channel over the working banks overflows
its met1 and met3 tracks by 5,000 to 7,500 each, whatever the fences and blockages. Fencing units
to their columns (exp5) pushed the top level's cells into the vertical channels and was far
worse. A 200 um channel routed (exp9), but its outer channels (19.87 um) and east channel
(16.13 um) fail the project's 20 um channel check, so it was not kept.
