diff --git a/doc/plan.rst b/doc/plan.rst
index bac0904..23078f6 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -255,9 +255,34 @@ In pass 3 the tracker updates each estimate from the final error::
    G'r = sat8(gr + ((dr + 2048) >>> 12))
    G'i = sat8(gi + ((di + 2048) >>> 12))
 
+A subcarrier whose error exceeds a quarter of the constellation spacing is
+skipped and keeps its old coefficient (G' = G). In the received-sample
+domain the spacing is the magnitude of G for 64-QAM and four times that for
+QPSK. The limit takes g2 as 128 units, with the slicer's unit t, so with the
+error term of the pass 3 sum the test is::
+
+   e2 = er*er + ei*ei                          as added to acc[3]
+   64-QAM: skip when e2 > 8*t
+   QPSK:   skip when e2 > 128*t
+
+Both compares are exact, and an error exactly on the limit is not skipped.
+Because t is g2 rounded to a multiple of 128, the limit differs from g2 / 16
+(64-QAM) or g2 (QPSK) by at most 4 or 64.
+
+The tracker also counts the skipped subcarriers of the symbol from s = 0.
+Every subcarrier after the 24th skip is held, that is keeps its old
+coefficient whatever its error, so when the 24th skip is subcarrier 2w, its
+partner 2w + 1 is held as well. 24 skips hold the rest of the symbol and 23
+do not. The count starts from zero at every symbol. The slot's history
+words are written by the host estimator and are never held, and a slot
+restart is applied as before.
+
 After odd s = 2w + 1 the word {G'(2w+1), G'(2w)} is written back to estimate
-word w. Both the old and the new coefficient of each subcarrier are present
-at the tracker's write register, and ``wmask0`` stays all ones.
+word w. A half that is skipped or held keeps its stored coefficient, because
+the write clears that half's two bits of ``wmask0``. History writes and the
+fill keep ``wmask0`` all ones. Skipping changes only the estimates that the
+slot's later symbols start from. The symbol's own decisions, LLRs and error
+sums are those without it.
 
 The four accumulators are cleared when a symbol starts. When pass 3 has
 added its last term, the slot number and the four sums are copied together
@@ -318,6 +343,18 @@ fix is given.
        other decision is right. A wrong decision enters the host estimate,
        and the later passes keep it.
      - R13
+   * - Channel change after acquisition, in the revisions that carry the
+       first later change (``demod_eco1`` and later). The tracker follows a
+       change of the 64-QAM band only while its points' errors stay within a
+       quarter of the spacing, and 24 skips then hold the rest of each
+       symbol.
+     - A flat fade of 1% a symbol from 1 + 0j to 0.8, with the carrier
+       scaled alike, first reaches 24 skips at the 14th to 16th symbol. The
+       64-QAM estimates then stay near 0.95, and in each of eight symbols at
+       0.8, 9 to 23 of the 50 64-QAM subcarriers are decided wrongly, against
+       none without the change. A restart does not recover the slot, because
+       its starting estimate of 1 + 0j is then outside the bound of R8.
+     - R14
 
 
 Memory maps
@@ -1407,17 +1444,35 @@ Later changes
 
 Two changes follow netlist freeze as engineering change orders on the routed
 database, each at most 250 added or moved cells, with new flops on existing
-clock leaves and scan chains. Neither has been built yet. The tracker and
-the register file are placed beside whitespace to receive them.
+clock leaves and scan chains. The tracker and the register file are placed
+beside whitespace to receive them. Each change is a set of patches to the
+frozen sources, and the revision ``demod_eco1`` carries the first.
 
 #. The tracker skips its update on any subcarrier whose slicer error exceeds
    a quarter of the constellation spacing, and it holds the slot's remaining
-   estimate words once 24 subcarriers are skipped. A word holds two
-   subcarriers, so the tracker selects the old coefficient per subcarrier at
-   its write register and counts 0, 1 or 2 skips a word in a 5-bit counter.
-   From the 24th skip it holds the remaining estimate words, while the
-   history words are still written. The estimate is about 110 cells. The
-   change awaits the customer's field trials.
+   estimates once 24 subcarriers are skipped. The exact rule is given
+   in the section Re-encoder, error sums and tracker. The change awaits the
+   customer's field trials.
+
+   The equalizer forms e2 at its ninth stage, where only the unit t of the
+   slicer is left of the estimate's power, so t travels on from the fifth
+   stage to the ninth beside the stage 9 sum, and the 64-QAM flag from the
+   sixth. The compare follows the stage 9 register and is registered on the
+   equalizer's control clock as ``track_skip``, which reaches the tracker
+   three cycles after its subcarrier's ``track_valid``, one cycle after its
+   delta stage. The stage 9 sum lies at both ends of the equalizer, so the
+   compare gets that cycle to itself, and it is written as a tree of
+   greater and equal pairs, a few gates deep. The tracker keeps the even
+   subcarrier's skip until its word is written, and counts skips in a 5-bit
+   counter that stops at 24 or 25, both on its control clock. An odd
+   subcarrier's skip arrives in the cycle of its word's write, in which the
+   tracker drives a keep bit for each half beside the write data. It keeps
+   the odd half also when the count before the word is 23 and the even half
+   is skipped. The estimate ports register the inverted keep bits beside
+   each row bus's write data and drive them to ``wmask0`` of its three
+   banks, two bits a half, so a kept half is not written. Every new flop is
+   on an existing gated clock of ``clk`` (stages 6 to 9, control and row bus
+   data clocks).
 #. A sticky status bit with a slot field is set when the last pass's error
    sum exceeds the first pass's. It goes into ``STATUS[31:8]`` and is about
    130 cells. It belongs to the next stepping.
@@ -1613,6 +1668,8 @@ The design is not signed off. Sign-off passes on ``demod_eco1`` and ``demod_eco2
 misses its two power goals and change 3 misses the slew limit; the starting utilization, which
 the floorplan check judges, and the four-state check, which finds the two ports unknown before
 the first entry into reset, are missed too. All stay open in ``tb/pending``.
+The revision ``demod_eco1`` carries the first later change. Its testbench
+runs use cases regenerated by the patched model.
 
 RTL freeze
 ----------
