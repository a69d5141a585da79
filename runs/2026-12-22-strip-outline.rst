Strip outline
=============

After the three attempts at 3.85 mm2 had missed (records Strip attempt 1 to 3), the smallest
strip that routes was searched with the RTL of 83bec0f and the flow of attempt 1: a 3.5:1 core,
outer channels of 20.7 um (20 um after the macros snap to the tracks), a 30 um west and a 20 um
east channel, and the central channel as the variable (build folders ``k205`` to ``k220``,
``g1`` to ``g4``, ``f195a`` to ``f200b``). The first central channel that routed with every
channel at least 20 um wide was 205 um; 210 to 220 um failed again in global routing, so the
margin is small and the result is not monotonic. That floorplan is now the flow's setting.

Clock tree
----------

On the shorter strip the tree builder's mean register arrival at ss rose from 4.25 to 4.99 ns
(estimate after the tree), because, unbounded, it spends skew on data paths, and the SRAM pins
then needed 54 delay cells. Bounding the skew at 0.3 ns gave 4.09 ns, but one port register
stood 0.59 ns from the mean (sign-off's limit is 0.5 ns). At 0.2 ns, with a sink slew bound of
0.2 ns, the arrival is 3.98 ns and every limit holds. Two more faults came out of the sign-off
runs on the way:

* The port 0 fences held the SRAM write-port clock gates, so the write clock of ``u_work3``
  arrived 1.0 ns after the registers' mean and the own clock report failed (1.72 ns of skew over
  registers and SRAM pins against 1.12 ns). The gates are now left to placement.
* Detailed routing detoured long nets round the crowded channel over the working banks, and 105
  pins broke the 0.75 ns slew limit at ss after extraction. A routed repair on extracted
  parasitics now follows detailed routing, then antenna diodes with a 10% margin (one net stood
  at a ratio of exactly 400), and nets within 10% of the slew limit are split by a buffer in the
  channel halfway along them. A buffer placed over a macro was pushed to the fence's edge and
  made its net longer, so the split point is moved into the nearer channel and the buffer joins
  the fence there.

Results
-------

The whole sign-off run ``signoff run signoff/demod.toml --record`` on the layout of commit
8c92bdc (flow of that commit, RTL of 83bec0f)::

    SIGNOFF OPEN demod (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  goals        1 of 2 items passed

==============================  ======================  ======================
figure                          83bec0f (wide strip)    strip outline
==============================  ======================  ======================
die                             4,399.90 x 1,264.80 um  3,790.86 x 1,090.72 um
die area                        5,564,990 um2           4,134,767 um2
central / vertical channels     300.84 / 223.34 um      205.36 / 78.58 um
global route, derated overflow  36                      8,837
gcell edges over their tracks   0                       99
router violations, DRC, LVS     0, 0, clean             0, 0, clean
setup slack, func, ss           +0.915 ns               +0.161 ns
hold slack, ff                  +0.136 ns               +0.129 ns
clock latency, clk, ss          4.25 ns                 4.09 ns
register skew (sign-off)        0.52 ns                 0.49 ns
port register skew              0.159 ns                0.264 ns
placed cells                    31,524                  34,986
wire length                     2,168,921 um            2,815,510 um
power, workload                 87.10 mW                92.50 mW
static IR drop                  0.47%                   0.53% (9.5 mV)
utilization (own check)         12.2%                   27.0%
==============================  ======================  ======================

.. image:: 2026-12-22-strip-outline-congestion.png

The picture shows the global route's overflow over the derated capacity (run of commit 8c92bdc): it lies in the central
channel over column 2 and at the mouths of V1, where the working banks' logic meets, while
columns 3 to 5 are nearly empty. The own checks on the same layout (floorplan, channels,
regions, clock report, four-state and scan flush) pass, with utilization open. The clock report
gives 3.81 ns of mean register arrival at ss, 0.60 ns of skew over the registers and 0.66 ns over
registers and SRAM pins.

The die stays 7.4% over the goal, which stands in ``tb/pending`` with its figure and cause.
The setup margin at ss fell from 0.92 to 0.16 ns, most of it in the repair of the detoured nets.
