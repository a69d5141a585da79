diff --git a/doc/interface.rst b/doc/interface.rst
index efb9f6a..5ebc587 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -256,9 +256,11 @@ enough fills the receive buffers, and ``smp_ready`` then falls.
      - lc of the imaginary axis
      - 0
 
-Each field is a signed 4-bit LLR. Note that the QPSK fields are nearly
-always at full scale, because they take the same scaling as the 64-QAM
-fields (*Brambling-DEMOD specification*, section Limits of operation).
+Each field is a signed 4-bit LLR. QPSK fields are scaled by a shift of 5
+and 64-QAM fields by a shift of 3, both rounded to nearest and saturated to
+-8 and 7 (*Brambling-DEMOD specification*, section Equalizer, slicer and
+LLRs). A QPSK field is therefore about 4 in magnitude for a channel of unit
+gain.
 
 
 AHB-Lite port
diff --git a/doc/plan.rst b/doc/plan.rst
index 17d29bb..6098600 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -224,11 +224,17 @@ For each axis value q (ur or ui of U) the decided point component P is::
            P = (2*L - 7) * 32
    QPSK:   P = 128 if q >= 0, else -128
 
-The LLRs are each ``sat4((x + 4) >>> 3)`` of::
+The LLRs of a 64-QAM bin are each ``sat4((x + 4) >>> 3)`` and those of a
+QPSK bin ``sat4((x + 16) >>> 5)``, of::
 
    64-QAM, per axis:  la = q,   lb = 4*t - |q|,   lc = 2*t - ||q| - 4*t|
    QPSK, per axis:    la = q
 
+A QPSK point lies at q = ±4t, so its LLR is 4 in magnitude for an estimate
+of 1 + 0j (t = 32). Because t grows with the square of the estimate's
+magnitude, a noiseless QPSK point reaches 7 (q ≥ 208) at a channel gain of
+about 1.27.
+
 Their packing into ``llr_data`` is given in *Brambling-DEMOD ports and
 registers*, section LLR output.
 
@@ -302,7 +308,8 @@ of 1 + 0j, the audio tones lie between 60 and 170 Hz, each station's carrier
 rises from zero over its first symbol, and every QPSK point in bin k goes
 with its complementary partner in bin 256 − k. Each limit is an open finding
 of *Brambling-DEMOD design review*, named in the table, where any proposed
-fix is given.
+fix is given. The QPSK LLR scale (R11), a limit of the base, is fixed by the
+third later change.
 
 .. list-table:: Limits of operation
    :header-rows: 1
@@ -326,10 +333,6 @@ fix is given.
      - The host is cancelled by more than 20 dB only below about 400 Hz. A
        1 kHz tone is cancelled by 5.6 dB.
      - R10
-   * - QPSK LLR scale. QPSK LLRs take the same shift (``>>> 3``) as 64-QAM.
-     - 92% to 100% of QPSK LLRs are at full scale, so they carry almost no
-       reliability.
-     - R11
    * - Tracker step. The update is rounded after ``>>> 12``.
      - Small errors fall in a dead zone, and QPSK estimates settle up to
        4 LSB away from the channel.
@@ -1444,11 +1447,12 @@ about 11,000 cycles, against a bound of 12,000 for that case.
 Later changes
 =============
 
-Two changes follow netlist freeze as engineering change orders on the routed
-database, each at most 250 added or moved cells, with new flops on existing
-clock leaves and scan chains. The tracker and the register file are placed
-beside whitespace to receive them. Each change is a set of patches to the
-frozen sources, and the revision ``demod_eco1`` carries the first.
+Three changes follow netlist freeze as engineering change orders on the
+routed database. The first two are each at most 250 added or moved cells,
+with new flops on existing clock leaves and scan chains, and the tracker and
+the register file are placed beside whitespace to receive them. The third
+is made in metal alone. Each change is a set of patches to the frozen
+sources, and the revision ``demod_eco1`` carries the first.
 
 #. The tracker skips its update on any subcarrier whose slicer error exceeds
    a quarter of the constellation spacing, and it holds the slot's remaining
@@ -1491,8 +1495,32 @@ frozen sources, and the revision ``demod_eco1`` carries the first.
    the first change alone. The register file grows by 91 cells, and the
    other units move by a net 34 cells of restructuring.
 
+#. QPSK LLRs take a shift of 5 in place of the 64-QAM shift of 3, as the
+   section Equalizer, slicer and LLRs gives, which fixes finding R11 of
+   *Brambling-DEMOD design review*. The change is made on the routed layout
+   of ``demod_eco2`` in metal alone, and the revision ``demod_eco3``
+   carries all three changes.
+
+   At the fifth stage ``qam_at[4]`` chooses, for each axis, whether U or U
+   shifted right by two bits enters the rounding and saturation that load
+   ``s5_la_r`` and ``s5_la_i``. Because sat4((⌊q/4⌋ + 4) >>> 3) equals
+   sat4((q + 16) >>> 5), the existing logic rounds and saturates both
+   kinds. That logic reads bits 6:2 of its input in the rounding, and bits
+   14:7 only in saturation terms that ask whether they are all ones (with
+   the sign set) or all zeros (with it clear). For the shifted value those
+   terms over bits 14:9 of U give the same answer, since its bits 14:13 are
+   copies of the sign. So the change gives each axis a two-input select for
+   each of bits 6:2 and two nets that, with the select low, drop bits 7 and
+   8 from the saturation terms: 14 nets built from spare cells (section
+   Spare cells), which take over the 28 input pins of the old logic that
+   read bits 8:2. Registers, pipeline depth, ports, the 64-QAM LLRs and
+   every other unit stay as they are.
+
 Each change is an RTL patch and a script on the routed database, proved
-equivalent to the patched RTL and signed off again.
+equivalent to the patched RTL and signed off again. The script of change 3
+uses spare cells alone: it may rewire their inputs and those input pins of
+the old rounding that read bits 8:2 of U, and routes on met1 to met4 with
+met5 and via4 held.
 
 
 Verification
@@ -1681,9 +1709,9 @@ The design is not signed off. Sign-off passes on ``demod_eco1`` and ``demod_eco2
 misses its two power goals and change 3 misses the slew limit; the starting utilization, which
 the floorplan check judges, and the four-state check, which finds the two ports unknown before
 the first entry into reset, are missed too. All stay open in ``tb/pending``.
-The revision ``demod_eco1`` carries the first later change and
-``demod_eco2`` both. Their testbench runs use cases regenerated by the
-patched model.
+The revision ``demod_eco1`` carries the first later change,
+``demod_eco2`` the first two and ``demod_eco3`` all three. Their testbench
+runs use cases regenerated by the patched model.
 
 RTL freeze
 ----------
