Net count of the wide strip
===========================

The die of commit 83bec0f is 4,399.90 x 1,264.80 um (5.565 mm2). The limits now hold it to
3.85 mm2, a 3.5:1 strip whose core is about 3,644 x 1,041 um. The central channel was widened to
300 um because of the nets that cross it east to west, so those nets were counted before anything
was changed.

``scripts/net_crossings.py`` reads a placed DEF, gives every cell the unit of its name (cells
without one take the unit of most of their neighbours), and counts the nets whose pins lie on both
sides of each column boundary and of each edge of the central channel. It was run on
``build/flow/demod_placed.def`` of ``make place`` at commit 2e89a98, whose layout scripts and RTL
are those of 83bec0f. It stops with an error on a missing file, a DEF without a COMPONENTS
section and an unplaced component (each tried once).

==========================================  =====  ===================================================
boundary                                    nets   largest groups
==========================================  =====  ===================================================
columns 1 and 2 (working banks)             254    135 inside the bank ports, 39 inside the equalizer
columns 2 and 3 (working to estimate)       434    123 bank ports, 79 equalizer, 57 sample input to
                                                   bank ports, 54 inside the sample input
columns 3 and 4                             359    169 inside the estimate ports, 36 host estimator,
                                                   32 equalizer, estimate ports and host estimator
columns 4 and 5                             169    94 estimate ports, 33 and 24 from ``u_est2`` and
                                                   ``u_est5`` to the estimate ports
south edge of the central channel           416    94 bank ports, 54 estimate ports, 40 to 43 a bank
                                                   from each south macro's read port
north edge of the central channel           443    97 bank ports, 49 estimate ports, 41 to 43 a bank
==========================================  =====  ===================================================

The busiest boundary is the one between the working and the estimate banks, and most of its nets
join cells of one unit that the placer has spread over both sides: the bank ports' write
selection and capture registers, the equalizer's pipeline and the sample FIFO with its read
multiplexer. No single interface between two units crosses with more than 57 nets. The estimate
banks' six capture words meet in one multiplexer, so each bank's word crosses one or two
boundaries on its way there.

So the east-west count is not one wide interface but the spread of the working-bank logic, which
is about 160,000 um2 (butterflies, bank ports, transform control, sample input) beside two
macro columns. At a 162 um central channel those two columns hold about 225,000 um2 of rows, so
at the placer's density of 0.55 part of that logic is pushed east and its buses follow it. The
three attempts of the strip outline (records Strip attempt 1 to 3) start from this count.
