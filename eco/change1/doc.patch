diff --git a/doc/plan.rst b/doc/plan.rst
index 9949a03..3cd6cce 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -252,9 +252,32 @@ In pass 3 the tracker updates each estimate from the final error::
    G'r = sat8(gr + ((dr + 2048) >>> 12))
    G'i = sat8(gi + ((di + 2048) >>> 12))
 
+A subcarrier whose error exceeds a quarter of the constellation spacing is
+skipped and keeps its old coefficient (G' = G). In the received-sample
+domain the spacing is the magnitude of G for 64-QAM and four times that for
+QPSK, so with the error term of the pass 3 sum the test is::
+
+   e2 = er*er + ei*ei                          as added to acc[3]
+   64-QAM: skip when 16*e2 > g2
+   QPSK:   skip when e2 > g2
+
+Both compares are exact, and an error exactly on the limit is not skipped.
+
+The tracker also counts the skipped subcarriers of the symbol, 0, 1 or 2 a
+word, from word 0. Once the words before word w hold 24 skips or more, word
+w and every later estimate word of the symbol are held, that is written
+back with both old coefficients. The word in which the count reaches 24 is
+still written subcarrier by subcarrier, so 24 skips hold the rest of the
+symbol and 23 do not. The count starts from zero at every symbol. The
+slot's history words are written by the host estimator and are never held,
+and a slot restart is applied as before.
+
 After odd s = 2w + 1 the word {G'(2w+1), G'(2w)} is written back to estimate
-word w. Both the old and the new coefficient of each subcarrier are present
-at the tracker's write register, and ``wmask0`` stays all ones.
+word w, each half the updated or, when skipped or held, the old
+coefficient. Both are present at the tracker's write register, which
+selects between them per half, and ``wmask0`` stays all ones. Skipping
+changes only the estimates that the slot's later symbols start from. The
+symbol's own decisions, LLRs and error sums are those without it.
 
 The four accumulators are cleared when a symbol starts. When pass 3 has
 added its last term, the slot number and the four sums are copied together
@@ -1039,17 +1062,36 @@ Later changes
 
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
+   estimate words once 24 subcarriers are skipped. The exact rule is given
+   in the section Re-encoder, error sums and tracker. The change awaits the
+   customer's field trials.
+
+   The equalizer forms e2 at its eighth stage, where g2 no longer exists,
+   so the power g2 + 64 of the third stage is carried on. Its top nine
+   bits already travel as the unit t to the fifth stage, and seven low bits
+   are added beside them. The sixth stage rebuilds g2 and registers the
+   limit g2 >> 4 (64-QAM, the same test as 16*e2 > g2 because e2 is an
+   integer) or g2 (QPSK), which travels to the eighth stage. The compare
+   is registered at the ninth stage as ``track_skip``, which reaches the
+   tracker two cycles after its subcarrier's ``track_valid``, in step with
+   the tracker's delta stage. The tracker keeps the even subcarrier's skip
+   beside its half, counts skips in a 5-bit counter on its control clock
+   that stops at 24 or 25, and registers a keep-old bit for each half at
+   the write register. Every new flop is on an existing gated clock of
+   ``clk`` (stages 6 to 9, control, even and write clocks).
+
+   Synthesis of the patched sources with the project's script gives
+   23,107 cells against 22,858 for the frozen sources: the equalizer adds
+   97, the tracker 48 and the estimate ports 56, because the per-half
+   selection is merged into their write-data gating. The other units move
+   by a net 48 cells, which is restructuring that an ECO on the routed
+   database does not repeat.
 #. A sticky status bit with a slot field is set when the last pass's error
    sum exceeds the first pass's. It goes into ``STATUS[31:8]`` and is about
    130 cells. It belongs to the next stepping.
@@ -1214,6 +1256,8 @@ only from a start that is not all zeros.
 
 The design is not signed off while the die area and the utilization stand in
 ``tb/pending``, with change 1's cell count.
+The revision ``demod_eco1`` carries the first later change. Its testbench
+runs use cases regenerated by the patched model.
 
 RTL freeze
 ----------
