Whole sign-off, SIGNOFF PASS
============================

The whole sign-off (``signoff run signoff/demod.toml --record``, modes func and shift at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95) on commit 0a27de9 and the layout that
``make final`` built from it, in ``build/flow``. It took 17 minutes, 10 of them in DRC. The figures
went to ``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What changed since the first whole run (its record gives the failures): ``htrans[0]`` is allowed
as an unread input with its reason, the clk/hclk crossings are listed, the port nets are repaired
after global routing, ``rst_n`` is a constant in shift mode, and the bench catches two more mutants.

==========================  ====================  ====================
figure                      first run (038ca54)   this run (0a27de9)
==========================  ====================  ====================
failed checks               5                     0
setup slack, func, ss       +0.863 ns             +0.881 ns
hold slack, func, ff        +0.108 ns             +0.131 ns
hold slack, shift, ss       -0.748 ns (removal)   +0.524 ns
slew and capacitance        23 pins over          0
clock latency (clk, ss)     4.66 ns               4.24 ns
port register skew          0.262 ns              0.167 ns
power (workload)            86.5 mW               86.96 mW
IR drop, VDD and VSS        0.46%                 0.46% and 0.47%
mutants, all and control    93.3% and 85.0%       100% and 85.0%
placed cells                30,724                31,094
DRC, LVS                    0, clean              0, clean
==========================  ====================  ====================

The notes of the run say what it left out: the inside of the SRAMs (the kit's black boxes),
density rules, glitch power, the shift mode in the crossing search, and the SRAM input antennas
(the kit's LEF has no antenna gate area; the configuration now names the layout's own copy, which
has it, and the next run checks them). The three remaining mutant survivors are bit 21 of the
``SYMBOLS`` counter, which no short run reaches, and two registers without reset
(``u_work_ports.write_select``, ``u_seq.he_start``) whose lost reset shows only from a start that
is not all zeros.

The project's own checks on the same build (``make check-floorplan check-regions check-channels
check-clocks xstate scan-check``): floorplan, regions, channels, four-state and scan pass; the
floorplan check keeps utilization (12.2%) open and the clock report keeps the macro clock skew
(1.90 ns at ss against 1.12 ns) open, both listed in ``signoff/pending``.

Rerun after the macro clock balance
-----------------------------------

The same whole run (``--record``) on commit 83bec0f, whose layout adds the macro clock
balance of the macro clock record, gives SIGNOFF PASS again, 29 checks passed, and its figures
replace the earlier ones in ``runs/signoff.csv``:

==========================  ====================  ====================
figure                      0a27de9               83bec0f
==========================  ====================  ====================
setup slack, func, ss       +0.881 ns             +0.915 ns
setup slack, shift, ss      +4.211 ns             +4.279 ns
hold slack, func, ff        +0.131 ns             +0.136 ns
clock latency (clk, ss)     4.24 ns               4.25 ns
port register skew          0.167 ns              0.159 ns
power (workload)            86.96 mW              87.10 mW
IR drop, VDD and VSS        0.46% and 0.47%       0.46% and 0.47%
placed cells                31,094                31,524
DRC, LVS                    0, clean              0, clean
==========================  ====================  ====================

The own checks on this build all pass but utilization, which stays open (12.2%). The clock
report gives 0.573 ns of skew over registers and SRAM pins at ss and 0.307 ns at ff.
