First whole sign-off run
========================

The whole sign-off (``signoff run signoff/demod.toml``, both modes, ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95) on the design and layout of commit 038ca54, the routed run of the
final run record. Verdict: SIGNOFF FAIL, 25 checks passed, five failed, four not applicable. The
run took 21 minutes, of which the DRC deck took 20.

Failures
--------

Structure, one unread input::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]

An AHB-Lite slave answers IDLE like BUSY and SEQ like NONSEQ, so only ``htrans[1]`` decides
whether a transfer starts. The input is listed under ``[[allow]]`` with that reason.

Crossings, none listed yet::

    fail unlisted/func: 763 crossings with no [[crossing]] entry: u_ahb.req (hclk) to
    u_regs.u_req_sync.first_stage (clk), u_ahb.req_addr[9] (hclk) to u_regs.u_restart_gate...

The handshake levels and the core's initialization-done level are listed as synchronizers, and
the hold registers that they qualify (request address, data and direction, read data) as
qualified crossings.

Electrical, at every corner in both modes::

    fail slew/func/ss_100C_1v60: 16 pins over; worst llr_first 2.03 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 7 pins over; worst hold11028/X 110.8 fF (at most 81.49)

The port slew record gives the cause (hold buffers inserted after global routing drove long
port nets) and the fix.

Slack, removal in shift mode only::

    fail removal/shift/ss_100C_1v60: -0.74752 ns (at least 0), rst_n to
    u_reset.first_stage$_DFF_PN0_/RESET_B; 2 of 694 endpoints miss

With ``test_mode`` high, ``rst_n`` reaches the reset synchronizer straight from its pin while
the clock arrives through about 4.7 ns of tree. The tester holds ``rst_n`` inactive while it
shifts, so ``constraints/shift.sdc`` now holds it constant. A first fix that bounded it as
asynchronous could not hold with the tester's 20 ns input delay and was replaced.

Record: ``runs/signoff.csv`` did not exist yet.

Passed
------

Lock, design, size, equivalence, bench (11 runs), antenna, grid, placement, macros, parasitics,
corners, coverage, constrained, exceptions, clocks, sdc, routing, gate simulation (22 items),
power, mutants, RTL comparison, IR drop, LVS (10 items), DRC (3 items) and goals.

==========================  ===========================================
figure                      value
==========================  ===========================================
setup slack, func, ss       +0.863 ns
hold slack, func, ff        +0.108 ns
clock latency (clk, ss)     4.66 ns
clock skew (ports)          0.262 ns
power (workload)            86.5 mW, of which the SRAMs 63.9 mW
IR drop                     0.464% (8.35 mV)
coverage                    99.8% of lines, 99.1% of branches
mutants                     93.3% of 30, 85.0% of 20 in control logic
DRC, LVS, router markers    0, pass, 0
placed cells                30,724
==========================  ===========================================

Not checked inside the SRAMs, which are the kit's black boxes. Density rules were not run. The
SRAMs have a typical view only, so every timing and power figure that involves them is an
estimate with their 10% derate.
