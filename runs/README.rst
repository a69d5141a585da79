Layout runs
===========

Each row is a run that decided something. Runs before the FIFO placement record came from the
first synthesized netlist. Placement WNS and TNS are from the flow's report after detailed
placement, with ideal clocks. Hold is the flow's figure after the tree and its repair, with a
0.15 ns margin. Overflow is the global router's total over the capacity derated by 20%. Timing is
at ss, with the SRAMs' typical view derated by 10%, so every figure is an estimate until sign-off.

==================  ===============  ============  ========  ========  =========  ========  ===  ==================
run                 record           stage         WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  utilization
==================  ===============  ============  ========  ========  =========  ========  ===  ==================
run (plan, fenced)  plan floorplan   global route  0.00      0.00      +0.15      80,869    --   23.8% at floorplan
nofence             plan floorplan   global route  0.00      0.00      +0.15      67,222    --   23.8% at floorplan
b1                  central channel  global route  -3.05     -301.88   +0.15      152,189   --   28.6% at floorplan
a2                  central channel  global route  -1.73     -86.29    +0.15      125,510   --   28.6% at floorplan
b2                  central channel  global route  -3.41     -386.24   +0.15      139,113   --   28.6% at floorplan
a5                  central channel  global route  -1.89     -134.33   +0.15      32,810    --   16.0% at floorplan
b5                  central channel  global route  -1.24     -67.86    +0.15      44,884    --   16.0% at floorplan
a7                  central channel  global route  -1.79     -24.24    +0.15      14,703    --   12.1% at floorplan
b8                  central channel  global route  -1.46     -43.68    +0.15      20,515    --   12.1% at floorplan
a8                  central channel  global route  -6.15     -870.67   +0.15      7,905     --   10.5% at floorplan
a9                  central channel  global route  0.00      0.00      +0.15      13,436    --   10.5% at floorplan
committed           FIFO placement   routed        -3.86     -6.44     +0.15      2,086     0    13.2%
c1                  FIFO placement   global route  -0.88     -0.88     +0.15      5,499     --   --
c2                  FIFO placement   global route  0.00      0.00      +0.15      30        --   --
make final          final run        GDS           0.00      0.00      +0.15      30        0    12.7%
port slew           port slew        GDS           0.00      0.00      +0.15      47        0    12.7%
macro clock         macro clock      GDS           0.00      0.00      +0.15      36        0    12.8%
bank ports (old)    bank interface   global route  0.00      0.00      --         15,768    --   --
bank ports (new)    bank interface   global route  -0.10     -0.10     --         31,574    --   --
==================  ===============  ============  ========  ========  =========  ========  ===  ==================

Records:

- ``2026-12-22-plan-floorplan-overflow.rst``: the plan's floorplan does not route.
- ``2026-12-22-central-channel.rst``: channel widths and bank columns.
- ``2026-12-22-fifo-placement.rst``: the LLR queue and sample FIFO leave the outer channels.
- ``2026-12-22-final-run.rst``: the run of ``make place``, ``make route`` and ``make final``.
- ``2026-12-22-port-slew.rst``: repair of the output port nets after global routing, and the scan
  tie cells.
- ``2026-12-22-macro-clock.rst``: delay after each SRAM clock gate, so that the SRAM clock pins
  arrive with the registers.
- ``2026-12-22-bank-interface.rst``: one bus a working-bank port and the estimate read chain, at
  the strip outline.

A dash means the run did not reach that stage. The pictures come from the run of ``make route``
in ``build/flow`` with the flow of the commit that adds this record.

Sign-off runs:

==========  =================  ==============  ============  ==========  ==========================================
commit      record             verdict         setup ss      hold ff     failed checks
==========  =================  ==============  ============  ==========  ==========================================
038ca54     signoff first      SIGNOFF FAIL    +0.863 ns     +0.108 ns   structure, crossings, electrical, slack, record
0a27de9     signoff pass       SIGNOFF PASS    +0.881 ns     +0.131 ns   none
83bec0f     signoff pass       SIGNOFF PASS    +0.915 ns     +0.136 ns   none
==========  =================  ==============  ============  ==========  ==========================================

- ``2026-12-22-signoff-first.rst``: the first whole sign-off run and its five failures.
- ``2026-12-22-signoff-pass.rst``: the whole run that passes, recorded in ``signoff.csv``.
