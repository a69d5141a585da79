Plan floorplan overflow
=======================

Build folders ``build/layout/run``, ``build/layout/flatadj`` and ``build/layout/nofence``, from the
first synthesized netlist, with the floorplan of the plan: a 3,746 x 1,072 um core, a 117 um
central channel, 55 um vertical channels and 61 um outer channels.

Failure
-------

Global routing stopped with GRT-0116 in every variant::

    Total           947267        557802           58.89%            19 / 38 / 80869
    [ERROR GRT-0116] Global routing finished with congestion.

The fenced run put the host estimator, tracker and sample input in the south channel and the LLR
queue, sequencer and transform control in the north channel, as the plan's region table says.
Without fences the overflow fell to 67,222 but stayed far from routable.

Diagnosis
---------

The macros block met1 to met4, so an east-west wire can pass a column only in the central or an
outer channel. About 1,000 nets cross between the butterflies and the equalizer, and a 117 um
channel has about 340 met1 and 170 met3 tracks. Moving units into the outer channels did not help,
because their buses then ran through the 55 um vertical channels.

Fix
---

The channels were sized by the east-west wire count instead of by cell area: the central channel
grew to 300 um and the outer channels to 60 um, and the vertical channels took what the 3.5:1
aspect ratio left. Only the port 0 registers and the FIFO storage stayed in the outer channels.

======================  =============  =============
figure                  fenced plan    no fences
======================  =============  =============
core (um)               3,746 x 1,072  3,746 x 1,072
global route overflow   80,869         67,222
setup after tree (ns)   +0.79          +0.81
hold after tree (ns)    +0.15          +0.15
======================  =============  =============

Detailed routing was not run.
