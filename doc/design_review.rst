=============================
Brambling-DEMOD design review
=============================

The plan of Brambling-DEMOD was reviewed before design work by reviewers who
had no part in it and had only the statement of work and the plan. They
worked concrete cases through it, recomputed its budgets and reported only
faults that they could show. Findings D1 to D14 come from that review, R1 to
R6 from a second review of the revised plan, and R7 from the design team.
R8 to R14 are weaknesses that the reference model showed in the arithmetic,
and F1 and F2 came from the layout runs, which changed the floorplan. S1 to
S10 come from a review of the specification's floorplan, clocking and power
grid sections as revised for the strip outline, by a reviewer who had only
the statement of work and the specification. T1 to T10 come from the same
kind of review of the sections as revised for the 3.85 mm² strip. C1 to C8
come from a review of the Clocking section as first written for the designed
``clk`` distribution, before its scripts, by a reviewer who had only the
statement of work and the specification. *Brambling-DEMOD specification* and
*Brambling-DEMOD ports and registers* contain every fix below.

A finding is closed when the test or run that covers it has passed, and the
status names that run. Runs marked f19f1da are the eleven testbench runs of
the sign-off bench at that commit. The final run is the layout run recorded
under ``runs/``, and timing from it is an estimate, because the SRAMs have a
typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 28 14 14

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - D1
     - Every transform halved at each stage, so the inverse transform
       returned the digital replica 256 times too small. A subcarrier
       received at 518 LSB came back at about 2 LSB, and passes 1 to 3
       removed almost nothing.
     - high
     - Only the forward transforms scale by one half a stage. The inverse
       transform does not scale and saturates.
     - amplitude test, model error sums falling pass over pass
     - closed by the amplitude runs (f19f1da) and the model check of falling error sums
   * - D2
     - Measured from last sample to ``llr_last`` under saturated input, the
       symbol time included a whole symbol of waiting (about 12,700 cycles
       against 8,100), although the block keeps up.
     - high
     - ``symbol_cycles`` is the largest interval between consecutive
       ``llr_last`` beats with saturated input and ``llr_ready`` high.
       ``symbol_latency`` at the nominal rate is reported apart.
     - workload and nominal runs
     - closed by the workload run (6,704 cycles) and the nominal run (6,700 cycles), f19f1da
   * - D3
     - With the east column flush against the core edge, the port 1
       address pins on the macros' east edges could not be reached.
     - high
     - Every macro edge faces a channel. A 20 um east channel was added,
       and the vertical channels count the port 1 address pins.
     - floorplan check of pin clearance, global route without overflow
     - closed by the final run, with every macro pin facing a channel of 20 um or more and 0 DRC
   * - D4
     - The central channel held about 84% of the logic in 49% of the free
       area, a local density near 77%.
     - high
     - Outer channels 60 um, central channel 116 um, and logic assigned by
       region with no region above 60% at the start. That floorplan did not
       route (F1), and the built one spreads the logic over a 300.84 um
       central channel.
     - region density after global placement, first congestion map
     - closed by the final run, densest span 48.0% after global placement
   * - D5
     - An AHB transfer waiting when ``rst_n`` asserted stalled the bus for
       at least 290 wait states and then completed with OKAY on freshly
       reset registers.
     - high
     - Four-phase level handshake. While the core is not ready every
       transfer, a waiting one included, ends with ERROR. The core's
       request synchronizer resets to busy.
     - core_reset and reset_sweep runs
     - closed by the core_reset and reset_sweep runs (f19f1da)
   * - D6
     - ``hresetn`` in the cycle after the core synchronized a request let
       the core write cleared address and data (0 into ``CONTROL``). After
       a short pulse a stale acknowledge was missed by about 5.5 ns.
     - high
     - Address, data and direction hold registers have no reset. A write in
       flight may or may not take effect, as specified. The fabric's
       acknowledge synchronizer resets to busy.
     - fabric_reset and reset_sweep runs
     - closed by the fabric_reset and reset_sweep runs (f19f1da)
   * - D7
     - The first late change gated the tracker's word write, but a word
       holds two subcarriers that can need different answers, and holding
       the slot also froze its audio history.
     - high
     - The change keeps the stored coefficient per subcarrier by clearing
       that half's bits of the bank's byte mask, counts 0 to 2 skips a word
       and holds estimate words only, so history words are still written.
     - test of the first change on the patched testbench
     - closed by the ``tracker_hold`` run of the patched testbench (eb6b958)
   * - D8
     - A bank function fixed for the butterflies alone put the equalizer's
       two reads, and the host estimator's, in one bank, doubling those
       steps to about 8,900 cycles a symbol.
     - medium
     - Bank of an element is the index's parity function XORed with a
       constant for each array.
     - bank map unit test
     - closed by the bank map unit test and ``symbol_cycles`` of 6,704
   * - D9
     - Initialization over one write bus a row took 544 cycles,
       because one row address mixed estimate and history words.
     - medium
     - Rows are ``u_est0`` to ``u_est2`` and ``u_est3`` to ``u_est5``, so
       each row address holds one kind. Initialization takes 512 cycles and
       a slot restart 16.
     - core_reset run, ``smp_ready`` timing and first access
     - closed by the core_reset run (f19f1da)
   * - D10
     - The error sums read over AHB were the running accumulators, mid-update
       42% of the time at the nominal rate, so a read could mix two
       symbols.
     - medium
     - Four working accumulators, copied together with the slot when pass 3
       ends.
     - snapshot run
     - closed by the snapshot run (f19f1da)
   * - D11
     - A core reset during a symbol's LLR beats ended it without
       ``llr_last``, and the decoder could not find the next symbol's start.
     - medium
     - ``llr_first`` added. The truncated symbol is specified.
     - core_reset run, reset in an LLR burst
     - closed by the core_reset run (f19f1da)
   * - D12
     - The stage budget of 9.5 ns took 0.55 ns clock-to-output and 0.3 ns
       setup, against about 0.7 ns each for scan flops at ss, and left out
       the clock tree derate. The port budgets left out uncertainty and flop
       overhead.
     - medium
     - About 8.7 ns a stage, ports 5.3, 4.9 and 9.2 ns. A stage above 8.5 ns
       at placement is split in the RTL.
     - placed timing at ss with scan flops, clock gates and OCV
     - closed by the final run (placement WNS 0) and by the whole sign-off
       run (0a27de9): setup +0.881 ns at ss, hold met in every mode and corner
   * - D13
     - An added pipeline stage was said to cost 64 cycles a transform. It
       costs 8 a transform, 64 a symbol.
     - low
     - Text corrected.
     - none needed
     - closed
   * - D14
     - The sizing table added to 35,500, not the 35,000 it stated.
     - low
     - Text corrected.
     - first synthesis, cells by unit
     - closed by the synthesized count by unit in the specification, section Sizing
   * - R1
     - The re-encoder rebuilt the digital replica without the channel, so
       subtracting it could worsen the host estimate. A subcarrier halved
       and turned by 90 degrees left 1.12 P after subtraction, against
       0.5 P without.
     - high
     - The slicer works on Yh times conj(G) with thresholds scaled by the
       squared magnitude of G, and the re-encoder multiplies each decision
       by G before the inverse transform.
     - amplitude test with a channel of gain and rotation, error sums
       falling pass over pass
     - closed by the model check of the inverse amplitude and the bit-exact bench runs (f19f1da)
   * - R2
     - A host filter looking only backwards delayed the audio by 15 samples,
       116 degrees at 1 kHz, which left 1.7 times the sideband.
     - high
     - Centred 29-tap window, 14 samples each side. Sample m goes to index
       (m − 14) mod 256, samples 256 to 269 give the look-ahead and the
       slot's history the look-behind.
     - model check that a 1 kHz tone is cancelled, testbench vectors
     - closed by the model check (72.4 dB below the tone) and the bit-exact bench runs (f19f1da)
   * - R3
     - An AHB write in the first cycle after ``hresetn`` rose was lost with
       OKAY, because an internal synchronizer still held the port in reset.
     - high
     - ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite
       requires, and is used directly, timed by recovery and removal.
     - fabric_reset run, first-cycle write
     - closed by the first-cycle write of the fabric_reset run (f19f1da)
   * - R4
     - ``rst_n`` cleared the core-ready flag asynchronously while ``hclk``
       logic used it.
     - high
     - The core's initialization-done level reaches the fabric through two
       ``hclk`` flops reset by ``hresetn`` only.
     - core_reset and reset_sweep runs, crossing check
     - closed by the core_reset and reset_sweep runs and by the crossing check of the whole sign-off run (0a27de9), which finds the level in a two-flop synchronizer
   * - R5
     - A slot restart while that slot's symbol was in process was undone or
       corrupted the estimates.
     - medium
     - One pending bit a slot, applied between symbols. A symbol in process
       finishes with the old estimates.
     - restart run
     - closed by the restart run (f19f1da)
   * - R6
     - Software could read error sums of two symbols in one multi-word read.
     - medium
     - ``CONTROL.HOLD`` stops the copy, and ``ERR_SLOT`` carries a sequence
       number.
     - snapshot run
     - closed by the snapshot run (f19f1da)
   * - R7
     - The centred window reads only history samples 16 to 29, so the
       30-sample history is larger than it needs.
     - low
     - None. The statement of work asks for 30 samples, and they are kept.
     - none needed
     - closed
   * - R8
     - Every estimate starts at 1 + 0j without training. A channel of gain
       0.5 at 40 degrees across the 64-QAM band gives 29% wrong decisions,
       and the tracker cannot recover from them.
     - high
     - None in this design, which has no training symbols. The limit is
       stated in the specification, and the stimulus keeps the 64-QAM band
       within 2% and 2 degrees of 1 + 0j.
     - reference model, generator check
     - open
   * - R9
     - At a slot's first symbol after reset or restart the history is empty.
       Under a steady 10,000 LSB carrier the host estimate of samples 0 to
       13 is short by up to 4,828 LSB, and 5 QPSK decisions are wrong.
     - low
     - Proposed: a history-valid flag a slot, and samples 242 to 255 of the
       current symbol in place of an empty history. Until then the stimulus
       raises each carrier over its first symbol.
     - reference model
     - open
   * - R10
     - The 29-tap window has a gain of 0.473 at 1 kHz, so a 1 kHz tone is
       cancelled by 5.6 dB. More than 20 dB is reached only below about
       400 Hz.
     - high
     - None yet. The passband is stated as a limit, and the stimulus uses
       tones of 60 to 170 Hz.
     - reference model
     - open
   * - R11
     - QPSK LLRs take the same shift (``>>> 3``) as 64-QAM, and 92% to 100%
       of them are at full scale (7 or −8), a symbol of the workload case
       (91.5% at least). With changes 1 and 2 it is 95.1% to 100%, 1,757 of
       1,792 in all.
     - medium
     - Change 3 (``demod_eco3``) shifts QPSK LLRs by 5 with rounding,
       ``sat4((x + 16) >>> 5)``, and leaves 64-QAM LLRs as they are. On
       the workload case 58 of 1,792 QPSK LLRs (3.2%, 0% to 10.3% a
       symbol) are then at full scale, all in slot 17, whose channel gain
       reaches 1.5. The figures are from ``model/llr_scale.py`` in the
       sources that ``eco/apply.sh eco3`` gives at 1a45d27.
     - model check LLR scale, ``model/llr_scale.py``, bench runs of
       ``demod_eco3``
     - closed in ``demod_eco3`` by the sign-off run of change 3's layout
       of e6d6646 (record Change 3): the model check and the bench pass,
       its new case having failed on revision 2, and its layout in metal
       alone, on 36 spares, is proved equal to its RTL and signs off; on
       the base of release 1.5 the layout misses the slew limit at 36 pins
       (record Change 3 on the new base)
   * - R12
     - The tracker's rounding after ``>>> 12`` leaves a dead zone, so QPSK
       estimates settle up to 4 LSB away from the channel.
     - low
     - Proposed: a shift of 10, which narrows the error to 1 LSB.
     - reference model
     - open
   * - R13
     - The 29-tap window passes bins 1 and 255 (gain 0.98) and bins 2 and
       254 (gain 0.92). With independent QPSK points there, eight slots of
       three symbols inside every other limit give 11 to 28 wrong decisions
       on these bins in 24 symbols, nearly all on bins 1 and 255. A wrong
       decision enters the host estimate, and the later passes keep it.
     - medium
     - None in this design. The limit is stated in the specification, and
       the stimulus sends every QPSK point with its complementary partner,
       whose in-phase part cancels.
     - reference model
     - open
   * - R14
     - With the first later change, a flat fade of 1% a symbol from 1 + 0j
       to 0.8 after acquisition first reaches 24 skips at the 14th to 16th
       symbol. The 64-QAM estimates then stay near 0.95, and 9 to 23 of the
       50 64-QAM subcarriers are decided wrongly in each of eight symbols at
       0.8, against none without the change. A restart does not recover the
       slot, because 0.8 lies outside the bound of R8.
     - medium
     - None. The hold after 24 skips is the rule of the statement of work.
       The limit is stated in the specification for every revision that
       carries the first later change.
     - reference model
     - open
   * - F1
     - The plan's floorplan (3,746 um by 1,069 um, 116 um central channel,
       55 um vertical channels) overflowed global routing by 80,869 with the
       first synthesized netlist, and by 67,222 without fences. The macros
       block met1 to met4, so east-west wires have only met1 and met3 in the
       horizontal channels.
     - high
     - The central channel is sized by the east-west wire count
       (300.84 um). The outer channels hold only each bank's write
       registers, and all other logic moved to the central channel. The
       vertical channels take what 3.5:1 leaves (223.34 um).
     - run records Plan floorplan overflow, Central channel and bank
       columns, FIFO placement
     - closed by the final run, with no edge over its physical tracks (30 over the
       capacity derated by 20%), 0 DRC; the strip outline reopened the
       channel sizes (S1)
   * - F2
     - With 244,000 um² of synthesized cells, 45% starting utilization and
       3.5:1 cannot both hold. On the wide strip the cells filled 12.7% of
       the free area; on the 3.85 mm² strip they fill 34.2%. At 3.5:1 a
       smaller free area narrows the central and the vertical channels
       together: the outlines at 42.0% and 45.1% (central channels of 142.8
       and 137.4 um, vertical ones of 23.8 and 19.0 um) left 15,278 and
       20,934 gcell edges short of free tracks at their first global
       route, against 1 as built.
     - medium
     - None in the floorplan, because the channels are set by their wires.
       The miss is listed with its figure and cause in ``tb/pending``.
     - final run, floorplan check, run record Utilization attempt
     - open
   * - S1
     - The strip is justified by "overflow of 5,000 to 25,000 at 162 um"
       while the kept 205 um floorplan has 7,789 on the same measure, and the
       3.85 mm² limit allows a 167 um channel, not 162. One butterfly, which
       halves the crossbar, was not tried.
     - high
     - The criterion is stated as gcell edges over their physical tracks
       and detailed-routing violations, not the derated overflow. A 167 um
       channel was run twice and failed global routing (26,320 and 13,014,
       up to 5,207 edges over their tracks). With the released flow, a
       mirrored column 3, a placement density of 0.65 and a setup margin
       and slew repair after the tree, its global route ends 173 edges
       short of free tracks, and detailed routing clears them with no
       violation. That 167.28 um channel is now the floorplan (die
       3,849,989 um²). One butterfly takes about 10,900 cycles a symbol,
       over the 8,100 of the locked goal, so it was not tried.
     - records Strip attempt 1 to 4, Strip outline
     - closed by the sign-off run of the 3.85 mm² strip
   * - S2
     - The column 1 and 2 spans hold about 95,000 um² at 27% and 37%, so
       part of the working-bank logic sits east of column 2.
     - medium
     - Confirmed by the placement pictures. Hard regions a unit group pushed
       the top level's cells into the vertical channels and overflowed
       153,216; the placer offers no soft guide (record Strip attempt 1).
     - record Strip attempt 1
     - open, a limit of the placer as used
   * - S3
     - The macros' snap to the tracks narrows the central channel below the
       205 um named as the smallest that routed, and the stated widths are
       not the placed ones.
     - medium
     - The specification gives the placed outer widths and the central
       channel's loss to the snap. The floorplan that routed is the one
       built, snap included.
     - record Strip outline
     - closed by the sign-off run of the strip outline
   * - S4
     - The met4 pitch does not divide the column pitch, so the pattern
       drifts from the channels' centres and may leave an end channel's rows
       without a strap.
     - medium
     - The specification describes the drift. Every vertical channel holds a
       pair, and sign-off's grid check finds every rail joined.
     - sign-off grid check
     - closed by the sign-off run of the strip outline
   * - S5
     - The quoted static IR result was for the old grid.
     - medium
     - Rerun: 9.5 mV (0.53%) with the supply fed at the 40 strap ends of
       each net.
     - sign-off ir
     - closed by the sign-off run of the strip outline
   * - S6
     - The Results and RTL freeze sections still described the old outline.
     - medium
     - Both sections give the figures of the strip outline's sign-off run.
     - record Strip outline
     - closed
   * - S7
     - 0.3 ns of skew plus 5% OCV on a 4.09 ns tree leaves no margin in the
       8.5 ns stage split rule.
     - medium
     - The skew bound is now 0.2 ns. Setup is met at ss with extracted
       parasitics, derates and uncertainty (+0.161 ns); no RTL stage is
       split after placement any more, since the RTL is frozen.
     - sign-off slack
     - closed by the sign-off run of the strip outline
   * - S8
     - The claim that macro pins fall on the routing grid is false for the
       met4 pins (0.68 um grid against 0.92 um tracks).
     - low
     - The specification says which pins lie on tracks. The router reaches
       the others, with no violation.
     - sign-off routing and drc
     - closed
   * - S9
     - The misses stand in ``tb/pending``, where the statement of work names
       ``signoff/pending``.
     - low
     - None: the limits now lock the bench's list, and sign-off takes open
       items from ``tb/pending`` alone.
     - sign-off lock
     - closed, no change
   * - S10
     - Small figures: the die area is 4,134,767 um², the input budget
       5.38 ns, and which outline the 3.5:1 check holds.
     - low
     - The die area is corrected. The floorplan check holds the core to
       3.5:1 (the die is 3.48:1 with its margins).
     - floorplan check
     - closed
   * - T1
     - The specification's results say that all three levels are signed
       off, while the 45% starting utilization is missed (34.2%), and the
       statement of work signs a design off only when its own checks pass
       as well.
     - high
     - The specification, the README and the integration notes say that
       sign-off passes but the design is not signed off while the
       utilization stays open in ``tb/pending``.
     - release run 1.1
     - closed
   * - T2
     - A 0.6 ns setup margin after the tree cannot cover the 2.5 ns by which
       global routes slow the port 0 paths, so the stated reason does not
       hold.
     - medium
     - The reason is stated by its effect: with the margin, 8 endpoints
       failed on global routes against 116, and sizing alone repaired them,
       against 1,296 buffers. The rest is closed on global and extracted
       routes, and sign-off finds +0.077 ns at ss.
     - record Strip attempt 4, runs M2 and P
     - closed
   * - T3
     - Global routing may finish with any overflow, so a regression to
       thousands of edges short would show only in detailed routing.
     - medium
     - ``make check-route`` reads the count after the last global route
       and fails above 300, twice the 151 edges as built. It runs after
       detailed routing, which takes about 90 s here, and was seen to fail
       with a limit of 100 and on a log without that route.
     - ``make check-route`` in the release run
     - closed
   * - T4
     - Mirroring column 3 moves the port 1 controls of ``u_est0`` and
       ``u_est3`` (``clk1``, ``addr1``, ``csb1``) 508 to 683 um west, to the
       mouths of V2, where the overflow is.
     - medium
     - Accepted on measurement: at a density of 0.65 the first global route
       left 416 edges short without the mirror and 95 with it, and every
       setup and hold path, these read paths among them, passes sign-off.
     - record Strip attempt 4, runs C and M2; sign-off slack
     - closed
   * - T5
     - 160,000 um² of working-bank logic beside two macro columns would be
       71% full, over the region check's limit.
     - medium
     - The specification places that logic over columns 1 to 3, as built.
     - region check
     - closed
   * - T6
     - The IR drop is held to the whole 3%, while the limit is shared with
       the chip's grid.
     - medium
     - The block takes 1% of the 3% and leaves 2% to the chip; its drop is
       0.46%. Sign-off still judges the locked 3%.
     - sign-off ir
     - closed
   * - T7
     - The channel widths in the text are the nominal ones, not those as
       placed (central 166.90 um, south 20.55 um, north 21.23 um, V1 to V4
       44.62 to 45.94 um, west 29.87 um).
     - low
     - The specification gives the placed widths beside the nominal ones.
     - macro channel check
     - closed
   * - T8
     - The met4 pitch of 56 um is called whole tracks, which it is not.
     - low
     - Corrected; every placed vertical channel's centre lies within 0.6 um
       of a pair.
     - sign-off grid
     - closed
   * - T9
     - The IR paragraph feeds the grid at 40 met5 pins a net, while 19
       straps a rail give 38.
     - low
     - Corrected to 38.
     - floorplan check (supply pins)
     - closed
   * - T10
     - The IR estimate spreads the logic's current over all 19 straps,
       while the macros block met4 and about three straps a rail feed the
       central channel, which gives about 16.6 mV.
     - low
     - The specification gives that estimate as a coarse upper one beside
       the analysed 8.3 mV.
     - sign-off ir
     - closed
   * - C1
     - The trunk and the insertion were underestimated. With each stage's
       input edge taken from the stage before, the root takes 0.40 to
       0.49 ns, the spine driver 0.50 ns and each tap 0.35 to 0.46 ns, so
       the trunk is 1.40 to 1.51 ns, not 1.14, and a register's insertion
       2.77 to 4.03 ns before derates, against the 3.0 ns limit.
     - high
     - The section gives the trunk's delays from a timing run of the built
       trunk (1.42 to 1.58 ns on placement estimates, 1.52 to 1.73 ns
       routed) and says that 3.0 ns is out of reach on this floorplan. The
       miss is listed with its figure.
     - clock tree record; release 1.4 run
     - open (listed)
   * - C2
     - The skew budget had no mechanism: a register's path below its tap
       crosses two trees built apart and a gate whose delay depends on its
       load, and the builder's bound holds within one net only. The plan's
       own table spread 0.50 ns against a 0.25 ns budget.
     - high
     - The builder runs once from the clock's source with the trunk kept,
       and balances gated branches against the rest. Clock groups that
       still end early get delay at their roots, measured after the tree.
       The routed skew stays over budget and is listed.
     - clock tree record; release 1.4 run
     - open (listed)
   * - C3
     - Between taps the derated tree outside the common path is about
       0.6 ns, over the timing budget's 0.35 ns, and the crossbar stage from
       ``u_work0`` and ``u_work1`` capture registers under tap 1 to the
       butterfly inputs under tap 2 is such a path every cycle.
     - medium
     - The section gives 0.6 ns for paths between taps and the setup margin
       of 0.6 ns that the repair keeps for them; sign-off's setup slack is
       the check.
     - sign-off slack, release 1.4 run
     - closed
   * - C4
     - A ``clkbuf_8`` leaf into the 0.08 pF that the section named gives a
       0.232 ns edge at ss and 0.148 ns at tt, against sign-off's 150 ps, and
       a flop that a later change hangs on it breaks the limit.
     - medium
     - Leaves are held to about 0.06 pF: the builder aims at 160 ps at ss.
       The changes' new flops go on leaves with room.
     - sign-off clocks on the base and the three changes
     - closed
   * - C5
     - Twice the spacing on met3 cannot pass the grid's via stacks: the
       met3 pads at every met4 strap leave about two of four tracks, and a
       0.6 um wire at double spacing collides with a pad at about 58 straps
       per spine half.
     - medium
     - The trunk's rule is twice the width with the layer's own spacing, and
       the builder's levels get no rule (``-apply_ndr none``).
     - sign-off routing and drc, release 1.4 run
     - closed
   * - C6
     - Scan shift hold between taps at ff has no margin: 0.27 ns of skew,
       derate and uncertainty against 0.267 ns from Q to SCD of an
       ``sdfxtp_1``, with chains that cross every tap boundary.
     - low
     - The flow repairs hold in shift with its 0.15 ns margin at ff; the
       section says that no lockup latch is used.
     - sign-off slack hold/shift at ff, release 1.4 run
     - closed
   * - C7
     - The Results table gave the builder's own tree (3.74 ns, 0.49 ns) while
       the new section set limits of 3.0 and 0.25 ns that this tree would
       fail.
     - medium
     - The Results rows give the release 1.4 tree and name its run.
     - release 1.4 run
     - closed
   * - C8
     - Arithmetic slips: the insertion's low end, the level count, the
       capacitance used for delay and for power, and the express line's
       length (1,655 um, not 1,640).
     - low
     - Corrected; the levels and delays come from the built tree.
     - clock tree record
     - closed
