diff --git a/doc/interface.rst b/doc/interface.rst
index d7d0c4f..efb9f6a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -319,11 +319,13 @@ the core clock domain and takes its reset value when the core enters reset.
      - bit 0 ``HOLD``: while 1, error-sum snapshots are not taken
    * - 0x008
      - ``STATUS``
-     - RO
+     - RO, bit 8 W1C
      - 0
      - bit 0 ``INIT_DONE``, bit 1 ``BUSY`` (a symbol is in process), bit 2
-       ``RESTART_BUSY`` (a slot restart is being applied), bits 31:8
-       reserved for later status
+       ``RESTART_BUSY`` (a slot restart is being applied), bit 8
+       ``ERR_RISE`` (a symbol's last error sum exceeded its first), bits
+       20:16 ``ERR_RISE_SLOT`` (the slot of the first such symbol), other
+       bits reserved
    * - 0x00C
      - ``RESTART``
      - RW
@@ -373,6 +375,33 @@ To read a consistent set of error sums, either set ``HOLD``, read, and clear
 it, or read ``ERR_SLOT`` before and after the sums and repeat when the
 sequence numbers differ.
 
+Error rise
+----------
+
+``ERR_RISE`` is set when a symbol's pass 3 ends, at the ``clk`` edge at
+which its error-sum snapshot is copied or would be (edge 4 after its last
+beat enters the output FIFO, section Registers), if its pass 3 sum is
+strictly greater than its pass 0 sum (``ERR_SUM3`` > ``ERR_SUM0`` of the
+same symbol). An equal sum does not set it. It is set whatever
+``CONTROL.HOLD`` is, and only by a symbol that the core has processed. When
+``ERR_RISE`` goes from 0 to 1, ``ERR_RISE_SLOT`` is loaded with the symbol's
+slot. While ``ERR_RISE`` is 1, later rising symbols leave the slot as it is,
+so the field names the first rising slot since the bit was last cleared.
+
+You read both fields with a read of ``STATUS``. To clear them, write
+``STATUS`` with bit 8 = 1, and ``ERR_RISE`` and ``ERR_RISE_SLOT`` return to
+0. A write with bit 8 = 0 changes nothing, and every other ``STATUS`` bit
+stays read-only. Because ``HOLD`` stops only the snapshot copy, the error
+sums that you read while it is set may belong to an earlier symbol than
+the one that set ``ERR_RISE``.
+
+``rst_n`` clears ``ERR_RISE`` and ``ERR_RISE_SLOT``, like every core
+register. Nothing sets them during the reset or the initialization that
+follows, and the first symbol processed after it can. ``hresetn`` alone
+changes neither. A clearing write cut off by ``hresetn`` follows the rule
+for a transfer in flight at ``hresetn``: it may or may not take effect,
+and if it does it clears both fields and changes nothing else.
+
 
 Resets
 ======
@@ -477,6 +506,10 @@ and the channelizer and the decoder must not act on them before that edge.
        before ``smp_ready`` (one edge later when the first edge misses the
        rise), so every read that completes shows 1
      - unaffected
+   * - ``STATUS.ERR_RISE``, ``STATUS.ERR_RISE_SLOT``
+     - 0
+     - 0 until a processed symbol's pass 3 sum exceeds its pass 0 sum
+     - unaffected
 
 A symbol whose LLR beats were partly sent when the core entered reset ends
 without ``llr_last``. The next symbol starts with ``llr_first``, so the
@@ -503,6 +536,13 @@ Where requests meet
    * - Write to ``CONTROL.HOLD`` and a snapshot copy in the same cycle
      - The copy uses the old ``HOLD``. After the write completes no copy is
        taken while ``HOLD`` is 1.
+   * - Write to ``STATUS`` with bit 8 = 1 and the end of a symbol whose
+       pass 3 sum exceeds its pass 0 sum, in the same ``clk`` cycle
+     - The set wins. ``ERR_RISE`` stays or becomes 1, and ``ERR_RISE_SLOT``
+       is loaded with that symbol's slot whatever it held, so no rise is
+       lost.
+   * - Read of ``STATUS`` served in the cycle in which ``ERR_RISE`` is set
+     - The read returns the old value, and the next read shows the set.
    * - Snapshot copy and a read of ``ERR_SLOT`` or ``ERR_SUMn``
      - All five registers are copied together in one cycle, so one read
        returns either the old or the new value of its register, never a
diff --git a/doc/plan.rst b/doc/plan.rst
index 23078f6..17d29bb 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -287,7 +287,9 @@ sums are those without it.
 The four accumulators are cleared when a symbol starts. When pass 3 has
 added its last term, the slot number and the four sums are copied together
 into the readable snapshot registers, unless ``CONTROL.HOLD`` is 1, in which
-case that symbol's copy is skipped.
+case that symbol's copy is skipped. At the same point, and whatever
+``CONTROL.HOLD`` is, ``STATUS.ERR_RISE`` is set when acc[3] > acc[0], and
+``STATUS.ERR_RISE_SLOT`` takes the slot if the bit was 0.
 
 
 Limits of operation
@@ -1474,12 +1476,23 @@ frozen sources, and the revision ``demod_eco1`` carries the first.
    on an existing gated clock of ``clk`` (stages 6 to 9, control and row bus
    data clocks).
 #. A sticky status bit with a slot field is set when the last pass's error
-   sum exceeds the first pass's. It goes into ``STATUS[31:8]`` and is about
-   130 cells. It belongs to the next stepping.
+   sum exceeds the first pass's. ``STATUS.ERR_RISE`` (bit 8) and
+   ``STATUS.ERR_RISE_SLOT`` (bits 20:16) are specified in *Brambling-DEMOD
+   ports and registers*, sections Registers and Error rise. The change
+   belongs to the next stepping, and the revision ``demod_eco2`` carries
+   both changes.
 
-The exact comparisons and the status bit positions are fixed when each
-change is specified. Each is an RTL patch and a script on the routed
-database, proved equivalent to the patched RTL and signed off again.
+   The register file compares ``err_sum3`` with ``err_sum0`` while
+   ``err_valid`` is high, when both hold the finished symbol's sums. The
+   bit and the slot field are six flops on ``clk`` itself with an enable,
+   like ``CONTROL.HOLD``, so that no clock gate is added. The clearing
+   write is decoded from the served request as the other writes are.
+   Synthesis of the patched sources gives 23,164 cells, 57 more than with
+   the first change alone. The register file grows by 91 cells, and the
+   other units move by a net 34 cells of restructuring.
+
+Each change is an RTL patch and a script on the routed database, proved
+equivalent to the patched RTL and signed off again.
 
 
 Verification
@@ -1668,8 +1681,9 @@ The design is not signed off. Sign-off passes on ``demod_eco1`` and ``demod_eco2
 misses its two power goals and change 3 misses the slew limit; the starting utilization, which
 the floorplan check judges, and the four-state check, which finds the two ports unknown before
 the first entry into reset, are missed too. All stay open in ``tb/pending``.
-The revision ``demod_eco1`` carries the first later change. Its testbench
-runs use cases regenerated by the patched model.
+The revision ``demod_eco1`` carries the first later change and
+``demod_eco2`` both. Their testbench runs use cases regenerated by the
+patched model.
 
 RTL freeze
 ----------
