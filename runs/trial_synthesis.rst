Trial synthesis and the fill-buffer size
=======================================

The bank was synthesized at 48 and at 64 fill-buffer entries with the
project's synthesis script (``make bank-trial``, RTL of commit 7a586b4, SS
corner, LVT and SLVT, six threads). The counts are standard cells without the
eight SRAMs.

.. list-table::
   :header-rows: 1

   * - MISS_ENTRIES
     - Cells
     - Registers
     - SLVT share
   * - 48
     - 36,073
     - 10,453
     - 5.9%
   * - 64
     - 45,310
     - 12,791
     - 5.0%

Both sizes are below the bank estimate of 57,500 cells, and 64 is the nearer,
so MISS_ENTRIES stays at 64. No logic was added to approach the estimate,
which the specification now gives as about 45,000 cells. A count by hand had
predicted 29,000 to 35,000; the difference is mostly the inverters that the
scan flops' inverted outputs bring and the per-entry clock gates.

The top was synthesized with the banks as black boxes (trial synthesis of
the top RTL at commit 3b995cf, four threads): 87,762 cells, 21,375 of them
flops and about 13,400 inverters, with an SLVT share of 6.6%. The estimate was
37,000. The stream file takes about 65,000 cells, since every wave keeps its
last fetch and up to four taken targets of 34 bits each, and the top's
specification corrects the estimate.

Not run: synthesis at other sizes between 16 and 64 entries.
